Release 1.1's ECO: selective counter clear
==========================================

The ECO of release 1.1 adds op 5, the counter clear by mask, to release 1.0's routed top. The figures below come from run ``release-1.1`` (its record says how the run went): ``make eco-gds`` ran ``flow/top_func_eco.py`` on the ``6_final.odb`` of release 1.0's top, which the same run had built from an empty ``build/``, and sign-off judged the result with ``signoff/fpc_top_eco.toml``.

.. image:: release-1.1-eco.png
   :width: 200
   :alt: The ECO's cells on the routed top of run release-1.1

The picture is ``make eco-image`` on the final top of run ``release-1.1``: the tiles and the released cells in grey, the decode cells in white beside the lane registers at the south end of the spine, each clear line in its own colour from its driver through its repeaters north along the spine to its counter's gate copies, and the removed cells of release 1.0 in red where they stood.

Cells and nets
--------------

Sign-off's frozen and goals checks, against release 1.0's routed top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Goal
   * - cells added
     - 170
     - at most 400
   * - cells removed
     - 36, each listed under ``except`` with its reason
     -
   * - cells resized
     - 0
     -
   * - placed cells moved
     - 0
     - 0
   * - nets routed again
     - 402
     -
   * - synthesized cells, release 1.0 and 1.1
     - 8,702 and 8,896 (3,431 and 3,430 registers)
     -
   * - placed cells, release 1.1
     - 18,473
     -
   * - router violations, DRC violations
     - 0, 0
     -

The frozen check passed all 7 items, with the notes ``clock_tree: frozen.except allows 1 changes`` (the clear register was a clock sink) and ``placement: frozen.except allows 36 changes``. The 170 cells are 88 decode cells in the lanes, one inverter for the beat flag, 24 cells that join each counter's masks and drive its line, 33 ``BUFx4f_SL`` repeaters on the lines, and 24 copies of the three gates that took the one-bit clear at the counters.

The ECO stage's own lines (``build/fpc_top_eco/logs/7_1_func.log``):

.. code-block:: text

   func_eco: released clear: 5 repeaters, 3 gates and one scan link
   func_eco: _11435_ (NAND2x1_ASAP7_75t_L): 1 repeaters, 11 loads in counters [0, 1, 2, 3, 4, 5, 6, 7]
   func_eco: _11421_ (NOR2x1_ASAP7_75t_L): 0 repeaters, 9 loads in counters [0, 1, 2, 3, 4, 5, 6, 7]
   func_eco: _10755_ (AND2x2_ASAP7_75t_SL): 6 repeaters, 253 loads in counters [0, 1, 2, 3, 4, 5, 6, 7]
   func_eco: 33 repeaters on the eight clear lines
   func_eco: scan link hold11434 now takes the chain from net12854
   func_eco: removed 36 released cells left without a load
   func_eco: 170 cells added, 321 nets to route
   func_eco: new cells legalized within 1.8 um of their nets' centre, median 0.6 um
   [INFO DRT-0199]   Number of violations = 1297.
   [INFO DRT-0199]   Number of violations = 124.
   [INFO DRT-0199]   Number of violations = 106.
   [INFO DRT-0199]   Number of violations = 2.
   [INFO DRT-0199]   Number of violations = 0.
   [INFO ANT-0002] Found 0 net violations.
   [INFO ANT-0001] Found 0 pin violations.

The script destroyed the wires of 321 nets. Sign-off counts 402 nets routed again, since the router also rerouted neighbours of those nets. The detailed route took 4 minutes 15 seconds on 8 threads.

Clear lines
-----------

``make eco-lines`` on the final extraction of the ECO top, one session a corner, with the func constraints. Slack is the worst of any path through the line, setup at SS and hold at FF, and at the enable of the counter's clock gate. Slew is the worst on the line's nets.

.. list-table::
   :header-rows: 1

   * - Counter
     - Setup at SS (ps)
     - At its gate's enable, SS (ps)
     - Hold at FF (ps)
     - Worst slew, SS (ps)
     - Nets
   * - 0
     - +68.7
     - +46.6
     - +287.1
     - 227.5
     - 5
   * - 1
     - +108.0
     - +103.9
     - +274.8
     - 230.0
     - 5
   * - 2
     - +250.2
     - +126.2
     - +176.4
     - 155.6
     - 5
   * - 3
     - +121.8
     - +108.9
     - +274.9
     - 226.4
     - 5
   * - 4
     - +177.4
     - +110.3
     - +241.8
     - 232.2
     - 5
   * - 5
     - +200.9
     - +145.5
     - +246.6
     - 225.4
     - 5
   * - 6
     - +166.8
     - +99.4
     - +223.2
     - 137.3
     - 6
   * - 7
     - +123.3
     - +119.8
     - +244.8
     - 182.5
     - 5

The slew limit is 320 ps. Counter 7 is the table-miss counter.

Timing before and after
-----------------------

Sign-off's slack in ps, with extracted parasitics. Before is release 1.0's top on the func constraints with case analysis (run ``func-case-analysis``), after is the ECO top of run ``release-1.1``. No endpoint has negative slack in either, so every setup and hold TNS is 0.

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
     - +24.5
   * - func
     - TT
     - +151.2
     - +150.4
     - +20.1
     - +20.2
   * - func
     - FF
     - +206.5
     - +205.8
     - +8.5
     - +8.5
   * - capture
     - SS
     - +386.5
     - +397.0
     - +25.6
     - +24.5
   * - capture
     - TT
     - +413.5
     - +422.3
     - +20.1
     - +20.2
   * - capture
     - FF
     - +425.2
     - +434.1
     - +8.5
     - +8.5
   * - shift
     - SS
     - +386.5
     - +397.0
     - +22.8
     - +22.8
   * - shift
     - TT
     - +413.5
     - +422.3
     - +20.1
     - +20.2
   * - shift
     - FF
     - +425.2
     - +434.1
     - +8.5
     - +8.5

The ECO's goals (setup at least +10 ps at SS and hold at least +5 ps at FF in each mode) passed with 11 of 11 items. Mean arrival of ``clk_core`` at the port registers in func is 680.3 ps at SS, 526.4 ps at TT and 438.7 ps at FF, against 678.8, 525.2 and 437.6 ps in release 1.0, and the largest distance from the mean is 54.3 ps at SS against the limit of 55.5 ps.
