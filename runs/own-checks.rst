Project checks on the final layouts
===================================

The project's own scripts were run on the routed tile (`tile-route`) and on the top after its clock tree (`top-cts`), since the top has no routed database yet.

.. list-table::
   :header-rows: 1

   * - Script
     - Input
     - Result
   * - staggered-shift simulation, ``make scan-sim-tile``
     - routed tile netlist
     - 8 of 8 chains of 1,116 to 1,117 flops flushed from all-zero, all-one and random starts, 448 s
   * - staggered-shift simulation, ``make scan-sim-top``
     - top after its clock tree, with the routed tile netlist in all eight places
     - 70 of 70 chains, each ``scan_out`` moving only at its row's edge, 773 s
   * - floorplan and scan check, tile
     - routed tile
     - 7 ok, utilization failed (58.7% against 57%), routed layers left to sign-off
   * - floorplan and scan check, top
     - top after its clock tree
     - 13 ok, including 8.106 um channels, the MY east column, five taps within 0.945 um of their places, SLVT 3.6% and six chains of 569 to 570 flops
   * - four-state simulation, ``scripts/fourstate.sh``
     - RTL in Icarus
     - passed in CI, 1,304 checks
   * - flat timing, ``make flat-timing``
     - sign-off's netlists and parasitics of both levels
     - not run: the top has none yet. The script fails on the missing top files, as it must

The scan simulation is zero-delay and two-state, run from three starts, so hold across the phases is left to static timing. Capture and the three entry pulses are not simulated.
