Tile placement at 16 entries
============================

The tile was taken through synthesis, scan swap, floorplan, grid, global placement, chain stitching, repair and detailed placement at 1.111 ns, with scan flops, clock gates, 5% derates and 30 ps uncertainty in, and ideal clocks. Two runs decided the RTL of the evaluate stage.

The first run, on the RTL with a five-stage record path, met timing on placement parasitics but read -130 ps after a global-route estimate.

.. code-block:: text

   Startpoint: u_histogram.e_moved_reg
   Endpoint:   u_row_table.entry_reported[153]_reg
   25 cells, about 17 of them logic
   failing endpoints: bin_reported 212, column entry_reported 41, row 25, single-bit 22

The cause was that the fire decision of the classify stage, the sweep's commit (which waits for the record word) and the write-back of the reported bits into every entry and partner sat in one cycle. The condition test moved into its own evaluate stage between U and C, which makes a crossing leave in 11 cycles instead of 10, within the limit of 12, and ``rec_hold`` rises one entry earlier. The second run is on that RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - Five stages
     - Six stages
   * - cells after placement
     - 45,595
     - 44,343
   * - cell area (um2)
     - 7,019
     - 7,044
   * - utilization
     - 55.0%
     - 53.8%
   * - SLVT share
     - 4.3%
     - 4.5%
   * - setup WNS at SS, placement (ps)
     - -3.5
     - +0.9
   * - setup WNS at SS, global-route estimate (ps)
     - -130.7
     - -37.3
   * - hold WNS at FF, ideal clocks (ps)
     - -2.6
     - -2.6
   * - global-route overflow
     - 0
     - 0

The core is 90.07 by 144.18 um (534 rows), from the scan netlist's 6,535 um2 times 1.13 and divided by 0.57. The worst remaining path at placement runs from the histogram's sweep select through the bin reduction into a column entry's reported bit (22 cells). Hold at FF is left for repair after the clock tree, and its only misses are on input ports with ideal clocks. The floorplan and scan check passed on the placed tile (8 chains within 2%, pins, bus bank, layers). Clock tree, routing and sign-off were not run.

.. image:: tile-place.png
   :width: 300

The picture shows the placed tile of the six-stage run, spine side to the east. Blue cells are scan flops, grey logic, green buffers, yellow clock gates, and orange the bus register bank at mid-height in the bus strip on the west.
