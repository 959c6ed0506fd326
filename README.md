# Elver-FPC

Elver-FPC is the fail-pattern classifier of a memory-tester fail-capture ASIC. It takes fail records from the capture front-end on a 512-bit AXI4-Stream, sorts each DUT channel's fails into row, column, single-bit and region signatures in one tile per channel, and returns a result word on a 64-bit AXI4-Stream whenever a signature meets one of 16 programmed templates. It is built in ASAP7 at 900 MHz as eight placed copies of one hardened tile plus top logic, with staggered-shift scan.

<img src="runs/top-route.png" width="100" alt="Routed top: eight tiles in two columns with the spine between them">

The picture is the routed top of run `top-route` (commit 016ec49): the eight tiles in two columns, the east column mirrored, and the routed spine between them. The routed tile alone is in `runs/tile-route.png`.

The design is not signed off. Both levels are routed and streamed to GDS at 900 MHz, and `signoff run` has been run on each in every mode. The tile meets setup and hold in every mode after a threshold-swap ECO and stays open on one pin over its capacitance limit. The top meets setup in every mode, and misses hold on one endpoint by 11 ps, slew on 6 pins, port-register skew and clock-pin slew, and the synchronizer rule for its reset. The status of each target is below, with the open items after it.

RTL freeze is declared at commit fe7d911. The only RTL change since the first freeze (commit 01fad9b) is in the shape counters, whose adders waited for `m_result_tready`; the bench and sign-off's equivalence check against the netlist of the old RTL both pass. Later changes to the design go through the flow and its scripts, or as an ECO.

## Targets

Figures come from the run named in each row, recorded in `runs/`. Slacks are sign-off's, at SS (0.63 V, 100 C) for setup and FF for hold, with extracted parasitics, 5% derates and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, tile | 900 MHz (1.111 ns) | setup +6.4 ps in func at SS; capture and shift met | `tile-eco` |
| clock, top | 900 MHz (1.111 ns) | setup +0.7 ps in func at SS, met in every mode; flat timing misses by 12.5 ps on one scan input of a tile | `top-route`, `own-checks` |
| hold at SS and FF, every mode | no violation | tile +3.4 ps; top one endpoint at -11.2 ps at FF (`res_credit[7]` into tile e3, func and capture), all others met; flat timing finds 4 top-to-tile endpoints at FF, worst -23.6 ps | `tile-eco`, `top-route`, `own-checks` |
| throughput | 7.2 G records/s (8 a cycle) | 8.000 records a cycle | bench run `workload` |
| threshold to result | 12 cycles | 11 cycles | bench run `latency` |
| tile utilization | 57% routed | 58.7% (7,001 hold buffers) on a 93.096 x 149.310 um core | `tile-eco` |
| channels between tiles | at most 10 um | 8.106 um | top floorplan check, routed top |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | tile routed on M2 to M6, top on M2 to M7; sign-off's routing check passes at both levels | `tile-eco`, `top-route` |
| SLVT share | under 28% at each level | tile 8.0%, top 2.6% | floorplan checks |
| static IR drop at 1.25 times workload power | 3% per rail (0.4% tile, 2.0% top at workload power) | tile: fail storm 0.35% (11.5 mW), scan shift 0.067% (6.0 mW); top: fail storm VDD 0.88%, VSS 0.78%, scan shift VDD 0.36%, VSS 0.36% (50.9 mW with the tiles) | `tile-eco`, `top-route` |
| chain lengths | within 2% at each level | tile 8 chains of 1,116 to 1,117; top 6 chains of 569 to 570 | floorplan checks |
| hold in shift across every phase boundary | no violation | met at both levels | `tile-eco`, `top-route` |
| cells | tile 52,000, top 30,000 (synthesized, in the limits) | tile 43,238 synthesized, 53,362 routed with hold buffers (taps and fill aside); top 8,702 synthesized, 17,891 routed | `tile-eco`, `top-route` |
| line and branch coverage | 90% | 100% of 651 lines and 186 branches | top sign-off run, `top-route` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | top 28 of 30 and 19 of 20; tile 28 of 30 and 19 of 20 | sign-off runs, `top-route`, `tile-eco` |

## Open items

- Top hold: one endpoint misses by 11.2 ps at FF in func and capture, the credit line `res_credit[7]` into tile e3. Flat timing finds it 23.6 ps short, and three more top-to-tile endpoints at FF (the row reset into two tiles also in shift), and one setup miss of 12.5 ps from `scan_in[48]` into tile e2.
- Top slew: 6 data pins exceed 0.32 ns at SS by up to 39 ps.
- Top clocks: 42 of 655 port registers lie more than 55.5 ps from the mean arrival at SS (worst 85.8 ps), and 91 clock pins exceed 60 ps of slew at TT (worst 162.9 ps), where trunk buffers of the register tree drive registers directly (design review FS-8).
- Top crossings: a scan chain passes through the reset synchronizer's first stage (FS-9).
- Top levels: the tile's sign-off report, written before two stale pending rows were removed, reads FAIL, so the top's levels check stays open until the tile's next full run.
- Top LVS: each tile's three constant outputs `res_data[60:58]` come from one tie cell inside the tile, which lvs reports as 8 shorts at the top (FS-7).
- Tile: one output pin exceeds its capacitance limit at TT and FF by 2 to 7%, and the routed tile reads 58.7% utilization against 57% (FS-3).
- A block template with a threshold of 0 fires on every bin in the RTL but on none in the model (FS-1).
- Each item is listed with its figure in `signoff/pending`. The project's own scripts on the final layouts are recorded in `runs/own-checks.rst`.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. You also need `signoff`, the project's sign-off command, which judges every level and whose verdict alone signs the design off. It is not part of this repository.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | the checks that CI runs: model tests, the clock-structure test, the four-state simulation, lock, design, bench, coverage and mutants, the tile flow through detailed placement, the early checks of both levels, and the floorplan and scan check |
| `make signoff` | both levels to GDS, `signoff run` on each in every mode with the shift workload, and the project's own checks (`scripts/signoff.sh`) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make tile-place`, `make top-place` | each level's flow through detailed placement |
| `make tile-gds`, `make top-gds` | each level through the clock tree, routing, the tile's timing ECO, extraction and stream-out |
| `make tile-views`, `make top-views` | each level's LEF and its Liberty at SS, TT and FF, one session for each corner, the top's with the tile's view of the same corner |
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
