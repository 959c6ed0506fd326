Tile synthesis at 24 entries
============================

The first synthesis of the whole tile, with ``ENTRIES`` at its planned value of 24, set the table size. Yosys mapped the tile to the ASAP7 LVT and SLVT libraries at SS.

.. code-block:: text

   Chip area for module '\fpc_tile': 7948.928520
     of which used for sequential elements: 3149.571600 (39.62%)
   54091 cells

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - flops
     - 10,801
   * - clock gates
     - 353
   * - logic
     - 35,036
   * - inverters
     - 2,738
   * - buffers
     - 5,163
   * - total
     - 54,091

The tile is about twice the planned 26,000 cells. Most of the growth is in the condition and reported bits (16 of each on every entry and bin) and the logic that sets, clears and reads them, which the plan's estimate left out. Because the count falls with the table size and 16 is the lowest accepted value, ``ENTRIES`` is set to 16, the value that brings the tile nearest to 26,000 cells. No function was added or removed to reach a size. The synthesis at 16 entries is recorded in its own run.
