Tile clock gates and scan order
===============================

The tile routed in run ``tile-eco`` carried 7,225 hold buffers (13% of its cells), read 58.7% of its core against 57%, and met setup only after 1,959 cells were swapped to SLVT. This run, on commits 884f4c8 and 762c13b, finds the cause and rebuilds the tile from synthesis.

Cause
-----

One corner at a time, the routed tile of ``tile-eco`` has no large gap between gated and free registers. ``scripts/clock_report.tcl`` on its final database and SPEF reads:

.. code-block:: text

   clock_report: SS, 8933 registers, insertion delay 284.8 to 342.9 ps, mean 318.9 ps, skew 58.1 ps
   clock_report: SS, 7197 gated registers, 284.8 to 342.9 ps, mean 317.7 ps
   clock_report: SS, 1736 free registers, 312.4 to 342.4 ps, mean 323.9 ps
   clock_report: FF, 8933 registers, insertion delay 169.3 to 207.2 ps, mean 188.1 ps, skew 38.0 ps

The gap of about 200 ps in the clock-tree record came from a latency report with SS and FF loaded together, which sets the slow maximum against the fast minimum.

The hold buffers came from the scan chains. Of the 7,001 hold chains that repair added after the tree, 4,978 end at a scan input. The stitcher snaked through the flops by location, and the registers of one table entry lie along the whole height of the tile (up to 145 um), because each bit sits beside the same bit of the other entries. Nearly every link of a chain therefore joined two flops on different branches of the tree, and with the 10 ps hold uncertainty and the flow's 10 ps margin at FF, every such link needed a buffer or two.

Fix
---

- After global placement, each clock gate gets a copy for every cluster of up to 16 of its registers within 30 um, placed at the cluster and sized for its load (``flow/clock_gate_split.py``). The 305 gates became 1,471.
- The tree is built on the root net alone, so the copies drive their registers directly. The free registers of each leaf are delayed by one buffer to the gated registers' mean arrival (221 buffers).
- The stitcher keeps the flops of each gated net, and the free flops of each 10 um square, together in the chains. Of the 8,925 links between flops, those that join two clock nets fell from 6,919 to 1,562 at stitching, and from 7,504 to 2,414 after the tree, when the free flops have their leaves.
- Placement density follows the utilization (0.55 rather than 0.62), which fills the lower left of the bus strip, and the outline allows a growth of 1.18 rather than 1.19.
- Repair keeps a 15 ps setup margin and a 10% capacitance margin, and each constant output has its own tie cell.

Results at the tree
-------------------

Both columns are read after the tree and its repair, at SS with placement parasitics (clock wires on M5), hold at FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``tile-eco`` (stock tree)
     - this run
   * - clock gates
     - 305
     - 1,471
   * - clock buffers
     - 2,319
     - 1,180 (221 of them delays)
   * - skew at SS / FF
     - 55.4 / not read
     - 42.6 / 25.7 ps
   * - mean insertion delay at SS / FF
     - 306.9 / not read
     - 265.0 / 153.8 ps
   * - hold buffers
     - 7,001 (4,978 chains at scan inputs)
     - 1,488 (543 chains at scan inputs)
   * - setup WNS after repair
     - -34 ps at sign-off, before the ECO
     - +17.1 ps
   * - cells and taps
     - 8,144 um2 (58.6%)
     - 7,819 um2 (56.5%)

A first tree on a smaller outline (growth 1.15) gave the same structure with 1,987 hold buffers and 58.0% utilization. Grouping the free flops by squares in the stitcher took the hold buffers to 1,488, and the outline was widened to 1.18.

Routed
------

Global routing ended with no overflow (49.3% of the resources used), and repair on its parasitics took setup from -10.5 to +15.6 ps and hold to +10.1 ps, with 54 more hold buffers. Detailed routing ended with no violation after 6 iterations in 48 minutes on 8 threads. On the routed parasitics the ECO stage swapped 536 cells to SLVT:

.. code-block:: text

   eco: routed setup WNS -11.9 ps, TNS -142.4 ps, 37 endpoints, hold WNS 2.6 ps
   eco: round 1 swapped 528 cells, swapped back 1 for hold
   eco: round 2 swapped 9 cells, swapped back 0 for hold
   eco: after the swaps setup WNS 14.3 ps, TNS 0.0 ps, 0 endpoints, hold WNS 2.6 ps

The flow's session loads SS and FF together with its own constraints, and its worst hold (2.6 ps) is at the bus inputs. A session with FF alone and the mode's constraints reads 6.2 ps in func and 6.8 ps in shift.

.. list-table::
   :header-rows: 1

   * - Figure, routed tile
     - ``tile-eco``
     - this run
   * - skew at SS / FF (``make tile-clock-report``)
     - 58.1 / 38.0 ps
     - 53.9 / 38.5 ps
   * - mean insertion delay at SS / FF
     - 318.9 / 188.1 ps
     - 274.8 / 159.8 ps
   * - hold buffers
     - 7,225
     - 1,542
   * - clock gates and clock buffers
     - 305 and 2,319
     - 1,471 and 1,180
   * - cells (taps and fill aside)
     - 53,362
     - 48,319
   * - cells and taps
     - 8,160.7 um2
     - 7,823.8 um2
   * - utilization of the core
     - 58.7% of 13,900 um2
     - 56.5% of 13,850 um2
   * - die
     - 93.960 x 150.390 um (14,131 um2)
     - 93.960 x 149.850 um (14,080 um2)
   * - SLVT cells
     - 8.0%, 1,959 by the ECO
     - 6.1%, 536 by the ECO
   * - flow setup WNS after the ECO
     - +6.4 ps
     - +14.3 ps

The routed tile is ``runs/tile-clock-route.png``. ``runs/tile-clock-gates.png`` shows every copy of four gates (a data gate of the row table, the column table and the single-bit list, and one bin's count gate) in white, each among its registers in a colour of its own.

Sign-off
--------

A first full sign-off run failed two checks. Structure found ``res_data[58]`` driven twice: the repair stage had kept ``res_data[60]`` on the old tie net, whose name is ``res_data[58]``, so the written netlist drove that port from two tie cells. Electrical found 83 clock-gate SE pins over the 0.32 ns slew limit at SS (worst 0.3528 ns), on the shift enable's tree, which now reaches 1,471 gates spread over the tile. The ECO stage now renames such a net and repairs slew with a 10% margin on the routed parasitics, then routes the changed nets again (64 buffers in 39 nets, 9 cells resized, 115 nets routed with no violation):

.. code-block:: text

   eco: net res_data[58] of res_data[60] renamed tie_net_res_data_60_
   [INFO RSZ-0034] Found 42 slew violations.
   [INFO RSZ-0038] Inserted 64 buffers in 39 nets.
   eco: 73 new or resized cells, 115 nets routed again

The second full run, with ``--record``, passed:

.. code-block:: text

   SIGNOFF PASS fpc_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - ``tile-eco``
     - this run
   * - setup at SS, func
     - +6.4 ps
     - +14.1 ps
   * - hold at FF, every mode
     - +3.4 ps
     - +4.6 ps (``xbus_in[0]`` into ``xbus_out[0]_reg``)
   * - hold at SS and TT
     - not read
     - +20.3 ps and +13.1 ps
   * - cell area
     - 8,104.1 um2
     - 7,773.5 um2
   * - die
     - 14,130.6 um2
     - 14,079.9 um2
   * - power, fail storm at TT
     - 11.55 mW
     - 15.08 mW (clock 7.47 mW)
   * - IR drop, fail storm
     - 0.35%
     - VDD 0.30%, VSS 0.31% (limit 0.4%)
   * - mutants
     - 28 of 30, 19 of 20
     - 30 of 30, 20 of 20
   * - drc, lvs, routing, electrical
     - electrical failed on one pin
     - all passed

Power rose by 3.5 mW, nearly all of it in the clock: the root tree now reaches 1,471 gate copies every cycle, where the stock tree's 2,319 buffers sat mostly behind the gates and were still while their gates were shut. The tile's IR drop stays within its 0.4% share.

Open
----

- Hold at FF is +4.6 ps on the bus input ``xbus_in[0]``, against the 6 ps that the specification asks of the tile (section Timing budgets). The path runs from the port, budgeted at 0 ps after the mean clock arrival, to a bus register whose clock is 25 ps after the mean, since the free registers are delayed to the gated ones' mean. A hold buffer on the few bus inputs under 6 ps, by the same ECO stage, is the next step. It changes the tile's view, so the top must then be built again.
- Hold buffers are 1,542 against the aim of a few hundred. Of the 1,227 hold chains after the tree, 543 end at scan inputs between flops of different clock nets (2,414 such links), and 669 at the bus and record registers and the output buffers, whose port budgets start at the mean clock arrival with no delay outside. Reordering the chains after the tree, by leaf, is the next step for the first group.
