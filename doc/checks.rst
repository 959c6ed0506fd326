Floorplan and scan checks
=========================

The sign-off command does not measure every target of the specification. Two scripts on OpenDB hold each level's database to the rest: the utilization, channels, pin sides, orientation, layers, SLVT share, scan chains and clock taps of the specification (Clocks, Test, Floorplan, Layers and cells), and the placement regions that the floorplan sets up. They read the database of any stage from placement on. CI runs the tile's check on the placed tile.

.. code-block:: sh

   make tile-check         # the placed tile, with the tile's flow settings
   make top-check          # the placed top, with the spine regions of its floorplan
   make tile-check-final   # the same checks on the routed databases
   make top-check-final
   make checks-test        # every check on bad copies of the placed databases

Each check prints a line that starts with ``ok`` and gives its figures, or a ``FAIL`` line for each fault. The script ends with a count and exits non-zero on any failure, and also on a database, settings file or setting that it cannot read. A ``note`` line names what is left to the sign-off command. The layers of routed signal wires are such a case, because its routing check holds them to the top layer of each level.

The chains are traced in the netlist, from each ``scan_in`` port along the SI pins, through buffers and inverters, to the ``scan_out`` port of the same number. The chain list that the stitcher writes is not read.

Checks
------

.. list-table::
   :header-rows: 1

   * - Check
     - Level
     - Measures
     - Limit
     - Seen to fail on
   * - utilization
     - tile
     - area of the standard cells and taps over the core area, without fill and decap cells
     - at most 57%, and at least 57% divided by the flow's growth allowance (``TILE_GROWTH``), less 0.5%, which is the scan netlist's planned share before growth. On the routed tile (``--routed``, as ``make tile-check-final`` runs it) at least 56%.
     - 1,725 added BUFx16f cells, 58.0%, and the routed tile of run ``tile-eco`` at 58.7%
   * - pin sides
     - tile
     - edge of each port as in the specification's pin table, the spine side being the east edge of the abstract
     - the table
     - ``rec_valid`` drawn on the north edge
   * - pin windows
     - tile
     - window of each port on its edge as in the same table, with ``clk`` and ``scan_en`` within 1 um of mid-height, each chain's scan pins in the eighth of the height where the chain is stitched, and each ``xbus_out`` bit directly above its ``xbus_in`` bit
     - the table
     - ``xbus_in[0]`` moved 50 um east along the south edge
   * - layers
     - tile
     - highest layer of the routing settings, signal pins and supply straps
     - M6
     - ``clk`` pin drawn on M7, and signal layers set to M2-M7
   * - region
     - tile
     - bus registers, found from ``xbus_in`` through at most one buffer, fixed inside ``xbus_region``, which is one box in the bus strip at mid-height
     - every register inside
     - one bus register moved 10 um south
   * - keep-outs
     - tile
     - blockages left after placement, and the cell density of the bus strip against the rest of the tile
     - no blockage, strip density at most the planned share plus 0.05 of the rest
     - a 5 x 5 um blockage, and the planned share set to 0.2
   * - slvt
     - tile, top
     - SLVT cells among all standard cells of the level, counting logic and tie cells but no tap, fill or decap cell and no tile
     - under 28%
     - cells swapped to SLVT until 30.0% (12,740 of 42,465 in the tile, 3,866 of 12,886 in the top)
   * - chains
     - tile, top
     - eight chains in the tile, chains 64 to 69 in the top, with every flop on a chain (the test clock controller's excepted), one clock group for each chain and the shift enable on every SE pin
     - longest chain at most 2% above the shortest
     - 5% of the flops of one chain moved into the next, giving 1,061 and 1,172 flops in the tile and 541 and 598 in the top (10.5%), and the top before its chains were stitched
   * - tiles, arrangement, spine
     - top
     - the eight tiles, two aligned columns of four fixed tiles with the rows level, and the spine between the columns
     - as planned
     - ``u_tile_e3`` removed, ``u_tile_w2`` moved 1 um north, the east column moved 30 um west
   * - orientation
     - top
     - orientation of each column
     - west R0, east MY
     - ``u_tile_e0`` turned to R0
   * - channels
     - top
     - gap between the tiles of each column
     - at most 10 um
     - row 1 moved north to leave a 12 um channel
   * - pin sides, bus pins, stream pins
     - top
     - edge of each port (fail stream, ``clk_core``, ``rst_n`` and bus inputs south, results and bus outputs north, test ports west), bus pins in line with the tiles' own bus pins, fail stream and results within 40 um of the spine center, clock and reset within 2 um
     - as planned
     - ``s_fail_tvalid`` drawn on the north edge, ``xbus_w_in[0]`` moved 0.5 um, ``m_result_tvalid`` moved 60 um west
   * - layers
     - top
     - highest layer of the routing settings and signal pins, and the use of M8 and M9
     - M7, with M8 and M9 carrying the power grid and nothing else
     - ``s_fail_tvalid`` pin drawn on M8, and signal layers set to M2-M8
   * - taps
     - top
     - center of each clock tap's cells against the center of its row on the spine, and of the top's tap against the die center, the clock of each tile traced to its row's tap, and every own register of the top traced to the top's tap
     - 2 um
     - the tap of row 2 moved 20 um north
   * - synchronizer
     - top
     - masters of the reset synchronizer's two stages
     - neither a scan flop
     - the routed top of run ``top-route``, whose first stage was a scan flop on chain 64
   * - regions
     - top
     - members of the spine regions that the floorplan made, which are dropped after global placement, against the region boxes
     - at most 1 um outside, for the legalization that follows
     - one register of ``spine_row1`` moved 20 um north

Limits
------

The SLVT share counts cells, not area, as the specification states it. The utilization counts taps, as the sign-off command's own utilization figure does, so the two agree. The spine regions of the top only guide global placement, so their allowance lets legalization move a register a few rows. The tap distance allows for the four cells of a tap, which sit side by side from the point that the floorplan gives them.

Other checks of the project
---------------------------

.. list-table::
   :header-rows: 1

   * - Check
     - What it holds
     - Seen to fail on
   * - budget references of flat timing (``scripts/budget_reference.tcl``)
     - each register that the top's port budgets count from, found in an OpenROAD session of the top's database with the tiles as macros, names exactly one pin in the flat session
     - a reference named ``u_nothing/CLK``: the session stops with ``budget_reference: u_nothing/CLK names 0 pins, not one``
   * - sign-off steps on some checks alone (``signoff_only_step`` in ``scripts/steps.sh``)
     - a PARTIAL verdict that names no failed check, and a PASS line for each check asked for
     - a verdict line with ``failed: ir``, and a run whose ``ir`` check did not run; both refused, while a run with both checks passed was taken
   * - routed clock report of the top (``make top-clock-report``)
     - port-register arrivals against the mean and clock-pin slew at SS, TT and FF on the flow's extraction; it is a report that judges nothing, since sign-off's clocks check judges the same figures, and a missing SPEF or an empty register list stops it
     - the global-routed top, which has no SPEF: ``top_clock_report: no parasitics build/fpc_top/5_1_grt.spef``
   * - flat timing's annotation of the block (``scripts/flat_timing.sh`` and ``flat_timing.tcl``)
     - after the parasitics are read the second time, the wire capacitance of 200 nets of the first copy equals each net's total in the block's SPEF within 1%
     - the same layouts with the timing update before the second read taken out: ``200 of 200 sampled nets differ from the block's SPEF by over 1%``, ``u_tile_w0/_00719_`` at 10.1587 fF against 5.07936 fF
   * - unconstrained endpoints of flat timing (``scripts/flat_timing.tcl``)
     - no endpoint of the flat design is unconstrained in any mode at SS or FF, and none is set apart
     - release 1.0's func constraints, with the false path from the shift enable: ``FAIL func SS: 86698 unconstrained endpoints``, every one an SE pin
   * - prerequisites of a full run (``scripts/preflight.sh``, ``tests/checks/test_preflight.sh``)
     - every tool that ``make signoff`` calls runs, every Python module that each interpreter imports loads, the kit's files are there and ``build/`` has 25 GB free, checked in a few seconds before the first step
     - PATH without verilator or klayout, matplotlib shadowed, ``FLOW_HOME`` at an empty folder, and a free-space demand of 1,000,000 GB; each stops the run with a list of what is missing
   * - clear lines of release 1.1 (``make eco-lines``, ``scripts/eco_lines.tcl``)
     - a report of each counter's clear line on the final extraction: the worst setup slack at SS and hold slack at FF of any path through it, the slack at its clock gate's enable and the worst slew; a counter without its line stops it, and sign-off judges the figures
     - release 1.0's top, which has no such lines: ``eco_lines: 8 counters without a line``
   * - spine regions of release 1.1's top (``make eco-check-final``, ``scripts/check_top_floorplan.py`` with ``signoff/fpc_top_eco.toml``)
     - every register of release 1.0's spine regions is in the ECO top within 1 um of its region, except the released cells that the ECO's sign-off configuration lists as removed, and none of those is there
     - release 1.1's top without the list: ``u_ingress.counter_clear$_SDFF_PN0_ of region ingress is missing``; with ``u_ingress.beat_config$_SDFF_PN0_`` added to the list: ``listed as removed but is there``
