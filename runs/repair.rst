Repair of the result path
=========================

This run lays both levels out again from the RTL of commit a758f13: release 1.1's counter clear by mask in the RTL itself, and the repaired result path (six credits and six merge words for each tile, a queue write port for the sweep's word, and a skid register at the output with the status unit's count of reads not yet shown). A fresh clone of that commit ran ``make signoff SIGNOFF_RECORD=1`` once, on 8 threads for each flow stage, with the locked limits beside the clone. ``build/`` was a link to the folder of an earlier ``make signoff`` of commit c964cca, which had built the tile with the same sources and had been stopped in the top's build, so make took every tile stage again by its content stamps and built the top from synthesis.

The tile did not pass its sign-off. Its clocks check failed on 8 of its 8,990 clock pins, whose slew at TT is up to 64.9 ps against 60 ps, at the registers of result queue entry 8 (``u_result_queue.g_entry[8].word[52]_reg/CLK``). Every other check of the tile passed:

.. code-block:: text

   FAIL  clocks       12 of 15 items passed, 665 s
           fail slew/func/TT: 64.895 ps (at most 60), u_result_queue.g_entry[8].word[52]_reg/CLK; 8 of 8990 pins over
   SIGNOFF FAIL fpc_tile (not signed off): 26 passed; failed: clocks; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

The tile of the first attempt at growth 1.18, whose ECO routed only the changed nets, passed its clocks check. A trial that keeps the clock wires in the ECO's routing (below) still misses on 6 pins of the same entry, so the cause lies in the clock tree of that entry's registers at this floorplan rather than in the ECO's routing.

The top was built to GDS and its sign-off ran in the same run. Its flow's final report gave setup -51.8 ps at SS on one endpoint and hold +7.2 ps at FF. Sign-off gave these misses, and every other item of the checks listed passed:

.. code-block:: text

   fail setup/func/SS: -0.031225 ns (at least 0), scan_in[48] to u_tile_e2/scan_in[0]; 1 of 13776 endpoints miss, by 0.03122 ns in all
   fail slew/func/SS: 1 pins over; worst output8729/A 0.3545 ns (at most 0.32)
   fail port_skew/func/SS/clk_core: 0.14448 ns (at most 0.05555), u_result_merge.g_tile[7].g_entry[4].stored[49]$_DFF_P_/CLK at 0.8704, mean 0.726; 3 of 610 port registers over

The setup miss is the path from the west edge into tile e2's first scan flop that run ``top-closure`` met with the slew limit at tile pins. Its budget of 500 ps counts from the mean clock arrival at the top's registers, which the six merge words for each tile moved later (797 ps at SS in the flow's report, against 388 ps at the tile's clock pin). The port skew misses sit at merge buffer registers of tile e3. The run then ended with ``signoff: 16 passed, 3 failed`` (signoff-tile, signoff-top, flat-timing). The staggered-shift simulation, the floorplan and clock checks of both levels, the four-state simulation, ``make handoff`` and ``make handoff-check`` passed. Flat timing failed in func and capture:

.. code-block:: text

   mode,corner,setup_wns_ps,setup_violations,hold_wns_ps,hold_violations,status
   func,SS,-51.1,1,22.7,0,failed
   func,FF,,,-4.2,10,failed
   capture,FF,,,-4.2,10,failed
   shift,FF,,,9.4,0,done

The setup miss is the top's ``scan_in[48]`` path. The ten hold misses at FF, up to 4.2 ps, were not read further.

.. list-table::
   :header-rows: 1

   * - Figure
     - release 1.1 (run ``release-1.1``)
     - this run
   * - tile setup at SS, hold at FF (sign-off)
     - +14.2 ps, +9.6 ps
     - +17.8 ps, +9.4 ps (hold +16.4 ps at TT, +23.4 ps at SS)
   * - tile die, core use after routing
     - 93.960 x 149.850 um, 56.6%
     - 94.392 x 150.660 um (14,221 um2), 56.6%
   * - tile cells synthesized, placed (taps and fill aside), cell area
     - 43,608, 48,451, 7,783.1 um2
     - 45,589, 49,036, 7,867.6 um2
   * - tile power and IR drop, fail storm
     - 15.09 mW, 0.31%
     - 15.00 mW, 0.34%
   * - tile power and IR drop, scan shift
     - 5.30 mW, 0.05%
     - 5.36 mW, 0.04%
   * - tile mutants, coverage
     - 30 of 30 and 20 of 20, 100%
     - 30 of 30 and 20 of 20, 100% of lines and branches
   * - top setup at SS, hold at FF
     - +21.9 ps, +8.5 ps (sign-off)
     - -31.2 ps (sign-off, one endpoint), hold +7.2 ps (flow)
   * - top die
     - 223.992 x 642.330 um (143,877 um2)
     - 224.856 x 645.840 um (145,221 um2)
   * - top cells synthesized
     - 8,896
     - 14,044 (the six merge words for each tile hold 2,928 flops)

Layouts before this run
-----------------------

The layouts were built in steps before the run, each from committed sources, and the causes found there changed the flow and the RTL:

- The first tile, at the growth factor of 1.18 that release 1.0 was sized with, used 55.4% of its core after routing, outside the 56% to 57% that the floorplan check holds. The repaired RTL grows by about 1.147 from the scan netlist to the routed tile, so the core is sized at 1.155 (commit 1c51932). This run's tile uses 56.6%.
- The top's floorplan script left the merge's six words for each tile in the merge's region, because it compared instance names without the database's escaped brackets. The region held 3,131 instances at 64%, and global placement diverged there and went back to a snapshot at overflow 0.195. The same commit compares the names without the escapes, and the region holds 155 instances.
- Global placement's timing repair buffered ``rst_n``, and the top's scan stitching then found no synchronizer first stage and stopped. The first stages are now found through buffers (commit 1c51932).
- The first routed top missed setup by 68.4 ps at SS (TNS -622 ps), on paths from ``m_result_tready`` through the merge's grant, read pointers, counts and priority mask, which carried four HB4xp67 hold cells for their short branches:

  .. code-block:: text

     Startpoint: m_result_tready (input port clocked by clk_core)
     Endpoint: u_result_merge.g_tile[2].read_pointer[1]$_SDFFE_PN0P_
                           445.0 1148.2 v input external delay
          1    0.6   26.3   76.3 1226.0 v hold16445/Y (HB4xp67_ASAP7_75t_L)
          1    0.8   33.7  103.5 1470.6 ^ hold16450/Y (HB4xp67_ASAP7_75t_L)
          3    3.4   74.8  110.7 1703.4 ^ hold11786/Y (HB4xp67_ASAP7_75t_L)
          1    0.7   27.9   78.9 1850.9 v hold11787/Y (HB4xp67_ASAP7_75t_L)
                                 -68.4   slack (VIOLATED)

  ``m_result_tready`` now reaches only the output register and a skid register beside it (commits 776b93e and 8fee6fc, design review FS-24).
- The tile's timing ECO stopped in incremental detailed routing with DRT-1231 on pins of nets that it had not touched, at growth 1.155 (``u_column_table.entry_bank[0]_reg/D``) and in a trial at 1.16 (``u_column_table.entry_count[95]_reg/SE``). Removing the wire of the first pin's net moved the error to another pin, a cell padding round the new cells did not help, and the ECO's database routed from scratch ended with no violation. The tile's ECO now routes every net again (commit 7565a9d).
- The first top with the skid register (commit 8fee6fc) counted a status read whose last word waited in the skid register with a flag from the merge at the north end of the spine straight into the ready register at the south end. Placement pulled the ready logic north, and ``s_fail_tready`` missed setup by 293.5 ps after the clock tree. That run was stopped, and the status unit now keeps the count in its own register (commit a758f13).

Trial: the tile's ECO keeping the clock wires
---------------------------------------------

In a copy of this run's tile build, the ECO stage was run again with only the signal nets' wires removed before routing (``SIGNAL`` rather than ``SIGNAL`` and ``CLOCK`` in ``flow/eco_route.tcl``, not committed). Detailed routing ended with no violation and no DRT-1231, and the flow's final report gave setup +18.0 ps at SS and hold +8.3 ps at FF. Its clocks check failed on the same registers: ``slew/func/TT: 63.242 ps (at most 60), u_result_queue.g_entry[8].word[52]_reg/CLK; 6 of 8990 pins over``.

Not covered
-----------

- Neither level is signed off. The tile misses its clocks check, the top its setup, slew and port skew items, and flat timing 1 setup and 10 hold endpoints, as above.
- The record option wrote the tile's figures to the clone's ``runs/signoff.csv``. They are not committed, since the tile is to be laid out again.
- The top cell count above is the flow's synthesis report of this run. Sign-off's report of the top had not been written when this record was.
- The run used 8 threads for each flow stage. Another thread count can place and route differently.
