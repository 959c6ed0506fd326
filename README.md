# Elver-FPC

Elver-FPC is the fail-pattern classifier of a memory-tester fail-capture ASIC. It takes fail records from the capture front-end on a 512-bit AXI4-Stream, sorts each DUT channel's fails into row, column, single-bit and region signatures in one tile per channel, and returns a result word on a 64-bit AXI4-Stream whenever a signature meets one of 16 programmed templates. It is built in ASAP7 at 900 MHz as eight placed copies of one hardened tile plus top logic, with staggered-shift scan.

<img src="runs/repair-2-top.png" width="100" alt="Routed top: eight tiles in two columns with the spine between them">

The picture is the routed top of run `repair-2` (commit 0c9ffb4): the eight tiles in two columns, the east column mirrored, the routed spine between them, and the test pins on the west edge in the gaps between the tile rows and the margins below and above the columns.

The design carries the counter clear by mask (op 5 of the configuration word), which clears any chosen shape counters and keeps the others' counts, and a repaired result path. A tile holds six credits for its six-cycle credit loop, so it can send a word in every cycle, and each record of a burst in one tile leaves 11 cycles after its beat. The sweep's word has a queue write port of its own, so a record word never makes the sweep drop an item, and a shape that only a template write makes true is reported within two passes, or within three where a record fires that template on a partner of the item in the cycle of a sweep visit. `m_result_tready` reaches only the output register and a skid register beside it. The bench shows each of these at the ports (runs `latency`, `workload`, `sweep`, `stalls`), and coverage, mutants and the four-state simulation pass on this RTL (commit a758f13).

Run `repair-2` (recorded in `runs/repair-2.rst`) laid both levels out again from this RTL and signed each off in every mode: `signoff run` gave SIGNOFF PASS on the tile and on the top. One `make signoff SIGNOFF_RECORD=1` of commit 0c9ffb4, in a fresh clone with an empty `build/` and 8 threads for each flow stage, built both levels from the RTL to GDS and ended with `signoff: 19 passed, 0 failed` in 3 h 44 min: both sign-offs, flat timing, the staggered-shift simulation, the floorplan, scan and clock checks, the four-state simulation, `make handoff` (45 files) and `make handoff-check` (18 mode and corner files, 0 problems). The figures of each level's sign-off are recorded in `runs/signoff.csv` by sign-off's record option.

Release 1.1 (commit 6c68335) added op 5 as a scripted ECO on release 1.0's routed top, and release 1.0 is commit b47bdc8. Both were signed off, as `runs/release-1.1.rst` and `runs/release-1.0.rst` record.

RTL freeze is declared at commit a758f13. The RTL changes since release 1.0's freeze (commit 762c13b) are op 5, six credits and merge words a tile, the sweep's own queue port, and the merge's skid register with the status unit's count of reads not yet shown (design review FS-22 to FS-24).

## Targets

Figures come from run `repair-2`, sign-off's unless marked as the flow's, unless the row names another run. Slacks at SS (0.63 V, 100 C) for setup and FF for hold, with extracted parasitics, 5% derates and the specification's uncertainty.

| Target | Limit | Measured | Run |
|---|---|---|---|
| clock, tile | 900 MHz (1.111 ns), with 10 ps of setup margin for the top | setup +17.9 ps in func at SS; capture and shift met | `repair-2` |
| clock, top | 900 MHz (1.111 ns) | setup +6.2 ps in func at SS; capture and shift met | `repair-2` |
| hold, every mode at SS, TT and FF | no violation; the tile with 6 ps of margin at FF | tile +9.3 ps at FF, +17.6 ps at TT, +28.1 ps at SS; top +5.5 ps at FF, +34.3 ps at SS | `repair-2` |
| clock pins | at most 60 ps of slew at TT | tile 56.4 ps, top 32.3 ps | `repair-2` |
| port skew, top | port registers within 55.5 ps of the mean | 35.8 ps at SS over 612 port registers | `repair-2` |
| throughput | 7.2 G records/s (8 a cycle) | 8.000 records a cycle; 6,000 beats with one tile giving 64 words in every 70 taken in 6,000 cycles | bench run `workload` |
| threshold to result | 12 cycles | 11 cycles, isolated records and bursts of six in one tile | bench run `latency` |
| sweep after a template write | two passes, 224 cycles at 16 entries; three where a record fires that template on a partner of the item in the cycle of a visit | 64 bins within 103 cycles; a waiting shape within 117 cycles beside one record word a pass and 92 cycles beside a flood of record words | bench run `sweep` |
| tile utilization | 57% routed (56% to 57% held by the floorplan check) | 56.9% of a 93.528 x 149.580 um core | `repair-2` |
| tile outline | die area at most 14,560 um2 | 94.392 x 150.660 um, 14,221 um2 | `repair-2` |
| top outline | die area at most 148,300 um2 | 224.856 x 645.840 um, 145,221 um2 | `repair-2` |
| static IR drop, tile | 0.4% at workload power | fail storm 0.39% (15.43 mW), scan shift 0.04% (5.42 mW) | `repair-2` |
| static IR drop, top | 2.0% at workload power | fail storm 1.01% (131.5 mW), scan shift 0.33% (46.0 mW) | `repair-2` |
| cells | tile 52,000, top 30,000 (synthesized, in the limits) | tile 45,589 synthesized, 49,344 placed (taps and fill aside); top 14,036 synthesized | `repair-2` |
| line and branch coverage | 90% | 100% of the lines and branches at both levels | `repair-2` |
| mutants caught | 26 of 30, and 14 of 20 in control logic | tile 30 of 30 and 20 of 20; top 28 of 30 and 20 of 20 (two survivors argued in design review FS-10) | `repair-2` |

The figures of the signed-off release 1.1 are in `runs/release-1.1.rst`.

## Open items

- Flat timing met every mode with hold of +2.6 ps at FF on the path from a tile's result register into its row's spine register, where the top's own sign-off reads +5.5 ps on the tile's view: little room. The tiles' timing views add the derates' loss to their input checks only, not to their clock-to-output arcs, which may account for the difference; the top's hold margin of 22 ps covers it rather than mending it.
- The tile's static drop on VSS is 0.387% in the fail storm against its share of 0.4%, and its hold at FF is +9.3 ps: both hold with little room.
- The first top ECO round's hold repair counts on the routed clock of the detailed routing before it, and routing every net again moved hold at FF from +22.0 ps in that round's estimate to +3.7 ps in the flow (+5.5 ps at sign-off).
- `report_clock_skew` stops the tile's clock tree session on an OpenSTA assertion after the balance, so that stage leaves the report out; `make tile-clock-report` gives the routed skew.
- Two of the top's 30 mutants survive, as in release 1.1 (design review FS-10). The bench's same-cycle record and sweep words reach every queue entry through the timing of a random ready pattern, which a later timing change could move.
- Tile hold repair: the aim of a few hundred buffers, open since release 1.0.

## Using the repository

You need the tools of the `chip` machine image: OpenROAD, Yosys with read_slang, Verilator, Icarus Verilog, KLayout, Python 3 with venv and pip, and the ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME/platforms/asap7`. `make signoff` first installs the pinned Python packages of the pictures (`scripts/python_requirements.txt`, matplotlib among them) into `build/python` with `scripts/python_packages.sh`, and then `scripts/preflight.sh` checks every tool, Python module, kit file and the free space in a few seconds, so that the run stops at once with a list of what is missing rather than hours later. The IR tables of the hand-off are written before the picture library is loaded. You also need `signoff`, the project's sign-off command, which judges every level and whose verdict alone signs the design off. It is not part of this repository.

| Command | What it does |
|---|---|
| `bash scripts/ci.sh` | the checks that CI runs: the model tests, the clock-structure test, the four-state simulation of the top's RTL (`make fourstate`), lock, design, bench, coverage and mutants of the top, lock and design of the tile, the tile flow through detailed placement, the early checks of the tile (on its placed database) and of the top (on its synthesized netlist), and the tile's floorplan and scan check |
| `make signoff` | both levels from the RTL to GDS (stopping when a level's flow fails), `signoff run` on the tile and the top in every mode with the shift workloads, and the project's own checks on both layouts (`scripts/signoff.sh`): the four-state simulation, the floorplan and scan checks, the clock reports, flat timing, the staggered-shift simulation, and `make handoff` with `make handoff-check`; at most one full sign-off of the top runs at a time, so that the run stays within 48 GB |
| `bash scripts/preflight.sh` | checks the tools, Python modules, kit files and free space that `make signoff` needs |
| `make cases` | regenerates `tests/cases` from the reference model |
| `make model-test` | the reference model's tests |
| `make tile-place`, `make top-place` | each level's flow through detailed placement |
| `make tile-gds`, `make top-gds` | each level through the clock tree, routing, its timing ECO on the routed database, extraction and stream-out |
| `make tile-views`, `make top-views` | each level's LEF and its Liberty at SS, TT and FF, one session for each corner, the top's with the tile's view of the same corner, with the 5% derates added to each input's setup and hold |
| `make handoff` | every view of both levels in `build/handoff`: GDS, LEF, Liberty and SPEF at SS, TT and FF, netlists, scan definitions (DEF), stand-alone SDC for each mode, IR results and the pin map, from the final runs and sign-off, without building anything |
| `make handoff-check` | reads each stand-alone SDC back on the final netlist and parasitics and compares it with the committed constraints and sign-off |
| `make tile-clock-report` | the routed tile's clock insertion delay and skew at SS and FF, one session a corner |
| `make top-clock-report` | the routed top's port-register arrivals against the mean and its clock-pin slew at SS, TT and FF, on the flow's extraction |
| `make scan-sim` | the staggered-shift simulation through every chain of the final netlists |
| `make flat-timing` | flat timing of both levels in every mode at SS and FF, from sign-off's netlists and parasitics |
| `make fourstate` | the four-state simulation of the top's RTL in Icarus (`scripts/fourstate.sh`) |
| `make checks-test` | every floorplan and scan check on bad copies of the placed databases |
| `make tile-check`, `make top-check` | the project's floorplan and scan checks on each placed level (`-final` on the routed ones) |
| `bash scripts/clocking_test.sh` | the RTL test of the root multiplexer, the test clock controller and the taps |

The test command is `bash scripts/ci.sh`, which `.ci/run` calls after installing pytest into an environment of its own. It calls make itself, because the platform's make settings add their libraries again in a nested make. Build output goes to `build/`, which may be a link to a cache folder.

Release 1.1's ECO is kept in the tree but is no part of the build or of CI: `flow/eco.mk`, `flow/top_func_eco.py`, `flow/eco_image.py`, `scripts/eco_lines.tcl`, `scripts/eco_src.sh`, `scripts/eco_cases.sh`, the patches in `eco/`, `signoff/fpc_top_eco.toml`, `signoff/fpc_top_eco_shift.toml`, `designs/fpc_top_eco.json` and `designs/fpc_top_eco_shift.json`. They run at commit 6c68335, where the Makefile includes `flow/eco.mk` and `make signoff` applies the ECO to release 1.0's top. From release 1.2 the RTL, model, bench and cases carry the counter clear by mask themselves, so the patches no longer apply to them.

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
