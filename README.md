# Elver-FPC

Elver-FPC is the fail-pattern classifier of a memory-tester fail-capture ASIC. It takes fail records from the capture front-end on a 512-bit AXI4-Stream, sorts each DUT channel's fails into row, column, single-bit and region signatures in one tile per channel, and returns a result word on a 64-bit AXI4-Stream whenever a signature meets one of 16 programmed templates. It is built in ASAP7 at 900 MHz as eight placed copies of one hardened tile plus top logic, with staggered-shift scan.

<img src="runs/rebuild-top.png" width="100" alt="Routed top: eight tiles in two columns with the spine between them">

The picture is the routed top of run `rebuild` (commit d38b286): the eight tiles in two columns, the east column mirrored, and the routed spine between them. The release 1.0 run gave the same layouts, with identical final DEF files. The routed tile alone is in `runs/rebuild-tile.png`, and its clock gates with their registers in `runs/rebuild-tile-gates.png`.

Release 1.1 adds op 5 of the configuration word, a counter clear by mask, which clears any chosen shape counters and keeps the others' counts. It is made as a scripted ECO on release 1.0's routed top: 170 cells added in free sites beside their nets, 36 released cells left without a load removed, no placed cell moved, and the touched nets routed again. The tiles, ports, pins, outline and clock tree are release 1.0's. The frozen RTL, bench, cases and scripts stay as they are, so make still rebuilds release 1.0's databases, and the change lives in patches under `eco/`. Release 1.1 is commit 6c68335, and it is signed off. One `make signoff` from a clean clone of that commit with an empty `build/` (run `release-1.1`, 3 hours 20 minutes on 8 threads a stage) built release 1.0's levels from the RTL to GDS, applied the ECO, and gave SIGNOFF PASS on the tile (28 passed), on the ECO's top (32 passed, its frozen, equivalence and goals checks included) and on release 1.0's top with the new func constraints (31 passed). In the same run the project's own scripts passed on the ECO's layout: flat timing in every mode at SS and FF, the staggered-shift simulation through all 70 chains, the four-state simulation, the floorplan and scan checks, the clear lines' report, and `make handoff` with `make handoff-check`. `signoff run --release` then passed on the tile and on the ECO's top. `runs/release-1.1.rst` records the run and the three attempts before it, and `runs/eco-1.1.rst` records the ECO.

<img src="runs/release-1.1-eco.png" width="100" alt="The ECO's cells on the routed top of run release-1.1">

The picture is `make eco-image` on the ECO's top of run `release-1.1`: the decode cells at the south end of the spine, each of the eight clear lines in its own colour up the spine to its counter, and the removed cells of release 1.0 in red.

Release 1.0 is commit b47bdc8, and it is signed off. One `make signoff` from a clean clone of that commit with an empty `build/` (run `release-1.0`, 3 hours 9 minutes on 8 threads a stage) built both levels from the RTL to GDS and gave SIGNOFF PASS in every mode: the tile with setup +14.2 ps at SS and hold +9.6 ps at FF on a 56.6% core, and the top with setup +21.9 ps and hold +8.5 ps. In the same run the project's own scripts passed: flat timing across the hierarchy in every mode at SS and FF (func setup +16.2 ps, hold +8.5 ps at FF), the staggered-shift simulation through all 70 chains (and the tile's 8 alone), the four-state simulation, the floorplan and scan checks of both levels, and `make handoff` with its read-back of every stand-alone constraint file. `signoff run --release` then passed on both levels of that build.

Run times depend on the machine and the thread count. With 8 threads for each flow stage, run `release-1.0` built the tile in 3,506 s and took 3 h 9 min in all, and run `release-1.1`, which also applies the ECO and signs off both tops, built the tile in 3,435 s and took 3 h 20 min; a clean run of release 1.0 on another machine took 6,091 s for the tile and about 5 hours in all.

RTL freeze is declared at commit 762c13b. The RTL changes since the first freeze (commit 01fad9b) are two: the shape counters' adders no longer wait for `m_result_tready` (commit fe7d911), and the sweep takes a bin as valid only while its count is not zero (commit 762c13b, design review FS-1). The bench, coverage, mutants and sign-off's equivalence check pass on both. Later changes to the design go through the flow and its scripts, or as an ECO.

## Targets

Figures come from the run named in each row, recorded in `runs/`. Run `release-1.1` rebuilt release 1.0's tile with every sign-off figure of run `release-1.0`, and its top rows are those of the ECO's top. Slacks are sign-off's, at SS (0.63 V, 100 C) for setup and FF for hold, with extracted parasitics, 5% derates and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, tile | 900 MHz (1.111 ns), with 10 ps of setup margin for the top | setup +14.2 ps in func at SS; capture and shift met | `release-1.1` |
| clock, top | 900 MHz (1.111 ns) | setup +21.9 ps in func at SS, capture and shift +397.0 ps; the ECO's goal of +10 ps met in every mode | `release-1.1` |
| hold, every mode at SS, TT and FF | no violation; the tile with 6 ps of margin at FF; the ECO's goal of +5 ps at FF | tile +9.6 ps at FF, +15.5 ps at TT, +21.0 ps at SS; top +8.5 ps at FF, +20.2 ps at TT, +22.8 ps at SS (shift; func +24.5 ps) | `release-1.1` |
| flat timing across the hierarchy | no violation in any mode at SS and FF | no violation: func setup +16.2 ps at SS, hold +23.0 ps at SS and +8.5 ps at FF; capture and shift setup +397.0 ps, hold +8.5 ps at FF; no unconstrained endpoint and none set apart | `release-1.1` |
| throughput | 7.2 G records/s (8 a cycle) | 8.000 records a cycle | bench run `workload` |
| threshold to result | 12 cycles | 11 cycles | bench run `latency` |
| tile utilization | 57% routed (56% to 57% held by the floorplan check) | 56.6% of a 93.096 x 148.770 um core | `release-1.1` |
| tile outline | die area at most 14,560 um2 | 93.960 x 149.850 um, 14,080 um2 | `release-1.1` |
| top outline | die area at most 148,300 um2 | 223.992 x 642.330 um, 143,877 um2, kept by the ECO | `release-1.1` |
| tile clock tree (own script, `make tile-clock-report`) | skew within about 5% of the period | skew 53.9 ps at SS and 38.5 ps at FF; mean insertion delay 274.8 ps at SS and 159.8 ps at FF | `release-1.1` |
| top clock tree (sign-off's clocks check) | port registers within 55.5 ps of the mean arrival; clock pins at most 60 ps at TT | 654 port registers within 54.3 ps at SS, 42.8 ps at TT, 36.3 ps at FF; clock pins at most 21.0 ps at TT; mean arrival 680.3, 526.4 and 438.7 ps | `release-1.1` |
| slew and load, top | 0.32 ns; the cells' load limits | worst 0.2897 ns at SS, at the input of a gate copy of the ECO; worst load 17.11 fF at FF against 23.04 fF | `release-1.1` |
| hold repair in the tile | a few hundred buffers | 1,674 (1,542 before the routed repair, 7,225 before the gate copies) | `release-1.0`, the tile of release 1.1 |
| channels between tiles | at most 10 um | 8.1 um | top floorplan check |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | sign-off's routing check passes at both levels | `release-1.1` |
| SLVT share | under 28% at each level | tile 6.1% (536 by the ECO); top 3.4% (635 of 18,473, with the ECO's decode and repeaters) | floorplan checks, `release-1.1` |
| static IR drop at 1.25 times workload power | 3% per rail (0.4% tile, 2.0% top at workload power) | tile fail storm VDD 0.30%, VSS 0.31% (15.09 mW), scan shift 0.05% (5.30 mW); top fail storm VDD 0.96%, VSS 0.97% (128.1 mW with the tiles), scan shift 0.32% (45.0 mW); 1.25 times the sum at most 1.60% | `release-1.1` |
| chain lengths | within 2% at each level | tile 8 chains of 1,116 to 1,117; top 6 chains of 568 to 570, one flop shorter where the ECO removed the clear register | floorplan checks, `release-1.1` |
| cells | tile 52,000, top 30,000 (synthesized, in the limits) | tile 43,608 synthesized, 48,451 routed (taps and fill aside); top 8,896 synthesized from release 1.1's RTL, 18,473 placed | `release-1.1` |
| ECO of release 1.1 | no placed cell moved; at most 400 cells added | 0 moved, 170 added, 36 removed, 0 resized, 402 nets routed again; setup through every clear line +68.7 ps or more at SS, slew at most 232 ps | `release-1.1` |
| line and branch coverage | 90% | 100% of the lines and branches at both levels, with release 1.1's bench on the ECO's top | `release-1.1` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | tile 30 of 30 and 20 of 20; the ECO's top 28 of 30 and 20 of 20 (two survivors argued in design review FS-10) | `release-1.1` |

## Release 1.1

Release 1.1 is commit 6c68335. It is signed off: the tile, the ECO's top and release 1.0's top gave SIGNOFF PASS in every mode in one `make signoff` from an empty `build/`, `signoff run --release` passed on the tile and on the ECO's top, and the project's own scripts passed on the ECO's layout in the same run, as `runs/release-1.1.rst` records. `make handoff` builds release 1.1's views (the ECO's top with the tile of release 1.0), and `doc/integration.rst` says what changes for the integrator. No locked limit misstates the requirements, and `signoff/pending` is empty. These items stay open, and none of them fails a check:

- Tile hold repair: 1,674 buffers against the aim of a few hundred, as in release 1.0 (the tile is unchanged).
- The tile's power in the fail storm is 15.09 mW, up from 11.55 mW before the clock-gate copies. The IR drop of both levels stays within its share.
- The top's port skew passes at SS with 1.2 ps to spare (54.3 ps against 55.5 ps), on the result merge's output registers behind its output clock gate; the ECO took one port register away and moved the mean by 1.5 ps.
- Two of the ECO top's 30 mutants survive, as in release 1.0 (design review FS-10); the 20 in control logic are all caught.
- `make signoff` passed once from an empty `build/` on a machine whose cache had been emptied; three attempts before it, on another machine, did not pass in one run, and `runs/release-1.1.rst` says why and what changed.

## Release 1.0

Release 1.0 is commit b47bdc8. It is signed off at both levels, in every mode, with the release bars of `signoff run --release` and the project's own scripts passed in the same run, as `runs/release-1.0.rst` records. `make handoff` builds its views from that commit, and `doc/integration.rst` says how each is made. These items stay open, and none of them fails a check:

- Tile hold repair: 1,674 buffers against the aim of a few hundred; 543 of the chains before routing were on scan links between clock nets, and 669 at ports (`runs/tile-clock.rst`), and the routed repair added 132.
- The tile's power in the fail storm is 15.09 mW, up from 11.55 mW before the clock-gate copies, whose clock pins the root tree drives every cycle. The IR drop of both levels stays within its share.
- The top's port skew passes at SS with 0.6 ps to spare, on the result merge's output registers behind its output clock gate.
- `signoff/pending` is empty. The project's own scripts on the release's layouts are recorded in `runs/release-1.0.rst`.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with venv and pip, `patch`, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make signoff` first installs the pinned Python packages of the pictures (`scripts/python_requirements.txt`, matplotlib among them) into `build/python` with `scripts/python_packages.sh`, and then `scripts/preflight.sh` checks every tool, Python module, kit file and the free space in a few seconds, so that the run stops at once with a list of what is missing rather than hours later. The IR tables of the hand-off are written before the picture library is loaded. You also need `signoff`, the project's sign-off command, which judges every level and whose verdict alone signs the design off. It is not part of this repository.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | the checks that CI runs: model tests of both releases, the patched cases, the clock-structure test, the four-state simulation of both releases, lock, design, bench, coverage and mutants of the released and the ECO's top, the tile flow through detailed placement, the early checks of every level, and the floorplan and scan check |
| `make signoff` | release 1.0's levels to GDS, release 1.1's ECO on its top, `signoff run` on the tile, the ECO's top and the released top in every mode with the shift workloads, and the project's own checks on the ECO's layout (`scripts/signoff.sh`); at most one full sign-off of the top runs at a time, so that the run stays within 48 GB |
| `bash scripts/preflight.sh` | checks the tools, Python modules, kit files and free space that `make signoff` needs |
| `make eco-src` | applies the patches in `eco/` to a copy of the frozen RTL, model, bench and cases in `build/eco/src` |
| `make eco-synth`, `make eco-gds`, `make eco-views` | synthesis of the patched RTL for the equivalence check; the ECO on release 1.0's routed top (`flow/top_func_eco.py`) with incremental routing, extraction and GDS; its LEF and Liberty |
| `make eco-lines` | setup and hold of the eight clear lines at SS and FF and their slew, on the final extraction |
| `make eco-check-final`, `make eco-fourstate`, `make eco-image` | the floorplan and scan check on the ECO's top, the four-state simulation of the patched RTL, and the picture of the ECO's cells |
| `make eco-cases` | regenerates the patched cases from the patched model, and checks them against `eco/cases.patch` (`bash scripts/eco_cases.sh --check`) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make tile-place`, `make top-place` | each level's flow through detailed placement |
| `make tile-gds`, `make top-gds` | each level through the clock tree, routing, its timing ECO on the routed database, extraction and stream-out |
| `make tile-views`, `make top-views` | each level's LEF and its Liberty at SS, TT and FF, one session for each corner, the top's with the tile's view of the same corner, with the 5% derates added to each input's setup and hold |
| `make handoff` | every view of release 1.1 in `build/handoff`, the ECO's top with the tile of release 1.0: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, scan definitions (DEF), stand-alone SDC for each mode, IR results and the pin map, from the final runs and sign-off, without building anything; with `HANDOFF_TOP_DIR`, `TOP_SIGNOFF_DIR` and `TOP_SHIFT_SIGNOFF_DIR` pointed at release 1.0's top and its sign-off runs (the shift run of `signoff/fpc_top_shift.toml` included) and `HANDOFF_RUN=release-1.0`, it gives release 1.0's |
| `make handoff-check` | reads each stand-alone SDC back on the final netlist and parasitics and compares it with the committed constraints and sign-off |
| `make tile-clock-report` | the routed tile's clock insertion delay and skew at SS and FF, one session a corner |
| `make top-clock-report` | the routed top's port-register arrivals against the mean and its clock-pin slew at SS, TT and FF, on the flow's extraction |
| `make scan-sim` | the staggered-shift simulation through every chain of the final netlists |
| `make flat-timing` | flat timing of both levels in every mode at SS and FF, from sign-off's netlists and parasitics |
| `bash scripts/fourstate.sh` | the four-state simulation in Icarus |
| `make checks-test` | every floorplan and scan check on bad copies of the placed databases |
| `make tile-check`, `make top-check` | the project's floorplan and scan checks on each placed level (`-final` on the routed ones) |
| `bash scripts/clocking_test.sh` | the RTL test of the root multiplexer, the test clock controller and the taps |

The test command is `bash scripts/ci.sh`, which `.ci/run` calls after installing pytest into an environment of its own and `patch` where it is missing. It calls make itself, because the platform's make settings add their libraries again in a nested make. Build output goes to `build/`, which may be a link to a cache folder.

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
