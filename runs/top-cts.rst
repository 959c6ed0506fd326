Top clock tree
==============

The top's tree runs from the root multiplexer at the center of the spine through a balanced trunk to the five taps, and from each tap to its registers or its two tiles. Every run below used the top placed at 1.111 ns and the tile's timing views written from the tile's clock-tree database, at SS with placement parasitics and 5% derates. Five runs decided the flow.

The first run took views written from the placed tile, whose ``clk`` pin then drove every register directly. The view gave that pin 1,452 fF, so each row tap's branch reached its two tiles 2.8 ns late. Views must come from a tile with its own tree.

The second run listed only the root, the tap outputs and the row nets for the tree builder. It built no tree behind the top's 51 functional clock gates, so 160 status registers sat 2.5 ns behind the root, and hold repair stopped at its buffer cap (RSZ-0060). Every gate's branch is now listed.

The third run, with the gates' branches built, ran one branch from the top tap 235 um north and 156 um back south, because the tree builder treats clock gates as macros and clusters them over up to 290 um of the spine. Three settings were compared.

.. list-table::
   :header-rows: 1

   * - Tree
     - Top registers (ns from ``clk_core``)
     - Tile clock pins (ns)
     - Setup WNS (ps)
     - Hold WNS (ps)
   * - gate clusters of 4 within 40 um
     - 1.60 to 2.09, mean 2.03
     - 1.67 to 1.75
     - -171.9
     - -312.6
   * - gate clusters of 2 within 20 um, levels balanced
     - 1.59 to 2.07, mean 2.01
     - 1.66 to 1.74
     - -169.7
     - -269.4
   * - clusters of 4, gates' insertion delay ignored
     - 1.58 to 2.23, mean 2.07
     - 1.70 to 1.76
     - -142.1
     - -382.6

The tile clock pins lead the top's registers by about the tile's own insertion delay, as intended. The second setting was kept. The fourth run then showed 4,120 hold misses of up to 169 ps, nearly all at the scan enables of the top's registers.

.. code-block:: text

   u_spine_row2.g_side[0].result[51]$_DFF_P_/SE  476.6  307.4  -169.2 (VIOLATED)

The timer took the scan_clk edge that changes the test clock controller's shift enable for one that pulses the taps. The enable changes only at edges that pulse no tap and stays low in functional mode, as the clock-structure test asserts, so its hold is now checked against the edge before (commit a6a8456). In the fifth run 2,397 endpoints still missed hold, most of them inputs of the ingress registers, whose minimum input delay counts from the mean register arrival. Repair stopped at its default cap of 20% (3,844 buffers), so the top's cap is 60%.

.. list-table::
   :header-rows: 1

   * - After the tree and repair
     - Fifth run (cap 20%)
     - Sixth run (cap 60%)
   * - hold buffers
     - 3,844, stopped
     - 6,051
   * - hold WNS (ps)
     - -137.3
     - +9.7
   * - setup WNS (ps)
     - -163.1
     - -144.0
   * - setup TNS (ns)
     - not read
     - -8.8

The setup misses are the status counters' 32-bit increments (``u_status.g_counter[*].value``), whose registers sit late on the top's tree.
