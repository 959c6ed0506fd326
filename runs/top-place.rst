Top placement
=============

The top was synthesized with the tile as a black box, floorplanned with the eight tiles as macros and placed at 1.111 ns, with timing views written from the placed tile (90.07 by 144.18 um core, ideal clocks). The west tiles are placed R0 and the east tiles MY, index 0 at the south, with 8.08 um channels and a 24.07 um spine. The die is 204.23 by 619.92 um.

.. code-block:: text

   report: setup WNS -0.6 ps, TNS -0.6 ps at SS
   report: hold WNS -1.8 ps at SS, -7.8 ps at FF
   report: 12885 cells, 1991.7 um2 with taps, SLVT 3.0%
   report: spine 1851.2 um2 of cells in 12465.6 um2 of rows, utilization 14.9%
   report: setup WNS -2.2 ps after global routing

The spine width follows from the nets that cross it. Any horizontal cut meets the records for the rows above (132 nets a row) and the results from the rows below (about 128 a row), about 530 nets. M3, M5 and M7 give 64.2 vertical tracks per um, half of them for signals, so the nets need 16.5 um. The register bands need about 7 um more, which gives 24 um.

The worst path runs from ``m_result_tready`` (445 ps input delay) through the 32-bit increment of a status counter, at -0.6 ps, within the target of -55 ps. The next is the shift enable from the test clock controller to the farthest tile's ``scan_en`` at +4.9 ps.

Global routing of the placed top finished with 71 overflows (M3 52, M5 4, M7 15), all in the spine just below the counters and at the merge. They must be cleared before detailed routing. The top's own scan chains are not inserted yet, hold is not repaired, and IR was not analysed. The floorplan check passed 10 of 10 items, and failed 5 of 10 on a database with one tile turned, one tile moved and one result pin moved to the south edge.
