Runs
====

Each row is a run that reached the stated stage. Slacks are at SS (0.63 V, 100 C) with 5% derates unless the record says otherwise. Hold is at FF. Area is standard-cell area without fill.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Commit
     - Stage
     - WNS (ps)
     - TNS (ns)
     - Hold (ps)
     - Overflow
     - DRC
     - Area (um2)
   * - `tile-synth-24 <tile-synth-24.rst>`_
     - tile
     - 813219a
     - synthesis
     -
     -
     -
     -
     -
     - 7,949
   * - `tile-synth-16 <tile-synth-16.rst>`_
     - tile
     - a68bc5b
     - synthesis
     -
     -
     -
     -
     -
     - 6,067
   * - `tile-place-16 <tile-place-16.rst>`_
     - tile
     - 2704626
     - detailed placement
     - +0.9
     - 0.0
     - -2.6
     - 0
     -
     - 7,044
   * - `top-place <top-place.rst>`_
     - top
     - 51529ed
     - detailed placement
     - -0.6
     - -0.0006
     - -7.8
     - 71
     -
     - 1,992
   * - `tile-cts <tile-cts.rst>`_
     - tile
     - 01fad9b
     - clock tree, before repair
     - -68.1
     - -71.1
     - -51.5
     -
     -
     - 7,634
   * - `tile-route <tile-route.rst>`_
     - tile
     - 0cb0bef
     - routed, signed off in every mode
     - -34.3
     - -4.2
     - met
     - 0
     - 0 (router), see record
     - 8,161
   * - `top-cts <top-cts.rst>`_
     - top
     - e9bfeaa
     - clock tree and repair, global route
     - -160.6
     - -8.8
     - -31.5
     - 4,791
     -
     -
   * - `tile-eco <tile-eco.rst>`_
     - tile
     - 66b32cb
     - threshold ECO on the routed tile, signed off in every mode
     - +6.4
     - 0.0
     - +3.4
     - 0
     - 0 (router and sign-off)
     - 8,104
   * - `top-route, first run <top-route.rst>`__
     - top
     - 6e5c924
     - routed, probed by sign-off
     - -87.4 (flow)
     - -0.9 (flow)
     - -22.4 (flow)
     - 0
     - 0 (router)
     -
   * - `top-route <top-route.rst>`_
     - top
     - 016ec49
     - routed, signed off in every mode
     - +0.7
     - 0.0
     - -11.2
     - 0
     - 0 (router and sign-off)
     - 2,640
   * - `tile-clock <tile-clock.rst>`_
     - tile
     - 4a6a2a7
     - clock gates split, routed, ECO, signed off in every mode (SIGNOFF PASS)
     - +14.1
     - 0.0
     - +4.6
     - 0
     - 0 (router and sign-off)
     - 7,773
   * - `top-closure <top-closure.rst>`_
     - top
     - 4a6a2a7
     - routed on the tile of ``tile-clock``, ECO, signed off in every mode
     - +11.3
     - 0.0
     - +1.9
     - 0
     - 0 (router), see record
     - 2,613
   * - `rebuild <rebuild.rst>`_
     - tile
     - a75777c
     - rebuilt from the committed files, hold repair in the ECO, signed off in every mode (SIGNOFF PASS)
     - +14.2
     - 0.0
     - +9.6
     - 0
     - 0 (router and sign-off)
     - 7,783
   * - `rebuild <rebuild.rst>`_
     - top
     - d38b286
     - rebuilt on the tile of ``rebuild``, two ECO rounds, signed off in every mode (SIGNOFF PASS)
     - +21.9
     - 0.0
     - +8.5
     - 0
     - 0 (router and sign-off)
     - 2,691
   * - `release-1.0 <release-1.0.rst>`_
     - tile
     - b47bdc8
     - one ``make signoff`` from a clean checkout, and ``signoff run --release`` (SIGNOFF PASS)
     - +14.2
     - 0.0
     - +9.6
     - 0
     - 0 (router and sign-off)
     - 7,783
   * - `release-1.0 <release-1.0.rst>`_
     - top
     - b47bdc8
     - one ``make signoff`` from a clean checkout, and ``signoff run --release`` (SIGNOFF PASS)
     - +21.9
     - 0.0
     - +8.5
     - 0
     - 0 (router and sign-off)
     - 2,691
   * - `func-case-analysis <func-case-analysis.rst>`_
     - top
     - 69a28c5 with the new func constraints
     - layouts of release 1.0, the shift enable held by case analysis in func, sign-off timing and flat timing in every mode
     - +21.9
     - 0.0
     - +8.5
     -
     -
     -
   * - `release-1.1 <release-1.1.rst>`_
     - tile
     - 6c68335
     - release 1.0's tile rebuilt in one ``make signoff`` from an empty ``build/``, and ``signoff run --release`` (SIGNOFF PASS)
     - +14.2
     - 0.0
     - +9.6
     - 0
     - 0 (router and sign-off)
     - 7,783
   * - `release-1.1 <release-1.1.rst>`_, `eco-1.1 <eco-1.1.rst>`_
     - top
     - 6c68335
     - release 1.1's ECO on release 1.0's routed top in the same run, signed off in every mode, and ``signoff run --release`` (SIGNOFF PASS)
     - +21.9
     - 0.0
     - +8.5
     - 0
     - 0 (router and sign-off)
     - 2,707
   * - `repair <repair.rst>`_
     - tile
     - a758f13
     - the repaired RTL laid out again in ``make signoff``, sign-off in every mode (SIGNOFF FAIL, clocks: 8 pins over 60 ps of slew at TT)
     - +17.8
     - 0.0
     - +9.4
     - 0
     - 0 (router and sign-off)
     - 7,868
   * - `repair <repair.rst>`_
     - top
     - a758f13
     - the repaired RTL laid out again in the same run, sign-off in every mode (setup, slew and port skew missed)
     - -31.2
     - -0.03
     - +7.2 (flow)
     - 0
     -
     -
   * - `repair-2 <repair-2.rst>`_
     - tile
     - 0c9ffb4
     - the repaired RTL laid out again with clock gates sized for their span, sign-off in every mode (SIGNOFF PASS)
     - +17.9
     - 0.0
     - +9.3
     - 0
     - 0 (router and sign-off)
     - 7,902
   * - `repair-2 <repair-2.rst>`_
     - top
     - 0c9ffb4
     - the repaired RTL laid out again with test pins and chain ends beside their tile pins and ports, sign-off in every mode (SIGNOFF PASS), flat timing met
     - +6.2
     - 0.0
     - +5.5
     - 0
     - 0 (router and sign-off)
     - 4,224
