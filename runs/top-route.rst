Top routing and sign-off
========================

The top of `top-cts` ended global routing with 4,791 overflows (M3 3,369, M5 1,034, M7 231). The congestion report placed them all in the spine, at the south ends of the merge region (y 585 to 600 um) and of the shape-counter region (y 490 to 505 um), where the 504 result nets from the rows end in dense register banks. The rest of the spine, with the same through-nets, had none. Every run below used 8 threads, SS and FF for repair, and tile views written one corner per session from the routed tile.

First routed top
----------------

The spine was widened from 24 to 36 um (commit 6e5c924), which makes the die 223.992 x 644.760 um. Nothing else changed: this run still had the old shape counters and tile views from the tile before its ECO.

.. code-block:: text

   [INFO GRT-0096] Final congestion report:
   M3              1292301        536113           41.49%             0 /  0 /  0
   M5               915880        209541           22.88%             0 /  0 /  0
   Total          5534513        887356           16.03%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.

The global route had no overflow, and detailed routing ended clean in 36 minutes. Its timing was poor, for two reasons found in its reports. Setup missed by 96 ps at global route, nearly all of it at the status counters, whose 32-bit adders waited for ``m_result_tready``, 445 ps into the cycle. Hold repair after the tree stalled at -46.9 ps on scan inputs behind clock gates, with over 4,000 BUFx2 hold buffers.

.. code-block:: text

   u_status.g_counter[2].value[30]$_SDFF_PP0_/D  1700.9  1811.2  -110.3 (VIOLATED)
   u_spine_row1.g_side[1].record[5]$_DFF_P_/SI   -46.9 slack (VIOLATED)

A sign-off run on this top, with the routed tile's views, then showed four faults in the layout beyond timing:

- The one tie cell of the top's netlist drove the test enables of all ten tap gates across 500 um of the spine, at a slew of up to 1.7 ns.
- About 50 long spine nets read 0.33 to 0.49 ns of slew against 0.32 ns.
- LVS found 8 shorts, ``res_data[314]`` to ``res_data[316]`` and the like. Inside the tile one tie cell drives the constant outputs ``res_data[60:58]``, and the top gave each of them a net of its own.
- The reset synchronizer's crossing needed its scan mux listed, and an entry of its own in capture and shift.

Fixes
-----

.. list-table::
   :header-rows: 1

   * - Fault
     - Fix
     - Commit
   * - status counters wait for ``m_result_tready``
     - each counter's adder takes the step that the word carries, and the ready reaches only its clock gate's enable
     - fe7d911
   * - hold repair stalls with BUFx2
     - the HB delay cells are free for the top's repair, and BUFx2 is named as the port buffer, since buffer_ports otherwise picked the HB3xp67 delay cell
     - 22a6511, 016ec49
   * - one tie net across the spine
     - a tie cell for each constant load, placed beside it
     - 016ec49
   * - slew on long spine nets
     - repair with a slew margin of 30% before and after the tree
     - 016ec49
   * - shorted tile outputs
     - the floorplan stage drops the top's nets of tile outputs that nothing reads
     - 016ec49
   * - reset crossing
     - ``gated_by`` the shift enable in func, and a test-mode entry
     - eb46391

Final routed top
----------------

The top was then built again from synthesis on the flow of commit 016ec49, with the tile views of `tile-eco`.

.. code-block:: text

   [INFO RSZ-0042] Inserted 13 tie TIELOx1_ASAP7_75t_L instances.
   [INFO RSZ-0032] Inserted 3500 hold buffers.
   Total          5533901        868012           15.69%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 0.
   final: setup WNS 0.7 ps, TNS 0.0 ps at SS
   final: hold WNS 24.1 ps at SS, -16.0 ps at FF

.. list-table::
   :header-rows: 1

   * - Stage
     - First routed top
     - Final routed top
   * - after the tree: setup, hold (ps)
     - -94.3, -46.9 (repair stalled)
     - +7.1, +10.0
   * - hold buffers after the tree
     - over 4,300
     - 3,500
   * - global route: overflow, setup, hold (ps)
     - 0, -96.0, +9.2
     - 0, +3.9, +10.1
   * - detailed route
     - 0 violations, 36 minutes
     - 0 violations, 43 minutes
   * - flow's final report: setup, hold at FF (ps)
     - -87.4, -22.4 (with the later tile views)
     - +0.7, -16.0

Sign-off
--------

A full sign-off run with ``--record`` on the final top took 73 minutes on 8 cores. It wrote the top's figures to runs/signoff.csv.

.. code-block:: text

   figures: ... cell_area_um2=2639.8 wire_length_um=4.9745e+05 power_mw=99.451 period_ns=1.111 setup_slack_ns=0.000656 hold_slack_ns=-0.011234
   SIGNOFF FAIL fpc_top (not signed off): 7 passed; failed: gatesim, equiv, rtl, structure, placement, macros, grid,
   routing, power, ir, drc, corners, parasitics, sdc, constrained, exceptions, rebuilt, record; open: crossings, lvs,
   slack, clocks, electrical, levels

Every failed check but one failed only on a pending row written before the top was routed, under which nothing failed any more; those rows have been removed. The remaining one, rebuilt, compared the committed bump points with a build file left from the 24 um die, and passed once ``make top-sources`` wrote it again. The open checks stand in signoff/pending:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - setup met in every mode at SS (+0.7 ps in func). Hold misses by 11.2 ps at FF on one endpoint in func and capture, ``u_result_merge.res_credit[7]`` into ``u_tile_e3/res_credit``, and is met in shift
   * - electrical
     - 6 pins over 0.32 ns of slew at SS, worst ``place5147/A`` at 0.3585 ns, against 63 pins and up to 1.68 ns on the first routed top
   * - clocks
     - 42 of 655 port registers more than 55.5 ps from the mean arrival at SS (worst 85.8 ps), and 91 clock pins over 60 ps of slew at TT (worst 162.9 ps)
   * - crossings
     - a scan chain runs from the reset synchronizer's first stage to ``u_spine_row0.g_side[0].record[47]``
   * - lvs
     - 8 shorts, ``res_data[58]`` to ``res_data[60]`` of each tile, which one tie cell drives inside the tile. Dropping the top's nets on them did not clear the shorts, since lvs compares each tile pin, connected or not
   * - levels
     - the tile's report.json was written before its two stale pending rows went, and says FAIL
   * - drc
     - passed on 299 of the die's 1,495 windows, with 209,522 markers in the 17 rules that stock blocks break too
   * - ir, fail storm
     - VDD 0.88%, VSS 0.78% at 99.5 mW, each tile drawing its own run's 11.5 mW, against 2.0%
   * - ir, scan shift
     - VDD 0.36%, VSS 0.36% at 50.9 mW with each tile at its own shift run's 6.033 mW (``fpc_top_shift``, ``--only power,ir``). Given the tile's shift report alone, the tiles drew no current and the drop read 0.11%, so the tile's power is now stated in that configuration

The staggered-shift simulation passed all 70 chains on sign-off's netlists of the top and the tile, and the floorplan check passed all 13 of its checks on the routed top. Flat timing is in `own-checks`.
