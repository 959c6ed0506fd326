Release 1.0
===========

Release 1.0 is commit b47bdc8. A fresh clone of that commit, with ``build/`` a link to an empty folder, ran ``make signoff`` once, on 8 threads for each flow stage. It built both levels from the RTL to GDS, ECOs included, signed each off in every mode with its shift workload, and ran the project's own checks and the hand-off. Every step passed:

.. code-block:: text

   SIGNOFF PASS fpc_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpc_top: 31 passed; not applicable: frozen, antenna, faults
   flat timing: PASS, summary in build/flat/summary.csv
   70 passed, 0 failed
   FOURSTATE PASS
   handoff_sdc_check: 18 mode and corner files compared, 0 problems
   signoff: 17 passed, 0 failed

The clone was made in a cache folder, and the locked limits that sign-off's lock check compares with were put beside it only after the tile's sign-off had started. That sign-off therefore found nothing to compare, and its lock check is not applicable above. The top's sign-off in the same run, and both release runs below, compared the locked limits and passed.

``signoff run --release`` was run on both levels of the same build, each with its own ``--out``, once the level's layout was final: the tile's from the end of the top's build, and the top's beside the top's sign-off and flat timing. Both passed:

.. code-block:: text

   SIGNOFF PASS fpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpc_top: 31 passed; not applicable: frozen, antenna, faults

Steps and times
---------------

The run started at 20:56 and ended at 00:05 UTC, 11,364 s in all. Steps in the background are timed to the point at which the run waited for them.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Beside it
   * - tile synthesis to GDS (``make tile-gds``)
     - 3,506 s
     -
   * - tile views at SS, TT and FF
     - 112 s
     -
   * - top synthesis to GDS and views (``make top-gds top-sources top-views``)
     - 2,365 s
     - the tile's sign-off (1,162 s), its shift run, floorplan check and clock report
   * - top sign-off
     - 2,673 s
     - the top's shift run, floorplan check and clock report, the tile's release run (21 minutes) and the top's (37 minutes, 26 of them here)
   * - flat timing, six sessions
     - 1,454 s
     - the staggered-shift simulation and the four-state simulation
   * - hand-off views (``make handoff``)
     - 815 s
     -
   * - read-back of the stand-alone constraints (``make handoff-check``)
     - 398 s
     -

During the top's sign-off, the two release runs shared the machine with it, with a load of up to 29 on 15 cores, so that step is longer than it would be alone.

Against run rebuild
-------------------

Run ``rebuild`` built the same flow in steps (its record says which). This run gave the same layouts and the same figures:

- The tile's and the top's final DEF are identical to run ``rebuild``'s, and so are every LEF, Liberty view, netlist, scan definition and stand-alone SDC of the hand-off. The SPEF files differ only in their date line, and the GDS files in the time stamps that they carry.
- Each ECO stage printed the same lines (tile: 536 cells on SLVT, hold WNS 10.0 ps after repair, 205 new or resized cells; top: 318 new or resized cells, and nothing changed in the second round).
- Every figure of the four sign-off reports (101 of the tile, 107 of the top, 13 of each shift run) equals run ``rebuild``'s, except the time that the RTL simulation took.
- Flat timing, the IR summary, the clock reports and the floorplan checks gave the same figures to the last digit. Only the sessions' times differ.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rebuild``
     - ``release-1.0``
   * - tile setup at SS, hold at FF (sign-off)
     - +14.2 ps, +9.6 ps
     - +14.2 ps, +9.6 ps
   * - top setup at SS, hold at FF (sign-off)
     - +21.9 ps, +8.5 ps
     - +21.9 ps, +8.5 ps
   * - flat timing, func at SS and FF
     - setup +16.2 ps, hold +23.0 and +8.5 ps
     - setup +16.2 ps, hold +23.0 and +8.5 ps
   * - top port registers from the mean at SS / TT / FF (limit 55.5 ps)
     - 54.9 / 43.3 / 36.7 ps
     - 54.9 / 43.3 / 36.7 ps
   * - power in the fail storm, tile and top
     - 15.09 mW, 128.04 mW
     - 15.09 mW, 128.04 mW
   * - IR drop, 1.25 times tile and top, fail storm (limit 3%)
     - VDD 1.57%, VSS 1.60%
     - VDD 1.57%, VSS 1.60%
   * - scan shift power, tile and top
     - 5.30 mW, 45.00 mW
     - 5.30 mW, 45.00 mW
   * - hand-off files in the manifest
     - 45
     - 45

The pictures of run ``rebuild`` (``runs/rebuild-top.png``, ``runs/rebuild-tile.png`` and the drop maps) therefore show the release's layouts too. The release's drop maps came out byte-identical to them. The pin map of the hand-off carries the run name given by ``HANDOFF_RUN``, whose default is ``rebuild``. It was drawn again with ``HANDOFF_RUN=release-1.0`` after the run, from the same LEF and with the same pin table, and is ``runs/release-1.0-pins.png``.

Not covered
-----------

- The tile's sign-off inside the run did not compare the locked limits (above). The tile's release run did.
- The hold buffers of the tile (1,674) and the top's port skew margin (0.6 ps at SS) are as in run ``rebuild``. Both pass, and both stand among the README's open items.
- The run used 8 threads for each flow stage. Another thread count can place and route differently.
