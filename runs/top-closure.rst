Top closure
===========

The routed top of run ``top-route`` met setup but missed hold on one tile input at FF (-11.2 ps, and -23.6 ps in flat timing), slew on 6 pins, the port-register skew and clock-pin slew of its clocks check, the synchronizer rule for its reset, and lvs on the tiles' constant outputs. This record covers the fixes, a development build on the previous tile (``build/topdev``, 4 threads), and the final top on the tile of run ``tile-clock``.

Views against flat timing
-------------------------

``write_timing_model`` ignores ``set_timing_derate``: a tile view written before and after setting the 5% derates was the same file. Flat timing derates the tile's own clock tree and data paths, so on ``res_credit[7]`` into tile e3 (internal capture clock about 181 ps, data about 63 ps at FF) the view was 12.2 ps optimistic. ``flow/views.tcl`` now times every input without and with the derates and adds the difference to the model's setup and hold values (at most 29.3 ps at FF, 52.5 ps at SS). The views never set a driving cell on the clock.

.. list-table::
   :header-rows: 1

   * - FF hold, routed layout of ``top-route`` (ps)
     - flat
     - old view
     - new view
   * - ``res_credit[7]`` into e3
     - -23.6
     - -11.2
     - -23.2
   * - ``res_credit[3]`` into w3
     - -10.4
     - +2.6
     - -9.4
   * - row reset into w0
     - -5.1
     - +5.5
     - -7.0
   * - ``record[55]`` into e0
     - +0.9
     - +11.4
     - +0.9

The views now read hold within 1 ps of flat timing on the optimistic side, so the top's hold margin stays at 10 ps.

Flat setup on ``scan_in[48]``
------------------------------

The path into tile e2's first scan flop carries no data in func, since the shift enable is low, but its miss came from a fault in every mode: a 277 um net on a BUFx3 reached the tile pin with 0.70 ns of slew at SS, and nothing limited slew at tile pins. ``flow/top_load.tcl`` now holds every pin, tile pins included, to 320 ps. No exception was added.

Clock tree
----------

The tree builder clustered the 97 free top registers along the spine into groups up to 141 um long, and its long-wire buffers drove registers directly. After the tree, ``flow/top_cts.tcl`` puts the registers of every trunk or spread net behind leaf buffers (groups within 30 um), then gives port registers that arrive more than 20 ps early a delay buffer on their leaf net.

.. list-table::
   :header-rows: 1

   * - Routed, one corner a session
     - ``top-route``
     - development build
   * - port registers beyond 55.5 ps of the mean at SS / TT / FF
     - 42 / 6 / 3
     - 0 / 0 / 0
   * - clock pins over 60 ps at TT
     - 91 (worst 162.9 ps)
     - 0 (worst 23.7 ps)

Slew and the reset synchronizer
-------------------------------

Every pin over 0.30 ns sat on a single-load net of 130 to 280 um along the spine or across a channel, driven by an x1 to x3 cell, and global-route parasitics read those nets 12% low. The top's global-route stage (``flow/top_global_route.tcl``) repairs slew with a 20% margin before setup and hold. Both stages of the reset synchronizer are left out of scan, as the test clock controller's registers are, and the six chains stay at 569 to 570 flops.

Routed hold and the ECO stage
-----------------------------

The development build met timing at global route, and its routed layout missed hold by 20.6 ps at FF on 12 endpoints, mostly scan hops into ingress lane 6, and setup by 17.2 ps on ``u_tile_e0/rec_hold`` into ``s_fail_tready``. The lane 4 to lane 6 hop had 52.3 ps of clock skew on placement parasitics and 75.5 ps routed: lane 4's leaf net was estimated at 43.7 fF and routed at 23.3 fF. The repair before routing cannot see that drift, so the top now has an ECO stage on the routed database (``flow/top_eco.tcl``): hold repair with a 6 ps margin and threshold swaps for setup on the routed parasitics, then the changed nets routed again. On the development build, in a trial with a 5 ps margin:

.. code-block:: text

   eco: routed setup WNS -17.2 ps, TNS -17.2 ps, hold WNS -20.6 ps, 12 hold endpoints
   [INFO RSZ-0032] Inserted 63 hold buffers.
   [INFO RSZ-0051] Resized 3 instances: 0 up, 0 up match, 0 down, 3 VT
   eco: repaired setup WNS 2.7 ps, TNS 0.0 ps, hold WNS 5.0 ps, 0 hold endpoints

and the changed nets routed with no violation.

Final top
---------

The final top was built from the floorplan on the views of the tile of run ``tile-clock`` (commit 4a6a2a7 and the slew repair of the ECO stage), on 8 threads.

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures, SS for setup, FF for hold)
     - ``top-route``
     - final top
   * - hold buffers after the tree
     - 3,500
     - 2,859
   * - port registers after the tree, from the mean
     - -89.9 to +30.2 ps, 61 beyond 55.5 ps
     - -19.5 to +52.1 ps, none beyond
   * - global route
     - 0 overflow, setup +3.9, hold +10.1 ps
     - 0 overflow with 50 rounds, setup -14.0 ps (TNS -22 ps), hold +10.0 ps
   * - detailed route
     - 0 violations, 43 min
     - 0 violations, 22 min
   * - routed, before the ECO
     - setup +0.7, hold -16.0 ps
     - setup +3.8, hold -10.6 ps (1 endpoint)
   * - ECO
     - none
     - 17 slew buffers, 6 hold buffers, 1 threshold swap, 48 nets routed with no violation
   * - flow's final report
     - setup +0.7, hold -16.0 ps
     - setup +11.3, hold +6.1 ps

.. code-block:: text

   eco: routed setup WNS 3.8 ps, TNS 0.0 ps, hold WNS -10.6 ps, 1 hold endpoints
   [INFO RSZ-0034] Found 17 slew violations.
   [INFO RSZ-0038] Inserted 17 buffers in 17 nets.
   [INFO RSZ-0032] Inserted 6 hold buffers.
   eco: repaired setup WNS 10.3 ps, TNS 0.0 ps, hold WNS 7.1 ps, 0 hold endpoints
   eco: 24 new or resized cells, 48 nets routed again

A first sign-off run on this top without the slew repair in the ECO stage failed electrical on 7 pins at SS (worst ``place6594/A``, 0.3777 ns) and was stopped. With the repair, the 17 new repeaters were sized on estimated parasitics for their own nets, and routed, those nets read up to 0.47 ns: sign-off found 27 pins over the limit at SS (worst ``place6749/A``, 0.488 ns), 2 at TT, and one repeater output (``wire13180/Y``) at 24.09 fF against 23.04 fF. The repair made the slew worse, so the next step is to repair those nets again on their routed parasitics, or to size up the drivers of the long spine nets in place, before the next sign-off.

The full sign-off run with ``--record`` on this top (the tile's report read PASS for the levels check):

.. code-block:: text

   SIGNOFF FAIL fpc_top (not signed off): 28 passed; failed: clocks, electrical; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``top-route``
     - final top
   * - setup at SS, func
     - +0.7 ps
     - +11.3 ps (``u_tile_e0/rec_hold`` into ``s_fail_tready``)
   * - hold at FF, func / capture / shift
     - -11.2 / -11.2 / met
     - +1.9 / +6.7 / +6.7 ps (worst ``xbus_e_in[0]`` into ``u_tile_e0/xbus_in[0]``)
   * - port registers beyond 55.5 ps at SS
     - 42, worst 85.8 ps
     - 6, worst 60.0 ps (``u_result_merge.m_result_tdata[21]``, late)
   * - clock pins over 60 ps at TT
     - 91, worst 162.9 ps
     - 1, 77.2 ps
   * - pins over the slew limit at SS
     - 6, worst 0.3585 ns
     - 27, worst 0.488 ns, and one pin at 24.09 fF
   * - crossings, lvs
     - failed (synchronizer in scan, 8 shorts)
     - passed
   * - power, fail storm at TT
     - 99.5 mW
     - 127.9 mW (tiles 120.7 mW)
   * - IR drop, fail storm
     - VDD 0.88%, VSS 0.78%
     - VDD 0.99%, VSS 0.97% (limit 2%)
   * - cell area, die
     - 2,639.8 um2, 144,421 um2
     - 2,613.4 um2, 143,877 um2
   * - mutants
     - 28 of 30, 19 of 20
     - 28 of 30, 20 of 20

The mean clock arrival at the top's port registers is 671.5 ps at SS, 519.4 ps at TT and 433.3 ps at FF, and their spread is 60.0, 49.0 and 42.5 ps.

Own scripts on this layout
--------------------------

- Staggered-shift simulation through the sign-off netlists, reading the DEF scan definitions of ``make handoff``: 70 of 70 chains at the top, 8 of 8 in the tile.
- Floorplan and scan checks: 14 ok at the top, with the new synchronizer item, and 8 ok in the tile.
- Flat timing (``make flat-timing``, sign-off's netlists and parasitics of both levels):

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup WNS
     - hold WNS
     - hold misses
   * - func, SS
     - +4.7 ps
     - -21.7 ps
     - 115
   * - func, FF
     -
     - -33.5 ps
     - 601
   * - capture, SS
     - +393.1 ps
     - -15.7 ps
     - 21
   * - capture, FF
     -
     - -28.6 ps
     - 533
   * - shift, SS
     - +393.1 ps
     - +20.3 ps
     - 0
   * - shift, FF
     -
     - +6.2 ps
     - 0

Every run annotated all drivers and left no unconstrained endpoint (86,698 set apart behind the false paths from the shift enable). Setup is met in every mode, ``scan_in[48]`` into tile e2 included, and the row reset's hold in shift now passes.

The hold misses lie on the block's bus inputs into the bus registers of the outer tiles (``xbus_e_in`` into tile e0, ``xbus_w_in`` into tile w0). Flat timing counts the input budgets from the mean arrival of all registers, tiles included (632.1 ps at SS), while sign-off counts them from the top's own registers (671.5 ps), and the tiles' bus registers arrive about 25 ps after the tiles' mean, since the tile delays its free registers to the gated ones. Which budget reference the integrator's bus driver follows has to be settled before these paths are repaired, and the tile's view already asks 1.9 ps more than sign-off gives at the top.

Open
----

- Electrical: the ECO's repeaters on long spine nets, sized on estimated parasitics for their new nets, made slew worse (27 pins, worst 0.488 ns). A second round on the routed parasitics of those nets, or sizing the drivers in place, is next.
- Clocks: 6 port registers late by up to 4.5 ps beyond the limit at SS, and one clock pin at 77.2 ps at TT.
- Flat timing misses hold on the bus inputs, as above.
- ``make handoff`` and its SDC read-back were run on the previous layouts only.
