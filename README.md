# Elver-FPC

Elver-FPC is the fail-pattern classifier of a memory-tester fail-capture ASIC. It takes fail records from the capture front-end on a 512-bit AXI4-Stream, sorts each DUT channel's fails into row, column, single-bit and region signatures in one tile per channel, and returns a result word on a 64-bit AXI4-Stream whenever a signature meets one of 16 programmed templates. It is built in ASAP7 at 900 MHz as eight placed copies of one hardened tile plus top logic, with staggered-shift scan.

<img src="runs/top-closure.png" width="100" alt="Routed top: eight tiles in two columns with the spine between them">

The picture is the routed top of run `top-closure` (commit 4a6a2a7): the eight tiles in two columns, the east column mirrored, and the routed spine between them. The routed tile alone is in `runs/tile-clock-route.png`, and its clock gates with their registers in `runs/tile-clock-gates.png`.

The design is not signed off. Both levels are routed and streamed to GDS at 900 MHz, and `signoff run` has been run on each in every mode. The tile gives SIGNOFF PASS (27 checks), with setup +14.1 ps and hold +4.6 ps, on a 56.5% core after its clock gates were split by register cluster. The top gives SIGNOFF FAIL with 28 checks passed: it meets setup and hold in every mode at SS, TT and FF, drc, lvs, crossings and IR, and fails two checks: electrical, on 27 pins over the slew limit and one over the capacitance limit, which the top's ECO stage made worse, and clocks, on 6 port registers 4.5 ps beyond the skew limit and one clock pin at 77 ps of slew. Flat timing meets setup in every mode and misses hold in func and capture on the block's bus inputs into the outer tiles. The status of each target is below, with the open items after it.

RTL freeze is declared at commit 762c13b. The RTL changes since the first freeze (commit 01fad9b) are two: the shape counters' adders no longer wait for `m_result_tready` (commit fe7d911), and the sweep takes a bin as valid only while its count is not zero (commit 762c13b, design review FS-1). The bench, coverage, mutants and sign-off's equivalence check pass on both. Later changes to the design go through the flow and its scripts, or as an ECO.

## Targets

Figures come from the run named in each row, recorded in `runs/`, on the commit given there. Slacks are sign-off's, at SS (0.63 V, 100 C) for setup and FF for hold, with extracted parasitics, 5% derates and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, tile | 900 MHz (1.111 ns), with 10 ps of setup margin for the top | setup +14.1 ps in func at SS; capture and shift met | `tile-clock` (4a6a2a7) |
| clock, top | 900 MHz (1.111 ns) | setup +11.3 ps in func at SS (`u_tile_e0/rec_hold` into `s_fail_tready`), met in every mode | `top-closure` (4a6a2a7) |
| hold, every mode at SS, TT and FF | no violation; the tile with 6 ps of margin at FF | tile +4.6 ps at FF on a bus input (margin missed by 1.4 ps), +20.3 ps at SS; top +1.9 ps at FF in func (`xbus_e_in[0]` into tile e0), met in every mode | `tile-clock`, `top-closure` |
| flat timing across the hierarchy | no violation in any mode at SS and FF | setup met in every mode (func +4.7 ps at SS); shift met; hold in func and capture misses at FF (-33.5 ps, 601 endpoints) and SS (-21.7 ps, 115), on the block's bus inputs into tiles w0 and e0 | `top-closure` |
| throughput | 7.2 G records/s (8 a cycle) | 8.000 records a cycle | bench run `workload` |
| threshold to result | 12 cycles | 11 cycles | bench run `latency` |
| tile utilization | 57% routed (56% to 57% held by the floorplan check) | 56.5% of a 93.096 x 148.770 um core | `tile-clock` |
| tile outline | die area at most 14,560 um2 | 93.960 x 149.850 um, 14,079.9 um2 | `tile-clock` |
| top outline | die area at most 148,300 um2 | 223.992 x 642.330 um, 143,876.4 um2 | `top-closure` |
| tile clock tree (own script, `make tile-clock-report`) | skew within about 5% of the period | skew 53.9 ps at SS and 38.5 ps at FF; mean insertion delay 274.8 ps at SS and 159.8 ps at FF | `tile-clock` |
| hold repair in the tile | a few hundred buffers | 1,542 (7,225 before the gate copies) | `tile-clock` |
| channels between tiles | at most 10 um | 8.1 um | top floorplan check |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | sign-off's routing check passes at both levels | `tile-clock`, `top-closure` |
| SLVT share | under 28% at each level | tile 6.1% (536 by the ECO); top 2.6% | floorplan checks |
| static IR drop at 1.25 times workload power | 3% per rail (0.4% tile, 2.0% top at workload power) | tile fail storm VDD 0.30%, VSS 0.31% (15.08 mW), scan shift 0.05% (5.29 mW); top fail storm VDD 0.99%, VSS 0.97% (127.9 mW with the tiles), scan shift 0.32% (45.0 mW); 1.25 times the sum at most 1.62% | `tile-clock`, `top-closure` |
| chain lengths | within 2% at each level | tile 8 chains of 1,116 to 1,117; top 6 chains of 569 to 570 | floorplan checks |
| cells | tile 52,000, top 30,000 (synthesized, in the limits) | tile 43,608 synthesized, 48,319 routed (taps and fill aside); top 8,710 synthesized, 17,575 routed | `tile-clock`, `top-closure` |
| line and branch coverage | 90% | 100% of 652 lines and 186 branches (top), 100% of 493 lines and 122 branches (tile) | sign-off runs |
| mutants caught | 26 of 30, and 14 of 20 in control logic | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 (two survivors argued in design review FS-10) | sign-off runs |

## Open items

- Top electrical: 27 pins over the 0.32 ns slew limit at SS and 2 at TT (worst 0.488 ns), and one pin at 24.09 fF against 23.04 fF. The top's ECO stage inserted 17 repeaters on long spine nets that it sized on estimated parasitics for their new nets, and routed they read up to 0.47 ns. Before that repair, 7 pins were over, worst 0.3777 ns. The next step is a second repair on the routed parasitics of those nets, or sizing up their drivers in place.
- Top clocks: 6 of 655 port registers lie up to 60.0 ps from the mean arrival at SS against 55.5 ps (the result merge's output registers, late), and one clock pin has 77.2 ps of slew at TT against 60 ps (design review FS-8). The delay buffers after the tree balance only early port registers.
- Flat timing: hold at FF misses on 601 endpoints in func, worst -33.5 ps, on the block's bus inputs into the bus registers of tiles w0 and e0. Flat timing counts the input budgets from the mean arrival of all registers, tiles included, while sign-off counts from the top's own registers. The rest of the flat run is recorded in `runs/top-closure.rst`.
- Tile hold margin: +4.6 ps at FF on the bus input `xbus_in[0]`, against the 6 ps that the specification asks of the tile.
- Tile hold repair: 1,542 buffers against the aim of a few hundred, 543 of the chains on scan links between clock nets and 669 at ports (`runs/tile-clock.rst`).
- The tile's power in the fail storm rose from 11.55 to 15.08 mW with the clock-gate copies, whose clock pins the root tree drives every cycle. The IR drop of both levels stays within its share.
- The release run of `make signoff` from a clean checkout has not been made, so no release is named.
- Each item is listed with its figure in `signoff/pending`. The project's own scripts on the final layouts are recorded in `runs/top-closure.rst` and `runs/tile-clock.rst`.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. The hand-off pictures need matplotlib (`python3 -m pip install matplotlib`). You also need `signoff`, the project's sign-off command, which judges every level and whose verdict alone signs the design off. It is not part of this repository.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | the checks that CI runs: model tests, the clock-structure test, the four-state simulation, lock, design, bench, coverage and mutants, the tile flow through detailed placement, the early checks of both levels, and the floorplan and scan check |
| `make signoff` | both levels to GDS, `signoff run` on each in every mode with the shift workload, and the project's own checks (`scripts/signoff.sh`) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make tile-place`, `make top-place` | each level's flow through detailed placement |
| `make tile-gds`, `make top-gds` | each level through the clock tree, routing, its timing ECO on the routed database, extraction and stream-out |
| `make tile-views`, `make top-views` | each level's LEF and its Liberty at SS, TT and FF, one session for each corner, the top's with the tile's view of the same corner, with the 5% derates added to each input's setup and hold |
| `make handoff` | every view of both levels in `build/handoff`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, scan definitions (DEF), stand-alone SDC for each mode, IR results and the pin map, from the final runs and sign-off, without building anything |
| `make handoff-check` | reads each stand-alone SDC back on the final netlist and parasitics and compares it with the committed constraints and sign-off |
| `make tile-clock-report` | the routed tile's clock insertion delay and skew at SS and FF, one session a corner |
| `make scan-sim` | the staggered-shift simulation through every chain of the final netlists |
| `make flat-timing` | flat timing of both levels in every mode at SS and FF, from sign-off's netlists and parasitics |
| `bash scripts/fourstate.sh` | the four-state simulation in Icarus |
| `make checks-test` | every floorplan and scan check on bad copies of the placed databases |
| `make tile-check`, `make top-check` | the project's floorplan and scan checks on each placed level (`-final` on the routed ones) |
| `bash scripts/clocking_test.sh` | the RTL test of the root multiplexer, the test clock controller and the taps |

The test command is `bash scripts/ci.sh`, which `.ci/run` calls after installing pytest. It calls make itself, because the platform's make settings add their libraries again in a nested make. Build output goes to `build/`, which may be a link to a cache folder.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | the design, its clocking, test protocol, floorplan, power and budgets |
| `doc/interface.rst` | ports, word formats, registers, ordering and reset behaviour |
| `doc/design_review.rst` | the faults found in the plan, their fixes and their tests |
| `runs/` | the table of runs and a record of each run that decided something |
| `doc/integration.rst` | how to place and connect the block |
| `doc/checks.rst` | the project's floorplan and scan checks and how each was seen to fail |

`signoff` is a required tool. Only its SIGNOFF PASS at every level signs the design off, and no figure of the project's own scripts replaces it.
