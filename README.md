# Elver-FPC

Elver-FPC is the fail-pattern classifier of a memory-tester fail-capture ASIC. It takes fail records from the capture front-end on a 512-bit AXI4-Stream, sorts each DUT channel's fails into row, column, single-bit and region signatures in one tile per channel, and returns a result word on a 64-bit AXI4-Stream whenever a signature meets one of 16 programmed templates. It is built in ASAP7 at 900 MHz as eight placed copies of one hardened tile plus top logic, with staggered-shift scan.

<img src="runs/tile-route.png" width="120" alt="Routed tile: scan flops in blue, clock and hold buffers in green, clock gates in yellow, the bus register region in orange">

The picture is the routed tile of run `tile-route` (commit 0cb0bef): flops in blue, clock and hold buffers in green, clock gates in yellow and the bus register region in orange, with the spine side on the right. The top after its clock tree is in `runs/top-cts.png`.

The design is not signed off. The tile is routed and streamed to GDS at 900 MHz, and `signoff run` has been run on it in every mode: its layout, hold, IR and function checks pass, and setup in func misses by 34.3 ps. The top is placed, scanned and has its clock tree, but its global route ends with 4,791 overflows in the spine, so it has no detailed route, GDS or sign-off run yet. The status of each target is below, with the open items after it.

RTL freeze is declared at commit 01fad9b. Later changes to the design go through the flow and its scripts, or as an ECO.

## Targets

Figures come from the run named in each row, recorded in `runs/`. Slacks are at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainty. The tile's are from its routed database, the top's from placement parasitics after its clock tree, with tile views written from the tile's clock-tree database.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, tile | 900 MHz (1.111 ns) | setup -34.3 ps in func at SS (441 of 18,171 endpoints, TNS -4.2 ns); capture and shift met | `tile-route`, commit 0cb0bef |
| clock, top | 900 MHz (1.111 ns) | WNS -144 ps after the tree and repair, -161 ps at global route | `top-cts` |
| hold at SS and FF, every mode | no violation | tile: met in every mode at SS and FF; top +9.7 ps after the tree (6,051 hold buffers), -31.5 ps at global route | same runs |
| throughput | 7.2 G records/s (8 a cycle) | 8.000 records a cycle | bench run `workload` |
| threshold to result | 12 cycles | 11 cycles | bench run `latency` |
| tile utilization | 57% routed | 58.7% (7,001 hold buffers) on a 93.096 x 149.310 um core | `tile-route` |
| channels between tiles | at most 10 um | 8.1 um | `top-check` on the placed top |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | tile routed on M2 to M6; top not routed | `tile-route` |
| SLVT share | under 28% at each level | tile 4.1%, top 3.0% | floorplan checks |
| static IR drop at 1.25 times workload power | 3% per rail (0.4% tile, 2.0% top at workload power) | tile: fail storm 0.35% (11.5 mW), scan shift 0.067% (6.0 mW); top not run | `tile-route` |
| chain lengths | within 2% at each level | tile 8 chains of 1,116 to 1,117; top 6 chains of 569 to 570 | floorplan checks |
| hold in shift across every phase boundary | no violation | tile met; top not run (its tree and repair ran in func only) | `tile-route` |
| cells | tile 52,000, top 30,000 (synthesized, in the limits) | tile 43,238 synthesized, 53,362 routed with hold buffers (taps and fill aside); top 8,732 synthesized | `tile-route` |
| line and branch coverage | 90% | 100% of 649 lines and 184 branches | `signoff --only coverage` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, and 18 of 20 | `signoff --only mutants` |

## Open items

- The top's global route ends with 4,791 overflows (M3 3,369, M5 1,034, M7 231) after its clock tree and 6,051 hold buffers, against 71 at the placement estimate. The top therefore has no detailed route, GDS, flat timing or sign-off run, and its shift-workload IR is not run.
- The tile's clock tree has 205 ps of skew between the registers behind its 305 clock gates and the others. Hold repair added 7,001 buffers, which puts the routed tile at 58.7% against 57%, and setup in func misses by 34.3 ps at SS.
- One output pin of the tile exceeds its capacitance limit at TT and FF by 1 to 5%.
- The tile views that the top was built with come from the tile's clock-tree database. `make signoff` writes them from the routed tile and rebuilds the top on them.
- A block template with a threshold of 0 fires on every bin in the RTL but on none in the model (design review row FS-1).
- Each item is listed with its figure in `signoff/pending`. The project's own scripts on the final layouts are recorded in `runs/own-checks.rst`: the shift simulation passes on the routed tile and on the top with it, and flat timing waits for the routed top.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. You also need `signoff`, the project's sign-off command, which judges every level and whose verdict alone signs the design off. It is not part of this repository.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | the checks that CI runs: model tests, the clock-structure test, the four-state simulation, lock, design, bench, coverage and mutants, the tile flow through detailed placement, the early checks of both levels, and the floorplan and scan check |
| `make signoff` | both levels to GDS, `signoff run` on each in every mode with the shift workload, and the project's own checks (`scripts/signoff.sh`) |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make tile-place`, `make top-place` | each level's flow through detailed placement |
| `make tile-gds`, `make top-gds` | each level through the clock tree, routing, extraction and stream-out |
| `make tile-views` | the tile's LEF and its Liberty at SS, TT and FF, one session for each corner |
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
