Functional shift enable by case analysis
========================================

In func mode the top's constraints cut every path from the test clock controller's shift enable register with ``set_false_path -from``. That register drives the SE pin of every scan flop, the test enable of every clock gate and each tile's ``scan_en``. Flat timing therefore found 86,698 unconstrained endpoints in func (3,466 SE pins in the top and 10,404 in each tile), nearly every register of the chip, and counted them apart from the rest because they lay in the fan-out of the false path. An endpoint in that fan-out that lacked a constraint for any other reason would have been counted apart as well. Sign-off at the top counted the same false path over 3,475 endpoints.

Cause and fix
-------------

The reason given for the false path is a constant. The controller is held in reset while ``test_mode`` is low, so the shift enable stays low, and the clock-structure test asserts it in each of its three functional windows (``scripts/clocking_test.sh``, 143 passed, 0 failed, on this checkout). A constant belongs in case analysis, which removes the SE pins from timing instead of leaving them as endpoints without a check.

``constraints/fpc_top_func.sdc`` now holds the register's output at its reset value. The register is a ``DFFHQNx1_ASAP7_75t_L`` with only the inverted output, so the case analysis sets ``QN`` to 1:

.. code-block:: text

   set_case_analysis 1 [get_pins {u_test_clock_ctrl.shift_enable*/QN}]

In a session on the routed top with these constraints, the timer holds all 3,476 SE pins of the top and the eight ``scan_en`` pins of the tiles at 0. A later synthesis that gives this register a ``Q`` output leaves the pattern matching nothing, which sign-off's sdc check does not accept. The capture and shift constraints are unchanged, so the shift enable's paths are still timed in those modes (flat shift at SS, +663.5 ps from the register to a clock gate's SE pin in tile w3).

Flat timing no longer sets any endpoint apart. The per-mode list of false-path sources (``FLAT_FALSE_FROM_*``) and the ``false_cut`` column of ``summary.csv`` are gone, every unconstrained endpoint fails the run, and the log names the first five. The script also reads the report of a single unconstrained endpoint, which ``check_setup`` words in the singular.

The stand-alone constraints of the hand-off needed no change. ``flow/handoff_sdc.tcl`` copies the reason written above each case analysis, and the read-back times the new files exactly as before. The tile's func constraints already hold ``scan_en`` at 0 by case analysis and have no such false path. The tile's build hashes every ``constraints/fpc_tile_*.sdc``, so the tile's sign-off could not take new constraints without its layout being rebuilt.

Sign-off
--------

``signoff run signoff/fpc_top.toml --only timing`` on the routed top of release 1.0, before and after the change (``build/signoff/sdc_before`` and ``build/signoff/sdc_after``). The before run gave every figure of release 1.0's own report. Slack is in ps. No endpoint has negative slack, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS, before
     - Setup WNS, after
     - Hold WNS, before
     - Hold WNS, after
   * - func
     - SS
     - +21.9
     - +21.9
     - +25.6
     - +25.6
   * - func
     - TT
     - +151.2
     - +151.2
     - +20.1
     - +20.1
   * - func
     - FF
     - +206.5
     - +206.5
     - +8.5
     - +8.5
   * - capture
     - SS
     - +386.5
     - +386.5
     - +25.6
     - +25.6
   * - capture
     - TT
     - +413.5
     - +413.5
     - +20.1
     - +20.1
   * - capture
     - FF
     - +425.2
     - +425.2
     - +8.5
     - +8.5
   * - shift
     - SS
     - +386.5
     - +386.5
     - +22.8
     - +22.8
   * - shift
     - TT
     - +413.5
     - +413.5
     - +20.1
     - +20.1
   * - shift
     - FF
     - +425.2
     - +425.2
     - +8.5
     - +8.5

Every item of the eight timing checks reads the same before and after. The constrained check reports ``0 endpoints are unconstrained`` in every mode both times, so it had passed with the false path in place too. What changed is the count of endpoints under exceptions and the list of exceptions that need the project's proof:

.. code-block:: text

   before: timed_endpoints=37812 exceptions=19 excepted_endpoints=10431
   before: not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false
           paths inside one clock, at constraints/fpc_top_capture.sdc:20, constraints/fpc_top_func.sdc:20,
           constraints/fpc_top_shift.sdc:28
   after:  timed_endpoints=37812 exceptions=19 excepted_endpoints=6956
   after:  not proved here, and so in need of the project's proof or assertion: the multicycle paths, or false
           paths inside one clock, at constraints/fpc_top_capture.sdc:20, constraints/fpc_top_shift.sdc:28

Flat timing
-----------

``make flat-timing`` with sign-off's netlists and parasitics of the top from each timing run above and of the tile from release 1.0, two sessions of two threads at a time. Before the change, the new script was run in func alone (``build/flat_sdc_before``), and it failed as it should:

.. code-block:: text

   flat func SS:  539 s  86698 unconstrained endpoints
   flat func SS:  539 s    unconstrained u_ingress.beat_config$_SDFF_PN0_/SE
   FAIL func SS: 86698 unconstrained endpoints, see build/flat_sdc_before/func_SS_unconstrained.rpt
   FAIL func FF: 86698 unconstrained endpoints, see build/flat_sdc_before/func_FF_unconstrained.rpt
   flat timing: FAIL, 4 failures, summary in build/flat_sdc_before/summary.csv

The other two failures are capture and shift, which that run left out. After the change the whole run (``build/flat_sdc``) passed in 1,451 s with nothing set apart. No endpoint was newly exposed, and no slack moved.

.. list-table::
   :header-rows: 1

   * - Mode
     - Corner
     - Setup WNS (ps)
     - Hold WNS (ps)
     - Unconstrained, release 1.0
     - Set apart, release 1.0
     - Unconstrained, after
   * - func
     - SS
     - +16.2
     - +23.0
     - 0
     - 86,698
     - 0
   * - func
     - FF
     - not timed at FF
     - +8.5
     - 0
     - 86,698
     - 0
   * - capture
     - SS
     - +386.5
     - +23.0
     - 0
     - 0
     - 0
   * - capture
     - FF
     - not timed at FF
     - +8.5
     - 0
     - 0
     - 0
   * - shift
     - SS
     - +386.5
     - +22.8
     - 0
     - 0
     - 0
   * - shift
     - FF
     - not timed at FF
     - +8.5
     - 0
     - 0
     - 0

Setup and hold are the same in all three runs (release 1.0, before and after), every TNS is 0, and the clock arrivals and boundary crossings of the skew report are unchanged. The skew report now searches 3,817 endpoints in the fan-out of the tiles' boundaries instead of 87,049, since the ``scan_en`` pins reach no endpoint in func.

Hand-off
--------

``make handoff-check`` into a folder of its own (``build/handoff_sdc``), with the netlists, Liberty views and parasitics of release 1.0's hand-off and every stand-alone constraint file written again, gave ``handoff_sdc_check: 18 mode and corner files compared, 0 problems`` and a table identical to release 1.0's. Only the three func files of the top differ from release 1.0's, in the reason and the one line of the exception.

Not run
-------

- No level was rebuilt, and ``make signoff`` was not run. Sign-off ran its timing checks only.
- The tile's sign-off was not run again, since its constraints did not change.
- ``make handoff`` was not run in full. The GDS, LEF, scan definitions, IR summary and manifest are release 1.0's.
