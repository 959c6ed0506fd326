# Elver-FPC

Elver-FPC is the fail-pattern classifier of a memory-tester fail-capture ASIC. It takes fail records from the capture front-end on a 512-bit AXI4-Stream, sorts each DUT channel's fails into row, column, single-bit and region signatures in one tile per channel, and returns a result word on a 64-bit AXI4-Stream whenever a signature meets one of 16 programmed templates. It is built in ASAP7 at 900 MHz as eight placed copies of one hardened tile plus top logic, with staggered-shift scan.

<img src="runs/top-place.png" width="160" alt="Placed top: two columns of four tiles with the spine between them">

The picture is the placed top of run `top-place` (commit 51529ed): the west tiles on the left, the east tiles mirrored on the right, and the spine cells between them.

The design is not signed off. Both levels are placed at 900 MHz. Clock trees, routing, GDS, IR analysis and the full sign-off run are not done yet, and `make signoff` does not exist yet. The status of each target is below, with the open items after it.

## Targets

Figures come from the run named in each row, recorded in `runs/`. Slacks are at SS (0.63 V, 100 C) with 5% derates and the specification's uncertainty, on placement parasitics with ideal clocks. The layout has not been taken past placement, so no figure here is a sign-off figure.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, tile | 900 MHz (1.111 ns) | WNS +0.9 ps placed, -37.3 ps at a global-route estimate | `tile-place-16`, commit 2704626 |
| clock, top | 900 MHz (1.111 ns) | WNS -0.6 ps placed, -2.2 ps at a global-route estimate | `top-place`, commit 51529ed |
| hold at SS and FF, every mode | no violation | not repaired yet (ideal clocks at FF: tile -2.6 ps, top -7.8 ps) | same runs |
| throughput | 7.2 G records/s (8 a cycle) | 8.000 records a cycle | bench run `workload`, commit 2704626 |
| threshold to result | 12 cycles | 11 cycles | bench run `latency`, commit 2704626 |
| tile utilization | 57% routed | 53.8% placed | `tile-place-16` |
| channels between tiles | at most 10 um | 8 um | `top-place` |
| routing layers | tile M1 to M6, top M1 to M7, M8 and M9 power only | set in both flows, not routed yet | |
| SLVT share | at most 28% at each level | tile 4.5%, top 3.0% placed | same runs |
| static IR drop at 1.25 times workload power | 3% per rail (0.4% tile, 2.0% top at workload power) | not run | |
| chain lengths | within 2% at each level | tile: 8 chains within 2%; top: not stitched yet | `tile-place-16` |
| hold in shift across every phase boundary | no violation | not run | |
| cells | tile 52,000, top 30,000 | tile 42,540 synthesized, 44,343 placed; top 12,885 placed | `tile-synth-16`, `top-place` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | 27 of 30, and 18 of 20 | `signoff --only lock,design,bench,mutants`, commit a65ea33 |


## Open items

- A block template with a threshold of 0 fires on every bin in the RTL but on none in the model (design review row FS-1).
- The tile reads -37 ps after a global-route estimate. The top's global route leaves 71 overflows in the spine.
- The top's own scan chains are not inserted, and hold is not repaired at either level.
- Clock trees, routing, GDS, the hand-off views, IR drop for both workloads, flat timing, the staggered-shift simulation on the final netlist and the four-state simulation are not done.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. You also need `signoff`, the project's sign-off command, which judges every level and whose verdict alone signs the design off. It is not part of this repository.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | the checks that CI runs: model tests, the clock-structure test, lock, design, bench and mutants, the tile flow through detailed placement, the early checks of both levels, and the floorplan and scan check |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make tile-place`, `make top-place` | each level's flow through detailed placement |
| `make tile-check`, `make top-check` | the project's floorplan and scan checks on each placed level |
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

`signoff` is a required tool. Only its SIGNOFF PASS at every level signs the design off, and no figure of the project's own scripts replaces it.
