Tile synthesis at 16 entries
============================

With ``ENTRIES`` at 16, the lowest accepted value, the tile synthesized to 41,405 cells, against 54,091 at 24 entries. It is still about 1.6 times the planned 26,000 cells, and within the tile's ceiling of 52,000. The flops, 8,449 of them, set the chain length to about 1,056 flops in each of the eight chains.

.. code-block:: text

   Chip area for module '\fpc_tile': 6066.840060
     of which used for sequential elements: 2463.728400 (40.61%)
   41405 cells

.. list-table::
   :header-rows: 1

   * - Cells
     - 24 entries
     - 16 entries
   * - flops
     - 10,801
     - 8,449
   * - clock gates
     - 353
     - 289
   * - logic
     - 35,036
     - 26,481
   * - inverters
     - 2,738
     - 2,295
   * - buffers
     - 5,163
     - 3,891
   * - total
     - 54,091
     - 41,405
   * - SLVT share
     - 12.1%
     - 12.0%
   * - cell area (um2)
     - 7,949
     - 6,067

The scan netlist's cell area sets the first tile outline: 6,067 um2 of logic, plus about 620 um2 for the scan flops' larger cells, times 1.13 and divided by 0.57, gives a core of about 13,250 um2, or about 91 by 146 um at 1:1.6.
