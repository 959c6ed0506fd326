Rebuild from the committed files
================================

Both levels were built again from the committed files into an empty ``build/``, on 8 threads for each flow stage, and signed off in every mode by ``make signoff``. The tile ran through ``make tile-gds tile-views`` on commit a75777c; ``make signoff`` then found the tile's stages up to date by their input hashes, signed off the tile and built the top. The top's ECO stage was changed three times while the top's earlier stages ran, and the top was built to GDS with that stage as of commit d38b286. The first top sign-off found only its four pending rows empty, so it was stopped, the rows were removed (commit 52fc710), and the top was signed off again with ``--record``. Flat timing, the simulations and the hand-off views then ran by hand, in the order of ``scripts/signoff.sh``. The run is therefore no release run, which starts from an empty ``build/`` and runs ``make signoff`` once.

The changes since runs ``tile-clock`` and ``top-closure`` are:

- Tile ECO stage: hold repair with a 10 ps margin on the routed parasitics, after the slew repair.
- Top tree: a register net far from its driver (over 40 um) gets a leaf buffer at its registers too.
- Top ECO stage: slew and load repair first, with the delay cells barred from it, then hold repair with a 12 ps margin, threshold swaps for setup, and a step up of each over-limit net's driver on its routed wire; a second round on the first round's extraction steps up drivers alone.
- Flat timing counts the top's port budgets from the registers that sign-off counts them from.
- ``make signoff`` signs off and checks the tile while the top is built, and runs the top's shift workload and simulations beside the top's sign-off.

Tile
----

The tile's stages before the ECO gave the figures of run ``tile-clock`` again, to the cell. The ECO stage then repaired hold on the routed parasitics:

.. code-block:: text

   eco: after the swaps setup WNS 14.3 ps, TNS 0.0 ps, 0 endpoints, hold WNS 2.6 ps
   [INFO RSZ-0034] Found 42 slew violations.
   [INFO RSZ-0038] Inserted 64 buffers in 39 nets.
   [INFO RSZ-0046] Found 131 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 132 hold buffers.
   eco: after hold repair setup WNS 14.3 ps, TNS 0.0 ps, 0 endpoints, hold WNS 10.0 ps
   eco: 205 new or resized cells, 379 nets routed again

.. code-block:: text

   SIGNOFF PASS fpc_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Tile figure
     - ``tile-clock``
     - this run
   * - setup at SS, func (sign-off)
     - +14.1 ps
     - +14.2 ps
   * - hold at FF, every mode (sign-off)
     - +4.6 ps on ``xbus_in[0]``
     - +9.6 ps (``u_histogram.bin_count[450]_reg`` into ``bin_count[374]_reg/SI``)
   * - hold at SS and TT (sign-off)
     - +20.3 and +13.1 ps
     - +21.0 and +15.5 ps
   * - hold buffers
     - 1,542
     - 1,674
   * - cells (taps and fill aside)
     - 48,319
     - 48,451
   * - cell area
     - 7,773.5 um2
     - 7,783.1 um2
   * - utilization of the core (floorplan check)
     - 56.5%
     - 56.6%
   * - SLVT cells
     - 6.1%
     - 6.1%
   * - skew at SS / FF (``make tile-clock-report``)
     - 53.9 / 38.5 ps
     - 53.9 / 38.5 ps
   * - mean insertion delay at SS / FF
     - 274.8 / 159.8 ps
     - 274.8 / 159.8 ps
   * - power, fail storm at TT
     - 15.08 mW
     - 15.09 mW (clock 7.47 mW)
   * - IR drop, fail storm
     - VDD 0.30%, VSS 0.31%
     - VDD 0.30%, VSS 0.31% (limit 0.4%)
   * - scan shift power and drop (``fpc_tile_shift``)
     - 5.29 mW, 0.05%
     - 5.30 mW, VDD 0.05%, VSS 0.05%
   * - mutants
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20

Top
---

The top was built on the tile's views of this run.

.. list-table::
   :header-rows: 1

   * - Stage (flow's figures, SS for setup, FF for hold)
     - ``top-closure``
     - this run
   * - port registers after the tree, from the mean (placement parasitics)
     - -19.5 to +52.1 ps
     - -19.9 to +41.8 ps
   * - worst register clock pin after the tree, SS
     - 54.6 ps at global route
     - 28.8 ps (43 leaf buffers on 23 nets, 36 delay buffers)
   * - hold buffers after the tree and at global route
     - 2,859
     - 1,934 and 146
   * - global route
     - 0 overflow, setup -14.0 ps, hold +10.0 ps
     - 0 overflow, setup -12.1 ps (TNS -18 ps), hold +10.0 ps
   * - routed, before the ECO
     - setup +3.8, hold -10.6 ps
     - setup -4.1, hold -22.2 ps (1 endpoint)
   * - ECO, first round
     - 17 slew buffers (sized for no wire), 6 hold buffers, 1 swap
     - 14 slew buffers, 304 hold buffers (12 ps margin), no driver left over the limit less 10%
   * - ECO, second round on the first round's extraction
     - none
     - no driver over the limit less 10%, nothing changed
   * - flow's final report
     - setup +11.3, hold +6.1 ps
     - setup +1.8 ps (``scan_en`` in the flow's own constraints, held low in func at sign-off), hold +8.4 ps

.. code-block:: text

   eco: routed setup WNS -4.1 ps, TNS -4.1 ps, hold WNS -22.2 ps, 1 hold endpoints
   [INFO RSZ-0034] Found 14 slew violations.
   [INFO RSZ-0038] Inserted 14 buffers in 14 nets.
   [INFO RSZ-0032] Inserted 304 hold buffers.
   upsize: 0 steps, 0 drivers still over the limit less 10%
   eco: repaired setup WNS 1.0 ps, TNS 0.0 ps, hold WNS 12.0 ps, 0 hold endpoints
   eco: 318 new or resized cells, 634 nets routed again

On this run the second round's check for an unchanged database compared the cells before the fillers were taken out with those after, so it routed the round's empty change list again. The fix (commit 5134ef6) was run on the same database later: the round then skipped routing, and the final database wrote a DEF identical to the one that sign-off read.

The routed clock report (``make top-clock-report``) on the flow's extraction read, at SS, TT and FF, the port registers from -25.6 to +54.9, -25.0 to +43.3 and -25.4 to +36.7 ps of the mean, the latest being the result merge's output registers ``m_result_tdata``, and clock pins at most 30.0, 21.0 and 16.6 ps.

Top sign-off
------------

.. code-block:: text

   SIGNOFF PASS fpc_top: 30 passed; not applicable: frozen, antenna, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``top-closure``
     - this run
   * - setup at SS, func
     - +11.3 ps
     - +21.9 ps (``u_test_clock_ctrl.scan_slot`` into ``phase1_enable``)
   * - hold at FF, every mode
     - +1.9 ps
     - +8.5 ps (a scan hop between result-merge entries)
   * - hold at SS and TT
     - not read
     - +25.6 and +20.1 ps
   * - port registers from the mean at SS / TT / FF (limit 55.5 ps)
     - 60.0 ps (6 over) / 49.0 / 42.5
     - 54.9 / 43.3 / 36.7 ps, ``u_result_merge.m_result_tdata[25]``
   * - clock-pin slew at TT (limit 60 ps)
     - 77.2 ps
     - 21.0 ps
   * - worst slew at SS (limit 0.32 ns)
     - 0.488 ns, 27 pins over
     - 0.2874 ns, none over
   * - worst load (limit 23.04 fF)
     - 24.09 fF
     - 10.93 fF
   * - IR drop, fail storm
     - VDD 0.99%, VSS 0.97%
     - VDD 0.96%, VSS 0.97% (limit 2%)
   * - power, fail storm at TT
     - 127.9 mW
     - 128.0 mW (tiles 120.7 mW)
   * - scan shift power and drop (``fpc_top_shift``)
     - 45.0 mW, 0.32%
     - 45.0 mW, VSS 0.32%, VDD 0.31%
   * - cells placed, cell area
     - 17,575 routed, 2,613.4 um2
     - 18,339, 2,690.7 um2
   * - die
     - 143,877 um2
     - 143,877 um2 (223.992 x 642.330 um)
   * - mutants
     - 28 of 30, 20 of 20
     - 28 of 30, 20 of 20

The port skew passes with 0.6 ps to spare at SS: the output registers of the result merge sit behind the merge's output clock gate and a leaf buffer, at the north end of the spine.

The routed top is ``runs/rebuild-top.png``, the routed tile ``runs/rebuild-tile.png``, and the tile's clock gates among their registers ``runs/rebuild-tile-gates.png``.

Own scripts on these layouts
----------------------------

Flat timing (``make flat-timing``, sign-off's netlists and parasitics of both levels, commit 2e56621, and again on commit efce7c5 with the same figures): no violation in any mode at SS or FF, and no unconstrained endpoint (86,698 set apart in func behind the false path from the shift enable).

.. list-table::
   :header-rows: 1

   * - Mode, corner
     - setup WNS
     - hold WNS
   * - func, SS
     - +16.2 ps
     - +23.0 ps
   * - func, FF
     - not timed at FF
     - +8.5 ps
   * - capture, SS
     - +386.5 ps
     - +23.0 ps
   * - capture, FF
     - not timed at FF
     - +8.5 ps
   * - shift, SS
     - +386.5 ps
     - +22.8 ps
   * - shift, FF
     - not timed at FF
     - +8.5 ps

The worst boundary paths at SS: setup from ``u_tile_e0/rec_hold_reg`` into ``u_ingress.s_fail_tready`` at +42.0 ps, hold from the row-0 spine register into tile w0 at +93.3 ps. The tiles' registers arrive 29.4 ps before the top's on average at SS.

Two faults of the script were found and fixed on this run. Counted from the mean of all registers, tiles included, the top's port budgets sat 40 ps before sign-off's, and the bus inputs missed hold by up to 33.5 ps in run ``top-closure``; the references now come from an OpenROAD session of the top's database (design review FS-15). Then, with no timing update inside the SDC any more, reading each copy's SPEF a second time doubled the tiles' wire capacitance, and func read -323.2 ps of setup on a tile path that has +52.1 ps in the tile alone (design review FS-17). The script now updates the timing before that read, and then holds 200 nets of the first copy to their totals in the block's SPEF; without the update that comparison stopped the session with every sampled net at twice its total. The flat run above was made before the comparison was added (commit 2e56621, which sampled nets in a way that a net's own report kept from doubling); a func SS session with the comparison (commit efce7c5) read every sampled net at its SPEF total.

The other scripts:

- Staggered-shift simulation (``make scan-sim``) through the sign-off netlists, reading the DEF scan definitions of ``make handoff``: 8 of 8 chains in the tile and 70 of 70 at the top.
- Four-state simulation (``scripts/fourstate.sh``): FOURSTATE PASS.
- Floorplan and scan checks on the routed databases: tile 8 ok (utilization 56.6%), top 14 ok.
- ``make handoff``: 45 files; ``make handoff-check``: 18 mode and corner files read back, 0 problems. In shift at the top the stand-alone file times 177 port-path endpoints up to 45.0 ps lower than the committed constraints, as the integration notes say.
- ``make top-clock-report`` and ``make tile-clock-report`` as above.

Changes after the run
---------------------

Three committed changes came after the stages that they touch had run, and each was run on this run's inputs to show that the result stays the same:

- The top ECO's check for an unchanged database (commit 5134ef6): the final top then wrote a DEF identical to the one that sign-off read.
- The shared technology mapping of both synthesis scripts (commit 1603ea3): the tile's and the top's netlists came out byte-identical.
- Flat timing's comparison with the block's SPEF (commit efce7c5): the full flat run made again on it read every sampled net at its SPEF total in all six sessions and gave the same slack in every mode and corner as the table above.
