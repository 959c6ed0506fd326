Repair of the result path, second layout
========================================

This run lays both levels out again from the repaired RTL of commit a758f13 (release 1.1's counter clear by mask in the RTL itself, six credits and six merge words for each tile, a queue write port for the sweep's word, and a skid register at the output), with the flow changes that run ``repair`` called for. Both levels gave SIGNOFF PASS in every mode.

How the run was made
--------------------

A fresh clone of commit 0e6cdd7 ran ``make signoff SIGNOFF_RECORD=1`` with an empty ``build/``, on 8 threads for each flow stage, with the locked limits beside the clone. While the tile's timing ECO ran, the clone was advanced to commit 434dd14, which changed only the top's ECO settings, so make's content stamps kept every tile stage; the next ``make`` that the run called read the new settings. The tile was built to GDS, and its sign-off passed. The top's first ECO round, which now routed every net again, stopped in global routing:

.. code-block:: text

   eco: 1947 new or resized cells, 30868 nets routed again
   [ERROR GRT-0232] Routing congestion too high. Check the congestion heatmap in the GUI.

``make signoff`` then stopped, as it now does when a level's flow fails. The clone was advanced to commit d9a72ff and ``make signoff SIGNOFF_RECORD=1`` was run again in the same clone and build. Make took every tile stage and the top's stages up to the first ECO round's extraction by their content stamps, ran the tile's sign-off and checks again (SIGNOFF PASS, the same figures), and built the top's ECO rounds, final stage, GDS and views, then its sign-off, flat timing, the staggered-shift simulation and the hand-off.

The layout and every check were then made again by one call. A fresh clone of commit 0c9ffb4, which differs from commit d9a72ff outside documents and records only in the name that the hand-off gives its pin map, ran ``make signoff SIGNOFF_RECORD=1`` with an empty ``build/``, on 8 threads for each flow stage, from 19:55 to 23:38 UTC on 2026-12-23 (3 h 44 min). It ended with ``signoff: 19 passed, 0 failed``. Every figure that this record gives came out the same in the single call: the tile's final slacks, the top's ECO rounds and final slacks, both sign-offs' figures (``runs/signoff.csv`` was written again and did not change), flat timing, and the 45 hand-off files with 18 constraint files read back with 0 problems. The layout pictures of both levels and the hand-off's pin map, drawn from this call's databases and LEF, are byte for byte those below. The figures in this record hold for both.

Changes since run ``repair``
----------------------------

- Tile clock gate copies are sized for their registers and their span (commit da0dc5a). A register and each 4 um of span count as one load; a copy takes ICGx2 up to 10 loads, ICGx3 up to 20 and ICGx4 above. In run ``repair`` an ICGx3 drove the 15 registers of result queue entry 8 over 29 um, at 64.9 ps of slew at TT. The split now gives 883 ICGx2, 580 ICGx3 and 26 ICGx4.
- The tile's clock tree stage no longer reports skew after its balance (commit 3fdb021). With the gates sized so, ``report_clock_skew`` stopped that session on an assertion inside OpenSTA (``ClkSkews::reportClkSkew``), in two sessions on the same input. A first ``make signoff`` of commit da0dc5a stopped there, wrote the tile's views from its placed database, and started sign-off on them; it was stopped by hand. ``make signoff`` now stops when a level's flow fails (commit 0e6cdd7).
- The top's test pins: each tile chain's ports lie in the gap between tile rows, or the margin below or above the columns, nearest the tile pin that they reach (commit da0dc5a). Run ``repair`` put a row pair's chains in one channel, so a chain net ran up to 150 um along the spine: ``scan_in[48]`` into tile e2 missed setup, and ``scan_out[0]`` the slew limit.
- The top's chains begin and end at the flops nearest their ports, in the gap between rows 1 and 2 beside the root clock (commit da0dc5a). In run ``repair`` three chains began at result merge registers of tile 7, 120 um up the spine, whose gated branch arrived 92 to 144 ps after the mean at sign-off. In the routed top of run ``repair``, the scan flops between 320 and 360 um up the die, beside that gap, arrived 17.7 ps before to 7.1 ps after the mean at SS.
- The top's ECO repairs hold to a margin of 22 ps rather than 12 (commit da0dc5a). Flat timing of run ``repair`` read hold from a tile's result output into the spine 7.2 ps below the top's sign-off on the tile's view, which itself read 4.3 ps below the flow's routed figure.
- The top's first ECO round routes every net again in detail (commit d9a72ff). A trial of commit da0dc5a, on run ``repair``'s tile views, routed only the round's nets and stopped on DRT-1231 at ``u_spine_row3.g_side[0].record[28]$_DFF_P_/SE``, a net that the round had not touched, as the tile's ECO had in run ``repair``. Removing every wire ahead of the incremental global route overflowed it (GRT-0232, above), so the round routes its own nets globally, and removes every other wire just before detailed routing, which routes each net along its kept guides. The second round routes only its own nets and also swaps thresholds on setup misses, on the first round's routed extraction.

Tile
----

.. code-block:: text

   final: setup WNS 17.9 ps, TNS 0.0 ps at SS
   final: hold WNS 28.1 ps at SS, 9.0 ps at FF
   SIGNOFF PASS fpc_tile: 26 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults, record

Sign-off's clocks check gives 56.396 ps of slew at TT at its worst pin (``u_result_queue.g_entry[12].word[52]_reg/CLK``, limit 60 ps), and port registers within 13.2 ps of the mean at SS. The tile's clock report gives an insertion delay of 245.8 to 297.5 ps at SS (mean 274.1 ps) and 146.4 to 178.7 ps at FF (mean 160.4 ps). The tile's IR drop in the fail storm is 0.342% on VDD and 0.387% on VSS (limit 0.4%).

.. image:: repair-2-tile.png
   :width: 200
   :alt: Routed tile of run repair-2

Top
---

.. code-block:: text

   eco: routed setup WNS -50.4 ps, TNS -407.2 ps, hold WNS -27.4 ps, 41 hold endpoints
   eco: repaired setup WNS 3.2 ps, TNS 0.0 ps, hold WNS 22.0 ps, 0 hold endpoints
   eco: 1947 new or resized cells, 3871 nets routed again
   eco: the wires of 25635 more nets removed ahead of detailed routing
   eco: routed setup WNS -22.6 ps, TNS -38.1 ps, hold WNS 3.7 ps, 0 hold endpoints
   eco: repaired setup WNS 6.0 ps, TNS 0.0 ps, hold WNS 3.7 ps, 0 hold endpoints
   eco: 5 new or resized cells, 10 nets routed again
   final: setup WNS 8.7 ps, TNS 0.0 ps at SS
   final: hold WNS 34.3 ps at SS, 3.7 ps at FF
   SIGNOFF PASS fpc_top: 29 passed; not applicable: lock, frozen, antenna, faults, record

Before the first round, the worst setup paths ran from the ingress lane flags at the south end of the spine to the shape counters' clock gate enables (``u_status.g_counter[3].u_gate.u_icg/ENA``, -50.4 ps). Routing every net again after the first round took hold at FF from that round's estimate of +22.0 ps to +3.7 ps, and sign-off read +5.5 ps, at ``u_spine_row3.g_side[0].result[9]`` into ``u_result_merge.g_tile[3].g_entry[0].stored[9]``. Sign-off's worst setup is +6.2 ps, from ``s_fail_tdata[380]`` to the ``s_fail_tready`` register.

The clocks check gives port registers within 35.8 ps of the mean at SS, 30.3 ps at TT and 30.4 ps at FF (limit 55.5 ps), and 32.3 ps of clock-pin slew at TT. The worst slew of any pin is 0.2979 ns at SS (limit 0.32 ns). The top's IR drop in the fail storm is 1.007% on VDD and 0.958% on VSS (limit 2%), at 131.5 mW for the block.

.. image:: repair-2-top.png
   :width: 200
   :alt: Routed top of run repair-2

Flat timing and the project's checks
------------------------------------

Flat timing of both levels, from sign-off's netlists and parasitics, met every mode:

.. code-block:: text

   mode,corner,setup_wns_ps,setup_violations,hold_wns_ps,hold_violations,status
   func,SS,6.2,0,25.3,0,done
   func,FF,,,2.6,0,done
   capture,SS,404.5,0,25.3,0,done
   capture,FF,,,2.6,0,done
   shift,SS,404.5,0,29.8,0,done
   shift,FF,,,5.5,0,done

The worst hold at FF is the path from tile w3's result register ``res_data[55]`` into the spine's result register of row 3, as in run ``repair``, now at +2.6 ps. The staggered-shift simulation passed on all 70 chains (``70 passed, 0 failed``). The floorplan and scan checks passed on both levels (the top's with chains of 903 to 915 flops, 1.33% apart), as did the clock reports and the four-state simulation.

``make handoff`` wrote 45 files, and ``make handoff-check`` read the 18 mode and corner files back with 0 problems. The single ``make signoff`` call ended with ``signoff: 19 passed, 0 failed``.

.. list-table::
   :header-rows: 1

   * - Figure
     - run ``repair``
     - this run
   * - tile setup at SS, hold at FF (sign-off)
     - +17.8 ps, +9.4 ps
     - +17.9 ps, +9.3 ps
   * - tile clock-pin slew at TT
     - 64.9 ps (8 pins over 60 ps)
     - 56.4 ps
   * - tile cell area, core use, power in the fail storm
     - 7,867.6 um2, 56.6%, 15.00 mW
     - 7,902.1 um2, 56.9%, 15.43 mW
   * - top setup at SS, hold at FF (sign-off)
     - -31.2 ps; hold +7.2 ps in the flow
     - +6.2 ps, +5.5 ps
   * - top port skew at SS
     - 144.5 ps (3 of 610 over 55.5 ps)
     - 35.8 ps
   * - top placed cells, cell area
     -
     - 27,620, 4,224.0 um2

Recorded figures
----------------

Each level's sign-off wrote its figures to ``runs/signoff.csv`` (the record option). Against release 1.1's rows, the top's endpoints under an exception rise from 6,956 to 11,142 of 54,457 timed endpoints. The exceptions are unchanged; the endpoints that they cover grew with the result merge's six words for each tile.

Not covered
-----------

- The run used 8 threads for each flow stage. Another thread count can place and route differently.
