Project checks on the final layouts
===================================

The project's own scripts were run on the tile after its ECO (`tile-eco`) and on the routed top (`top-route`), with sign-off's exported netlists and parasitics where a script reads them.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Result
   * - staggered-shift simulation, ``make scan-sim-tile``
     - tile netlist after the ECO
     - 8 of 8 chains of 1,116 to 1,117 flops flushed from all-zero, all-one and random starts, 226 s
   * - staggered-shift simulation, ``make scan-sim-top``
     - routed top netlist, with the tile netlist in all eight places
     - 70 of 70 chains of 569 to 1,117 flops, each ``scan_out`` moving only at its row's edge, 407 s
   * - floorplan and scan check, tile
     - tile after the ECO
     - 7 ok, including SLVT 8.0% and 8 chains of 1,116 to 1,117 flops; utilization failed (58.7% against 57%); routed layers left to sign-off
   * - floorplan and scan check, top
     - routed top
     - 13 ok, including the 36.024 um spine, 8.106 um channels, the MY east column, five taps within 1.485 um of their places, SLVT 2.6% of 17,891 cells and six chains of 569 to 570 flops; routed layers left to sign-off
   * - four-state simulation, ``scripts/fourstate.sh``
     - RTL in Icarus
     - passed in CI, 1,304 checks
   * - flat timing, ``make flat-timing``
     - sign-off's netlists and SPEF of both levels
     - failed, 4 of 6 sessions: see below

The scan simulation is zero-delay and two-state, run from three starts, so hold across the phases is left to static timing. Capture and the three entry pulses are not simulated.

Flat timing and false paths
---------------------------

In func the top's constraints cut every path from the test clock controller's shift enable, because the controller is held in reset while ``test_mode`` is low. That leaves the 77,372 scan enables of the top and the tiles with no timing check, which sign-off's constrained check accepts at the top. The flat script now takes, for each mode, the cells that such a false path starts from (``u_test_clock_ctrl.shift_enable*`` in func, none in capture and shift), counts the unconstrained endpoints in their fan-out apart, and fails on any other.

.. list-table::
   :header-rows: 1

   * - Run, func at FF on the first routed top
     - Cut off
     - Left
     - Verdict
   * - false paths from ``u_test_clock_ctrl.shift_enable*``
     - 77,372
     - 0
     - not failed on this count
   * - false paths from ``u_reset_ctrl.u_sync*``, a wrong source
     - 0
     - 77,372
     - FAIL, 77,372 unconstrained endpoints

Flat timing
-----------

Flat timing read sign-off's netlists and SPEF of the final top and the tile after its ECO (``make flat-timing``, 2 sessions at a time, 17 to 26 minutes each).

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Cut off by false paths
     - Verdict
   * - func
     - SS
     - -12.5 (1 endpoint)
     - +2.3
     - 77,372
     - failed
   * - func
     - FF
     -
     - -23.6 (4 endpoints)
     - 77,372
     - failed
   * - capture
     - SS
     - +445.4
     - +2.3
     - 0
     - passed
   * - capture
     - FF
     -
     - -23.6 (4 endpoints)
     - 0
     - failed
   * - shift
     - SS
     - +445.4
     - +22.1
     - 0
     - passed
   * - shift
     - FF
     -
     - -5.1 (2 endpoints)
     - 0
     - failed

The setup miss in func runs from ``scan_in[48]`` into a scan input of tile e2, which sign-off of either level times against its own budget only. The hold misses at FF are all from the top into a tile: ``res_credit[7]`` into tile e3 (-23.6 ps, -11.2 ps at sign-off with the tile's view), ``res_credit[3]`` into tile w3 (-10.4 ps), and the row reset into tiles w0 and e0 (-5.1 and -4.6 ps). The tile's view thus reads hold 12 ps better than the flat netlist on the worst of them.

In func at SS, the top's 3,431 registers arrive at a mean of 597.1 ps (277.5 to 634.1 ps, the lowest being the test clock controller on the root clock) and the tiles' 71,464 registers at 628.6 ps (571.9 to 684.6 ps), so the tiles' registers lie 31.5 ps later on average. Across the boundaries the skew between launch and capture registers runs from -14.7 to +158.9 ps from the top into the tiles and from -124.6 to +30.6 ps back.
