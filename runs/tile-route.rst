Tile routing and sign-off
=========================

The tile was taken from its clock tree (`tile-cts`) through global routing, repair, detailed routing, fill, extraction and stream-out, on the flow of commit 0cb0bef with 8 threads. Sign-off then ran every check in every mode on it.

.. code-block:: text

   global route   no overflow on M2 to M6 (M3 at 67.9% of capacity)
   after repair   setup WNS +2.8 ps, hold WNS +9.6 ps (global-route parasitics, SS and FF)
   hold buffers   7,001 after the tree, 224 after global routing
   detailed route DRT-0199 Number of violations = 0 (iteration 4 of 64), 54 minutes
   cells          52,874 after the tree, 53,362 routed, SLVT 4.3%
   outline        core 93.096 x 149.310 um, die 93.960 x 150.390 um, utilization 58.7%

The first sign-off run read the routed database written after extraction. Its routing check found 11,817 minimum-area misses on M2 and 9,757 corner-spacing misses where the router had found none, and noted that extraction drops the router's patches. The stream-out had also joined away 15 short M2 paths (gds/wires in lvs and drc). The final stage now writes the database, netlist and DEF ahead of extraction (commit 4a0d805), and the same routes were written out again. A second run of the layout checks on that database passed placement, structure, grid, routing, lvs and drc.

.. list-table::
   :header-rows: 1

   * - Check
     - First run (database after extraction)
     - Second run (database before extraction)
   * - routing
     - 5 of 19, 21,000 rule misses on M2 to M6
     - 6 of 6
   * - lvs
     - 6 of 7, 15 wires missing from the GDS
     - 7 of 7
   * - structure
     - 5 of 6, tile field of ``res_data`` constant
     - 7 of 7, with the constant field listed under ``[[allow]]``
   * - drc
     - 2 of 7 on 36 of 160 windows (M2.S.6 302, M3.S.6 1,292, V1.M2.EN.2 10,250, V1.S.3 13)
     - 3 of 3

The first run ended as follows, and the second run cleared structure, routing, drc and lvs.

.. code-block:: text

   SIGNOFF FAIL fpc_tile (not signed off): 19 passed; failed: mutants, structure, routing, drc, lvs, slack,
   electrical, record
   figures: core_area_um2=13900 cell_area_um2=8104.1 power_mw=11.515 setup_slack_ns=-0.034266 hold_slack_ns=0.003361

The mutants check caught 13 of 30 and 11 of 20, because the tile's design description listed only the workload run. It now lists the same twelve runs as the top's, and a run of design, bench and mutants on that description caught 28 of 30 and 19 of 20 (commit 12247d7). The record check failed because runs/signoff.csv has no row for the tile yet.

Timing, power and IR come from the first run. The routes are the same in both, but the first run's parasitics lack the patches.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - slack
     - 44 of 45. Setup in func at SS: -34.3 ps, 441 of 18,171 endpoints, TNS -4.2 ns, worst ``u_column_table.e_same_bank[11]_reg`` to ``u_single_list.entry_reported[240]_reg``. Capture and shift meet setup, and every mode meets hold at SS and FF.
   * - electrical
     - 13 of 19. One pin, ``_61635_/Y``, carries 23.25 fF at TT and 24.24 fF at FF against its limit of 23.04 fF, in every mode.
   * - power, fail storm
     - 11.5 mW, from tile 0 in the top's workload run between ``storm_start_ns`` and ``storm_end_ns``
   * - ir, fail storm
     - VDD 0.35% (2.44 mV), VSS 0.30% (2.08 mV), against the tile's 0.4%
   * - power and ir, scan shift
     - 6.00 mW over a 5,000 ns window of random load data, drop 0.067% (0.47 mV), from the shift variant of the configuration
   * - bench, equiv, crossings, coverage, gatesim, corners, parasitics, size, design, grid, placement, lock
     - passed

The flow's own report after extraction read setup +162.3 ps and hold -29.7 ps, which sign-off does not confirm. The flow extracts once with one rules file for both corners, while sign-off extracts each corner on its own, so only sign-off's figures are quoted.

The setup misses follow from the clock tree (`tile-cts`): registers behind the 305 clock gates arrive up to 205 ps after the free ones. The staggered-shift simulation passed on the routed tile's netlist (8 chains from three starts), and the floorplan check failed only on utilization (58.7% against 57%).
