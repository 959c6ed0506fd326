Tile clock tree
===============

The tile's tree was built from ``clk`` with LVT buffers (BUFx4, BUFx8, BUFx12) on an M5 wire model, after detailed placement at 1.111 ns. Every figure below is at SS with placement parasitics, propagated clocks and 5% derates, before any repair after the tree.

The first run, on commit 08aafea, missed setup by 125 ps at the enables of the condition-bit clock gates.

.. code-block:: text

   Clock clk_core
    299.58 source latency u_row_table.m_alloc[6]_reg/CLK ^
   -137.19 target latency u_row_table.g_entry[6].u_data_gate.u_icg/CLK ^
   -------
    192.39 setup skew
   worst endpoint u_row_table.g_entry[5].u_condition_gate.u_icg/ENA

The tree builder puts each of the 305 clock gates at the root of a gated branch two buffers deep, so a gate's clock arrives about 160 ps ahead of the registers that launch its enable. The condition gates took the sweep's write decision, which settles at the end of the sweep's last stage. Commit 01fad9b opens those gates on the select alone and holds the bits through the data path when the sweep drops its item. The worst slack then moved to the data inputs of the reported bits.

Five further builds of the tree on the same placement tried to close the gap between the gates' clocks and the registers'. None did, and two were worse.

.. list-table::
   :header-rows: 1

   * - Tree
     - Skew (ps)
     - Setup WNS (ps)
     - Setup TNS (ns)
     - Hold WNS (ps)
   * - stock clustering, BUFx4 to BUFx12
     - 204.9
     - -69.2
     - -71.1
     - -51.0
   * - levels balanced across the gates, no BUFx12
     - 210.2
     - -79.8
     - -71.9
     - -48.5
   * - no sink clustering
     - 227.8
     - -85.7
     - -83.8
     - -54.7
   * - gates' insertion delay ignored
     - 200.8
     - not read
     - not read
     - not read
   * - gates sized x2, x3 or x5 for their loads, no tree behind them
     - 246.1
     - -93.5
     - -64.6
     - -188.9
   * - as above, gates' insertion delay ignored
     - 336.6
     - -92.6
     - -32.8
     - -283.3

A gate that drives its registers directly, up to 72 of them spread along a table, adds about 216 ps of wire and slew behind it, which is worse than the buffered branch. The stock tree was kept. Closing the remaining 70 ps needs the gated registers grouped by gate in placement or the enables computed a cycle earlier, and neither is done yet.

The clock tree and its buffers took the tile from 53.8% to 57.2% of the core before repair. The outline now allows 1.19 rather than 1.13 for growth, so the core is larger from commit 899e74a on.
