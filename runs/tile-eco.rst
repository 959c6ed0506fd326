Tile timing ECO
===============

The routed tile of `tile-route` missed setup in func at SS by 34.3 ps on 441 of 18,171 endpoints. The worst path runs from ``u_column_table.e_same_bank[11]_reg`` to ``u_single_list.entry_reported[240]_reg``, whose clock comes through the clock gate ``u_single_list.g_entry[0].u_reported_gate`` 30 ps later than the launch clock but carries 24 stages of logic, ten of them LVT. A session that reads the routed database, the func constraints and the tile's own SPEF gave the same path to the picosecond:

.. code-block:: text

   -34.2661   slack (VIOLATED)
   worst slack max -34.3

The ECO is a stage of the flow (``flow/tile_eco.tcl``, commit 66b32cb) between detailed routing and the final stage. It reads the extraction of a session of its own, because extraction drops the router's patches from a database that is later written. In each round it takes the worst path to every endpoint within 5 ps of failing and swaps the LVT cells on it to their SLVT twins. Flops, clock gates and the clock tree keep their cells. The twins share footprint and pin shapes, so no wire moves and the tile is not routed again. After each batch of swaps the SPEF is read again, because a swap drops the parasitics of the cell's nets: without that, the first trial read -466.5 ps with no failing endpoint. A swap that takes a cell's hold slack below 5 ps, and lower than before, is undone.

.. code-block:: text

   eco: routed setup WNS -34.3 ps, TNS -4224.9 ps, 441 endpoints, hold WNS 3.7 ps
   eco: round 1 swapped 1946 cells, swapped back 0 for hold
   eco: round 1 setup WNS 4.1 ps, TNS 0.0 ps, 0 endpoints, hold WNS 3.7 ps
   eco: round 2 swapped 7 cells, swapped back 0 for hold
   eco: round 3 swapped 6 cells, swapped back 0 for hold
   eco: after the swaps setup WNS 6.4 ps, TNS 0.0 ps, 0 endpoints, hold WNS 3.7 ps
   final: setup WNS 6.4 ps, TNS 0.0 ps at SS
   final: hold WNS 14.2 ps at SS, 3.7 ps at FF

.. list-table::
   :header-rows: 1

   * - Figure
     - Routed tile
     - After the ECO
   * - setup WNS, func, SS (ps)
     - -34.3
     - +6.4
   * - setup TNS (ns)
     - -4.2
     - 0.0
   * - hold WNS, FF (ps)
     - +3.7
     - +3.7
   * - SLVT cells
     - 4.3%
     - 8.0%

A first version of the stage also split the loads of the one pin over its capacitance limit (``_61635_/Y``) with a buffer and routed the change incrementally. The detailed router stopped with ``DRT-1231 Pin u_histogram.bin_count[176]_reg/D does not have access point`` on a net that the ECO had not touched, and the flow's session sees no capacitance miss, since it loads the SS and FF libraries and the pin fails at TT and FF only. The split was dropped, so that pin stays over its limit.

The flow's own final report had read +162 ps of setup slack on the same routes, because it timed the layout straight after extraction. The final stage now reads its SPEF back first, and its figures agree with the ECO session's.

Sign-off
--------

A full sign-off run with ``--record`` on the tile after the ECO (flow of commit 66b32cb) passed 24 checks, among them drc, lvs, routing, power, ir, mutants and gatesim, met setup and hold in every mode at SS and FF, and wrote runs/signoff.csv:

.. code-block:: text

   figures: ... cell_area_um2=8104.1 power_mw=11.546 period_ns=1.111 setup_slack_ns=0.006393 hold_slack_ns=0.003361
   SIGNOFF FAIL fpc_tile (not signed off): 24 passed; failed: slack, record; open: electrical

Slack and record failed only on their pending rows, which no longer had anything under them and have been removed. Electrical stays open on the one pin over its capacitance limit, now 23.5 fF at TT and 24.54 fF at FF, since its loads went to SLVT. The staggered-shift simulation passed all 8 chains of the ECO netlist, and the floorplan check read an SLVT share of 8.0% and a utilization of 58.7%, which still fails the 57% target.
