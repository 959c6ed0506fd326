Integration notes
=================

Elver-FPC is delivered as one hardened top block, ``fpc_top``, which contains eight placed copies of the hardened tile ``fpc_tile``. You place ``fpc_top`` as a macro in the fail-capture ASIC, connect its ports as the interface document describes, and supply it from the bump array above it.

Views
-----

``make signoff`` builds every view from a clean checkout. The layout, netlist and parasitics of each level are written to ``build/LEVEL/``, and its abstract and timing views to ``build/LEVEL/views/`` (``make tile-views``, ``make top-views``). The top is 223.992 x 644.760 um.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - ``6_final.gds``
   * - abstract
     - ``views/LEVEL.lef``
   * - timing, one file for each corner, in func with no driving cell on the clock
     - ``views/LEVEL_SS.lib``, ``views/LEVEL_TT.lib``, ``views/LEVEL_FF.lib``
   * - netlist with scan
     - ``6_final.v`` and the chain list ``scan_chains.txt``
   * - parasitics
     - ``6_final.spef``
   * - constraints
     - ``constraints/LEVEL_func.sdc``, ``LEVEL_capture.sdc``, ``LEVEL_shift.sdc``

Clocks and reset
----------------

Drive ``clk_core`` at 900 MHz and ``scan_clk`` at 200 MHz. ``scan_clk`` runs only in test, with ``test_mode`` high, and may be stopped otherwise. ``test_mode`` must change only while both clocks are low, because it switches the root clock multiplexer. ``rst_n`` may be driven from any source, since it is synchronized inside the block. Keep ``clk_core`` running for at least 8 cycles with ``rst_n`` low.

The block's input and output budgets count from the mean arrival of ``clk_core`` at the block's port registers. Balance your clock tree to the block's ``clk_core`` pin with the insertion delay that the block's Liberty view gives.

Test
----

The tester protocol for shift and capture is in the specification. The scan chains of each tile run on the shift phase of its row, so the chains of row k are loaded and unloaded at 2.5k ns into each 10 ns shift cycle. Use ``scan_slot`` to find slot 0. All 70 chains shift together, and the tile chains are the longest, so a load takes as many shift cycles as the longest tile chain has flops.

Power
-----

The block has one supply, VDD, and one ground, VSS, with straps on M8 and M9 that run over the whole die. Place bumps at 50 um pitch over the block, VDD and VSS alternating, so that each bump lands on the straps of its own net. The IR-drop figures of the block assume that pattern.
