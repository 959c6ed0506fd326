Integration notes
=================

Elver-FPC is delivered as one hardened block, ``fpc_top``, which contains eight placed copies of the hardened tile ``fpc_tile``. You place ``fpc_top`` as a macro in the fail-capture ASIC, connect its ports as the Elver-FPC interface document describes, supply it from the bump array above it, and time it with the views listed under Views. The tile is delivered as well, but you never place it yourself.

This note describes the layout of run repair-2, which carries configuration op 5 (the counter clear by mask) in its RTL and the repaired result path: six credits and six merge words for each tile, and a queue port of its own for the sweep's word. For the integrator, the outline, the pins on the west edge, the clock arrivals, the chain lengths and the power figures differ from release 1.1; the ports, latency, timing budgets, clocks, test protocol and reset are unchanged. Both levels are laid out anew, so replace every view of ``fpc_top`` and of ``fpc_tile``.

Outline and placement
---------------------

The block is 224.856 x 645.840 um with its origin at the lower left corner. Place it in orientation N, so that the fail stream enters at the south edge and results leave at the north edge. Signals are routed on M2 to M7 inside the block, and M8 and M9 carry only the power grid. The abstract blocks M1 to M9 over the whole outline, so your routing must not pass over the block.

Inside, the eight tiles sit in two columns of four with the spine of top logic between them. Tile t of the west column is ``u_tile_w<t>`` and tile t of the east column ``u_tile_e<t>``, tile 0 at the south. The east column is the same tile placed with orientation MY. Each tile is 94.392 x 150.660 um.

Pins
----

Every signal pin lies on the block edge, with the bus ports on M5 and the test ports on M4. The picture shows the pins of run repair-2 by edge and layer. It is made by ``scripts/handoff_pins.py`` from the block's LEF, which ``make handoff`` also lists as a table in ``pins/fpc_top_pins.txt``.

.. image:: ../runs/repair-2-pins.png
   :width: 320
   :alt: Pins of fpc_top by edge and layer, run repair-2

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Position along the edge (um)
   * - south
     - ``xbus_w_in[263:0]``
     - M5
     - 0.492 to 37.692
   * - south
     - ``s_fail_tdata[511:0]``, ``s_fail_tuser[8:0]``, ``s_fail_tvalid``, ``s_fail_tready``, ``clk_core``, ``rst_n``
     - M5
     - 87.372 to 137.676, with ``clk_core`` at 112.428
   * - south
     - ``xbus_e_in[263:0]``
     - M5
     - 187.116 to 224.316
   * - north
     - ``xbus_w_out[263:0]``
     - M5
     - 0.492 to 37.692, each bit above its ``xbus_w_in`` bit
   * - north
     - ``m_result_tdata[63:0]``, ``m_result_tvalid``, ``m_result_tready``
     - M5
     - 109.260 to 115.500
   * - north
     - ``xbus_e_out[263:0]``
     - M5
     - 187.116 to 224.316, each bit above its ``xbus_e_in`` bit
   * - west
     - chains 0 to 3 and 32 to 35 (``scan_in`` and ``scan_out``)
     - M4
     - 5.388 to 6.828, below the columns
   * - west
     - chains 4 to 11 and 36 to 43
     - M4
     - 165.420 to 168.396, between rows 0 and 1
   * - west
     - chains 12 to 19, 44 to 51 and 64 to 69; ``scan_clk``, ``test_mode``, ``scan_en``, ``scan_slot``
     - M4
     - 323.388 to 327.900 between rows 1 and 2, the four test controls at 324.924 to 325.212
   * - west
     - chains 20 to 27 and 52 to 59
     - M4
     - 482.940 to 485.916, between rows 2 and 3
   * - west
     - chains 28 to 31 and 60 to 63
     - M4
     - 641.772 to 643.212, above the columns

A tile chain's ports lie in the gap between the tile rows, or the margin below or above the columns, that is nearest the tile pin that they reach.

The expected-data buses run straight through the tile columns, so place the pattern generator's bus drivers below the block and its receivers above it, in line with the columns.

Port budgets
------------

The block's constraints give every port an input or output delay against the clock of its mode. A budget counts from the mean arrival of that clock at the block's own registers, not from the clock pin. If your tree delivers ``clk_core`` to the block pin earlier than to your own registers by the block's insertion delay, your registers and the block's see the same edge, and an input budget is the time that your register, logic and wires may take up to the block pin. An output budget is the time that you need after the block pin, and the block delivers its data within the rest of the period. Every minimum delay is 0, except that of the chain inputs in shift, so an input must not change before the clock's mean arrival at the block's registers.

.. list-table:: Budgets in ps, maximum delay against the mode's clock
   :header-rows: 1

   * - Interface
     - Ports
     - func (``clk_core``)
     - capture (``scan_clk``)
     - shift (phase)
   * - fail stream
     - ``s_fail_*``
     - in 500, out 500
     - in 500, out 500
     - in 500, out 500 on ``shift_ph0``
   * - results
     - ``m_result_*``
     - in 445, out 445
     - in 445, out 445
     - in 445, out 445 on ``shift_ph0``
   * - expected-data buses
     - ``xbus_*``
     - in 555, out 555
     - in 555, out 555
     - in 555 on ``shift_ph0``, out 555 on ``shift_ph3``
   * - chain data
     - ``scan_in``, ``scan_out``
     - in 500, out 500
     - in 2500, out 1000
     - in 4500 to 5500, out 1000 on the phase of the chain's row
   * - test controls
     - ``scan_en``, ``scan_slot``
     - ``scan_en`` held at 0, ``scan_slot`` out 500
     - ``scan_en`` in 1250, ``scan_slot`` out 1000
     - as in capture
   * - reset
     - ``rst_n``
     - at most 500 to the first synchronizer stage, no hold check
     - as in func, against ``scan_clk``
     - as in capture

Every input is driven by a ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF in these budgets. In func, ``test_mode``, ``scan_en`` and ``scan_clk`` are held at 0, and in both test modes ``test_mode`` is held at 1 and ``clk_core`` at 0. The functional budgets are the specification's (Elver-FPC specification, section Timing budgets), and those of the test ports follow the tester protocol. They are set in ``constraints/fpc_top_*.sdc``, and sign-off holds them to the bars in ``signoff/fpc_top.toml``.

Clocks
------

Drive ``clk_core`` at 900 MHz and ``scan_clk`` at 200 MHz. ``scan_clk`` runs only in test, with ``test_mode`` high, and may be stopped otherwise. ``test_mode`` must change only while both clocks are low, because it switches the root clock multiplexer at the center of the spine. From there one balanced trunk feeds a tap in each row and one for the top's own registers.

Balance your tree to the block's ``clk_core`` pin with the insertion delay below. Skew is the spread of the arrival at the block's registers around that mean.

.. list-table:: ``clk_core`` at the top's 613 port registers, run repair-2, func
   :header-rows: 1

   * - Corner
     - Mean insertion delay (ps)
     - Latest register (ps)
     - Largest distance from the mean (ps)
   * - SS (0.63 V, 100 C)
     - 656.5
     - 685.9
     - 35.8
   * - TT
     - 504.5
     - 534.8
     - 30.3
   * - FF
     - 418.3
     - 448.7
     - 30.4

The port budgets count from this mean. The table is the flow's clock report of run repair-2 (``make top-clock-report``), on the flow's extraction, over all 5,491 registers for the mean and the 613 port registers for the distances. The latest port registers are result merge registers of tile 0 next to the test pins, which begin and end the top's own chains, and the earliest are the fail stream's input registers at SS and the reset synchronizer's first stage at FF. Sign-off's clocks check of the same run gives a mean of 656.5 ps at SS, 504.5 ps at TT and 418.3 ps at FF over 612 port registers, and a largest distance of 35.8, 30.3 and 30.4 ps (limit 55.5 ps). The stand-alone constraints carry these arrivals. Inside each tile the registers arrive 245.8 to 297.5 ps after the tile's clock pin at SS (mean 274.1 ps) and 146.4 to 178.7 ps at FF (mean 160.4 ps).

Test
----

The block has 70 scan chains. Chain 8t+c is chain c of tile t, and chains 64 to 69 are the top's own. Their definitions, with the order of every flop, are in ``scan/fpc_top.scan.def`` for the block and ``scan/fpc_tile.scan.def`` for the tile, written from the final databases. Each chain is a DEF SCANCHAINS entry whose PARTITION names its shift clock and whose MAXBITS is its length. A tile chain appears at the top as one element with its BITS.

.. list-table::
   :header-rows: 1

   * - Chains
     - Row
     - Shift clock
     - Edge in the 10 ns shift cycle
     - Length (flops)
   * - 0 to 7, 32 to 39
     - 0
     - ``shift_ph0``
     - 0 ns
     - 1,123 to 1,124
   * - 8 to 15, 40 to 47
     - 1
     - ``shift_ph1``
     - 2.5 ns
     - 1,123 to 1,124
   * - 16 to 23, 48 to 55
     - 2
     - ``shift_ph2``
     - 5 ns
     - 1,123 to 1,124
   * - 24 to 31, 56 to 63
     - 3
     - ``shift_ph3``
     - 7.5 ns
     - 1,123 to 1,124
   * - 64 to 69
     - top
     - ``shift_ph0``
     - 0 ns
     - 903 to 915

The phases are made inside the block from ``scan_clk``. You drive only ``scan_clk``, ``test_mode``, ``scan_en`` and the chain inputs, and you observe ``scan_slot`` and the chain outputs. The tester protocol is given in the Elver-FPC specification, section Tester protocol. In short:

1. Hold ``test_mode`` high and run ``scan_clk`` at 5 ns for the whole test. After ``test_mode`` rises, the third ``scan_clk`` pulse is the first rise of ``scan_slot``, which starts shift cycle 0.
2. A shift cycle is two ``scan_clk`` cycles, slot 0 and slot 1. ``scan_slot`` is high during slot 0. Change ``scan_en`` only while ``scan_slot`` is low, because the block samples it at the rising edge of ``scan_clk`` that starts slot 0.
3. A high sample in cycle n makes cycle n+1 a shift cycle. Drive ``scan_in`` of a chain in row k 5 ns after that row's edge, within 0.5 ns, and strobe its ``scan_out`` 1 ns before the row's next edge.
4. ``scan_en`` low at two consecutive samples between loads gives exactly one capture pulse on every tap, 12.5 ns after the last phase 3 edge.

The tile chains are the longest, so a load takes 1,124 shift cycles, or 11.24 us. All 70 chains load together.

Reset
-----

``rst_n`` is asserted low and is asynchronous at the pin. It enters a two-flop synchronizer on the top's tap clock, so you may drive it from any source. Keep ``clk_core`` running for at least 8 cycles with ``rst_n`` low. ``s_fail_tready`` is low from the third cycle, counting the cycle in which ``rst_n`` is first seen low as the first, and rises again only after every tile has left reset, within 9 cycles after ``rst_n`` rises. A test leaves the functional state undefined, so hold ``rst_n`` low across the exit from test mode and for at least 8 ``clk_core`` cycles after it.

Power
-----

The block has one supply, VDD, and one ground, VSS. Its grid ends in straps on M8 (horizontal) and M9 (vertical), 1.6 um wide on a 10 um pitch, over the whole die. Place 48 bumps at 50 um pitch over the block, 4 columns by 12 rows centered on the die (the first at 37.428, 47.920 um), VDD where the column and row indices add up to an even number and VSS elsewhere. Each 20 um pad then lands on two M9 straps of its own net. The IR analysis feeds each rail at its 24 bumps, with ideal supplies at the bumps.

The specification shares the 3% limit on the static drop at 1.25 times the workload power between the levels: 0.4% in the tile and 2.0% in the top at the workload power. Drops of the two levels add, since the tile is fed at its M6 pins by the top's grid.

.. list-table:: Static drop at the workload power, run repair-2, TT at 0.7 V
   :header-rows: 1

   * - Workload
     - Power (mW)
     - Rail
     - Tile
     - Top
     - 1.25 x (tile + top)
   * - fail storm
     - 131.5
     - VDD
     - 0.342%
     - 1.007%
     - 1.686%
   * - fail storm
     - 131.5
     - VSS
     - 0.387%
     - 0.958%
     - 1.681%
   * - scan shift
     - 46.0
     - VDD
     - 0.041%
     - 0.334%
     - 0.469%
   * - scan shift
     - 46.0
     - VSS
     - 0.042%
     - 0.315%
     - 0.447%

The power is the whole block's, with each tile at its own figure (15.43 mW in the fail storm, 5.42 mW in scan shift). The top's worst drop in the fail storm lies along the south edge: on VDD at the fail stream's input registers at the south end of the spine, on VSS at an input buffer near the south-west corner. In scan shift it lies at the tiles of row 0. So the block takes at most 1.69% of the 3%, and the package, bumps and chip grid above them may drop 1.31% (9.2 mV at 0.7 V) at 1.25 times the fail-storm power. ``make handoff`` writes these figures to ``ir/summary.txt``, with a drop map of each level and workload; the maps committed under ``runs/`` are those of earlier runs.

Views
-----

``make handoff`` collects every view of both levels into ``build/handoff`` from the final databases and sign-off's outputs. It builds no flow stage, and it stops with a list of the missing files when a level, its views or its sign-off are not there. ``make handoff-check`` reads each stand-alone constraint file back in a fresh session on the final netlist and parasitics, and compares the slack at every port-path endpoint with that of the committed constraints, and the worst slack with sign-off's. ``MANIFEST.txt`` lists every file with its checksum and whether sign-off read it.

.. list-table::
   :header-rows: 1

   * - View
     - Files
     - How it is made
   * - layout
     - ``gds/fpc_tile.gds``, ``gds/fpc_top.gds``
     - the ``6_final.gds`` that sign-off read, streamed out by KLayout from the final database. The top's file holds the tile.
   * - abstract
     - ``lef/fpc_tile.lef``, ``lef/fpc_top.lef``
     - ``write_abstract_lef`` on the final database
   * - timing model
     - ``lib/LEVEL_SS.lib``, ``_TT``, ``_FF``
     - ``write_timing_model`` in one session for each corner, with the clock propagated and no driving cell on it. The top's model is of func mode, with ``test_mode``, ``scan_en`` and ``scan_clk`` at 0 and the tiles by their own model of the same corner. The tile's model times ``clk`` at 1.111 ns with ``scan_en`` free, so it holds the scan paths as well.
   * - netlist
     - ``netlist/fpc_tile.v``, ``netlist/fpc_top.v``
     - ``write_verilog`` of the final database, with scan. The top's netlist holds the tile as a module of the same name.
   * - parasitics
     - ``spef/LEVEL_SS.spef``, ``_TT``, ``_FF``
     - extraction of the final database in one session for each corner. ASAP7 has one RC rule set, so the three files hold the same values.
   * - constraints
     - ``sdc/LEVEL_MODE_CORNER.sdc`` for func, capture and shift at SS, TT and FF
     - ``write_sdc`` in a session of that mode and corner with the committed constraints, the final database and its parasitics. The port delays are numbers that include the mean clock arrival of that corner, so use each corner's own file. Each file names its exceptions with their reasons and sources no other file. In shift at the top, the delays against ``shift_ph0`` include the phase's whole latency and lose the credit for the clock path that a port's register shares with the registers at the mean, so they time up to 45 ps lower than the committed constraints (177 endpoints at SS in run rebuild). Every other file gives the committed constraints' slack.
   * - scan definitions
     - ``scan/fpc_tile.scan.def``, ``scan/fpc_top.scan.def``
     - each chain traced from its ``scan_in`` port in the final database, as DEF SCANCHAINS. The staggered-shift simulation (``make scan-sim``) reads these files and fails when a chain's order, length, ends or phase differ from the netlist.
   * - IR results
     - ``ir/summary.txt``, ``ir/LEVEL_WORKLOAD_drop.png``
     - sign-off's IR runs of both workloads at both levels
   * - pin map
     - ``pins/RUN-pins.png``, ``pins/fpc_top_pins.txt``
     - the top's LEF

Open items
----------

- The layout of run repair-2 is signed off at both levels in every mode: ``signoff run`` gave SIGNOFF PASS on the tile and on the top, and flat timing met every mode (hold +2.6 ps at FF, from a tile's result register into its row's spine register). One ``make signoff`` from a fresh clone with an empty ``build/`` made the layout and every check. The README lists the items that stay open.
- The top's Liberty model covers func mode only. Time capture and shift with the netlist, parasitics and the mode's constraints.
- The abstract gives VDD and VSS only as slivers where each rail and strap meets the die edge. The M8 and M9 straps run over the whole die, as the Power section describes, and your bumps connect to them there.
- ``make handoff`` and ``make handoff-check`` were run in full on the layouts of run repair-2: 45 files, and 18 mode and corner files read back with no problem.
- Release 1.1 (commit 6c68335) and release 1.0 (commit b47bdc8) were signed off in runs release-1.1 and release-1.0, whose records give their figures. The statement on the shift-mode constraints under Views counts the endpoints of run rebuild, release 1.0's layout.
- The pin map names the run given by ``HANDOFF_RUN``, whose default is repair-2; give ``HANDOFF_RUN=NAME`` to ``make handoff`` to name your own. ``runs/repair-2-pins.png`` is the pin map of run repair-2's hand-off.
