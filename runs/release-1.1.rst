Release 1.1
===========

Release 1.1 is commit 6c68335; later commits add records only. A fresh clone of that commit, with ``build/`` a link to an empty folder on a machine whose cache had been emptied, ran ``make signoff`` once, on 8 threads for each flow stage, with the locked limits beside the clone from its start. It built release 1.0's tile and top from the RTL to GDS, applied release 1.1's ECO to the routed top, signed off the tile, the ECO's top and release 1.0's top in every mode with the shift workloads, and ran the project's own checks on the ECO's layout and the hand-off of release 1.1. Every step passed:

.. code-block:: text

   SIGNOFF PASS fpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpc_top_eco: 32 passed; not applicable: antenna, faults
   SIGNOFF PASS fpc_top: 31 passed; not applicable: frozen, antenna, faults
   check_top_floorplan: 14 ok, 0 failed, 1 not judged here
   FOURSTATE PASS
   flat timing: PASS, summary in build/flat/summary.csv
   70 passed, 0 failed
   handoff_sdc_check: 18 mode and corner files compared, 0 problems
   signoff: 23 passed, 0 failed

The shift runs gave 5.30 mW for the tile and 45.02 mW for the ECO's top, and both passed power and IR. The floorplan check of the ECO's top counted ``3477 members of 8 spine regions ..., 1 removed by the ECO`` and ``6 chains of 568 to 570 flops``.

``signoff run --release`` was run on the tile and on the ECO's top of the same build, each with its own ``--out`` outside ``build/signoff`` (where the top's levels check looks for the tile's sign-off), once its layout was final: the tile's during flat timing (19 minutes), and the top's after the run had ended (27 minutes). Both passed:

.. code-block:: text

   SIGNOFF PASS fpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS fpc_top_eco: 32 passed; not applicable: antenna, faults

A first release run of the tile, started beside the ECO's sign-off, was stopped after ten minutes, when the machine's load had reached 30 on 15 cores, so that the sign-off inside the run would not be starved of memory; it is not counted above.

Steps and times
---------------

The run started at 15:21 and ended at 18:41 UTC, 11,997 s in all. Steps in the background are timed to the point at which the run waited for them.

.. list-table::
   :header-rows: 1

   * - Step
     - Time
     - Beside it
   * - Python packages of the pictures, and the preflight check
     - 12 s, 6 s
     -
   * - tile synthesis to GDS (``make tile-gds``)
     - 3,435 s
     - a CI run of the same commit (``.ci/run`` with an empty ``HOME``, at low priority, 16 minutes)
   * - tile views at SS, TT and FF
     - 135 s
     -
   * - release 1.0's top to GDS and views (``make top-gds top-sources top-views``)
     - 2,235 s
     - the tile's sign-off, its shift run, floorplan check and clock report (all done within 2,726 s)
   * - release 1.1's ECO (``make eco-src eco-synth eco-gds eco-views``)
     - 491 s
     - the tile's sign-off; the top's floorplan check and clock report
   * - the ECO's top sign-off
     - 2,113 s
     - its shift run, floorplan check, clear lines and four-state simulation; for ten minutes the tile's first release run
   * - flat timing, six sessions
     - 2,143 s
     - the staggered-shift simulation (241 s) and the tile's release run (19 minutes)
   * - hand-off views (``make handoff``)
     - 1,018 s
     - release 1.0's top sign-off (1,503 s)
   * - read-back of the stand-alone constraints (``make handoff-check``)
     - 409 s
     - release 1.0's top sign-off

Run ``release-1.0`` built the tile in 3,506 s and the top in 2,365 s on the same thread count, on another machine.

Against the earlier runs
------------------------

The run gave the layouts and figures of the runs before it:

- The tile's ECO stage printed the lines of run ``release-1.0`` (hold WNS 10.0 ps after repair, 205 new or resized cells), and the top's two ECO rounds did too (318 new or resized cells, then nothing changed). Sign-off gave the tile setup +14.2 ps and hold +9.6 ps, and release 1.0's top +21.9 ps and +8.5 ps, with 6,956 excepted endpoints as in run ``func-case-analysis``. The tile's rows of ``runs/signoff.csv`` for hold slack, cell area and power were not written by this run and are those of run ``tile-clock`` (+4.6 ps, 7,773.46 um2, 15.08 mW), not this run's (+9.6 ps, 7,783.1 um2, 15.09 mW).
- The ECO stage added 170 cells, removed 36, resized and moved none, and sign-off counted 402 nets routed again. The clear lines' report gave the figures of ``runs/eco-1.1.rst`` to the last digit, and ``make eco-image`` on this run's top drew ``runs/release-1.1-eco.png`` again byte for byte.
- Every row of ``runs/signoff.csv`` for the ECO's top agrees with this run's report to the digits recorded: setup +21.9 ps, hold +8.5 ps, 8,896 cells synthesized, 6,954 excepted endpoints, 128.07 mW.
- The tile's drop maps in the hand-off are byte-identical to ``runs/rebuild-tile-ir-fail-storm.png`` and ``runs/rebuild-tile-ir-scan-shift.png``.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``release-1.0``
     - ``release-1.1``
   * - tile setup at SS, hold at FF (sign-off)
     - +14.2 ps, +9.6 ps
     - +14.2 ps, +9.6 ps
   * - top setup at SS, hold at FF (sign-off)
     - +21.9 ps, +8.5 ps
     - release 1.0's top +21.9 ps, +8.5 ps; the ECO's top +21.9 ps, +8.5 ps
   * - flat timing, func at SS and FF
     - setup +16.2 ps, hold +23.0 and +8.5 ps
     - setup +16.2 ps, hold +23.0 and +8.5 ps, no unconstrained endpoint
   * - flat timing, capture and shift at SS
     - setup +386.5 ps
     - setup +397.0 ps, hold +23.0 and +22.8 ps
   * - top port registers from the mean at SS (limit 55.5 ps)
     - 54.9 ps over 655 registers
     - 54.3 ps over 654 registers
   * - power in the fail storm, tile and top
     - 15.09 mW, 128.04 mW
     - 15.09 mW, 128.07 mW
   * - IR drop, 1.25 times tile and top, fail storm (limit 3%)
     - VDD 1.57%, VSS 1.60%
     - VDD 1.58%, VSS 1.60%
   * - IR drop, 1.25 times tile and top, scan shift
     - VDD 0.46%, VSS 0.45%
     - VDD 0.46%, VSS 0.45%
   * - scan shift power, tile and top
     - 5.30 mW, 45.00 mW
     - 5.30 mW, 45.02 mW
   * - hand-off files in the manifest
     - 45
     - 45

The hand-off's pin map of this run is ``runs/release-1.1-pins.png``, and the ECO top's drop maps are ``runs/release-1.1-top-ir-fail-storm.png`` and ``runs/release-1.1-top-ir-scan-shift.png``.

After the release runs, ``signoff run signoff/fpc_top_eco.toml --record`` on the same layouts (SIGNOFF PASS, 31 passed; record not applicable in a recording run) wrote its 18 figures to ``runs/signoff.csv``, and the file came out byte-identical to the committed one, whose rows for the ECO's top had been written from the report of the third attempt below.

A CI run of the same commit (``.ci/run`` in a clone with no locked limits beside it and an empty ``HOME``) passed all 15 steps in 16 minutes. Its lock items were not applicable there, as CI has no locked limits to compare with.

Earlier attempts
----------------

Three runs of ``make signoff`` on an earlier machine, whose cache did not survive, came before this one. They are the reason for two changes in ``scripts/signoff.sh`` and ``scripts/check_top_floorplan.py``, and none of their figures is used above.

- The first, on commit 64fba59 from an empty ``build/``, built every layout and passed the tile's sign-off (28 passed). The ECO's and the released top's sign-offs then ran beside each other, with the shift run and flat timing, and a ``signoff run --release`` of the tile ran beside them, outside the script. The kernel stopped both top sign-offs for want of memory, and the run was stopped. Since then the script runs at most one full sign-off of the top at a time (commit fc17cf7).
- The second, on commit fc17cf7 with the same ``build/``, skipped the flow stages by their content stamps. A second release run of the tile, again outside the script and beside it, was stopped by the kernel together with the tile's sign-off. The ECO's sign-off passed 30 items and failed two: levels, which had read the failed release run's report of the tile, and record, since ``runs/signoff.csv`` had no rows for the ECO's top yet. The project's floorplan check of the ECO's top failed too: the one-bit clear register of release 1.0, which the ECO removes on purpose, was missing from its region.
- The third ran on fc17cf7, with the record rows of commits 23565c4 and 79bbc10 pulled in before the ECO's sign-off. It gave SIGNOFF PASS on the tile (28 passed), the ECO's top (32 passed) and the released top (31 passed), and every own check passed except the floorplan check of the ECO's top, on the same item. Commit 2d3b15f makes that check take the cells that the ECO's sign-off configuration lists as removed, and it then passed on that layout.

Not covered
-----------

- ``make signoff`` passed once. The three attempts above did not pass in one run, for the reasons given; this run is the first clean one after the changes that they led to.
- The tile's hold buffers (1,674), and the top's port skew margin of 1.2 ps at SS, pass and stand among the README's open items.
- The run used 8 threads for each flow stage. Another thread count can place and route differently.
