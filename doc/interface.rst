Elver-FPC interface
===================

Elver-FPC takes fail records from the capture front-end on a 512-bit AXI4-Stream, classifies them in eight tiles, one for each DUT channel, and returns a result word on a 64-bit AXI4-Stream whenever a fail signature meets a programmed template. This document gives everything that you can see at the ports and program in the registers. The block's structure and the derivation of its sizes are in the specification.

Clocks and resets
-----------------

The block has one functional clock and one test clock.

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - ``clk_core``
     - 900 MHz (1.111 ns)
     - every functional register
   * - ``scan_clk``
     - 200 MHz (5 ns)
     - scan capture, and the source of the four shift phases, only while ``test_mode`` is high

``rst_n`` is asserted low and may be asserted and released at any time with respect to ``clk_core``. It is synchronized inside the block by two flops. ``clk_core`` must run while ``rst_n`` is low, for at least 8 cycles.

Top ports
---------

Every port is sampled or driven on the rising edge of ``clk_core`` unless the table says otherwise.

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Description
   * - ``clk_core``
     - in
     - 1
     - functional clock
   * - ``rst_n``
     - in
     - 1
     - reset, asserted low, asynchronous at the pin
   * - ``s_fail_tdata``
     - in
     - 512
     - eight 64-bit lanes, lane j in bits ``64j+63 .. 64j``
   * - ``s_fail_tuser``
     - in
     - 9
     - bits 7 to 0 mark the lanes that hold a record or a configuration word, bit 8 marks a configuration beat
   * - ``s_fail_tvalid``
     - in
     - 1
     - beat valid
   * - ``s_fail_tready``
     - out
     - 1
     - the block takes the beat, driven from a register
   * - ``m_result_tdata``
     - out
     - 64
     - result or status word
   * - ``m_result_tvalid``
     - out
     - 1
     - word valid, driven from a register
   * - ``m_result_tready``
     - in
     - 1
     - the receiver takes the word
   * - ``xbus_w_in``, ``xbus_e_in``
     - in
     - 264 each
     - expected-data bus of the west and east tile columns
   * - ``xbus_w_out``, ``xbus_e_out``
     - out
     - 264 each
     - the same buses, four ``clk_core`` cycles later
   * - ``scan_clk``
     - in
     - 1
     - test clock
   * - ``test_mode``
     - in
     - 1
     - selects ``scan_clk`` as the root clock, static during a test
   * - ``scan_en``
     - in
     - 1
     - requests shift, sampled by the test clock controller
   * - ``scan_slot``
     - out
     - 1
     - high during the first ``scan_clk`` cycle (slot 0) of each 10 ns shift cycle
   * - ``scan_in``
     - in
     - 70
     - chain inputs, chain 8t+c is chain c of tile t, chains 64 to 69 are the top's
   * - ``scan_out``
     - out
     - 70
     - chain outputs, numbered as ``scan_in``

Both streams follow AXI4-Stream. A beat or word passes in a cycle in which valid and ready are both high. Once ``m_result_tvalid`` is high, it stays high and ``m_result_tdata`` stays unchanged until the word is taken. ``s_fail_tready`` may rise and fall whether or not ``s_fail_tvalid`` is high.

Lane j always goes to tile j. Tiles 0 to 3 are the west column (``u_tile_w0`` to ``u_tile_w3``, tile 0 at the south) and tiles 4 to 7 are the east column (``u_tile_e0`` to ``u_tile_e3``). ``xbus_w_in`` passes through tiles 0 to 3 and leaves as ``xbus_w_out``, ``xbus_e_in`` passes through tiles 4 to 7 and leaves as ``xbus_e_out``. Each tile adds exactly one register stage and no logic, so each output bit equals its input bit four cycles earlier.

Fail record
-----------

A record beat has ``s_fail_tuser[8]`` low. Each lane j whose ``s_fail_tuser[j]`` is high holds one fail record for tile j. Other lanes are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:60
     - bank
     - DUT bank
   * - 59:44
     - row
     - row address
   * - 43:32
     - column
     - column address
   * - 31:0
     - dq
     - one bit for each failing DQ

A record with a dq of zero is processed like any other.

Configuration word
------------------

A configuration beat has ``s_fail_tuser[8]`` high. Each lane j whose ``s_fail_tuser[j]`` is high holds one configuration word for tile j. Bits that the table does not name are ignored.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:60
     - op
     - 1 template write, 2 table clear, 3 status read, 4 counter clear, 5 counter clear by mask (from release 1.1), other values do nothing
   * - 59:56
     - template
     - template index, for op 1
   * - 55
     - enable
     - template enable, for op 1
   * - 54:52
     - class
     - shape class, for op 1
   * - 13:8
     - width
     - minimum DQ width, for op 1
   * - 7:0
     - threshold, mask
     - count threshold, for op 1; counters to clear, for op 5 (bit k clears counter k)

Ops 1 and 2 act in tile j. Ops 3, 4 and 5 act in the top. A beat with op 3 in one or more lanes makes one status read. A beat with op 4 in one or more lanes clears all eight shape counters. From release 1.1, an op-5 word clears counter k for each bit k of its bits 7:0 that is set, so that a test program can restart some counters and keep the others' counts. A mask of zero clears nothing. The counters that a beat clears are those named by any of its op-4 and op-5 words. A beat that holds a read and a clear makes the read first, so that the status words show the counts before the clear.

Shape classes
-------------

.. list-table::
   :header-rows: 1

   * - Code
     - Class
     - Items the template is tested on
     - Shape
   * - 0
     - single bit
     - single-bit entries
     - one address
   * - 1
     - row
     - row entries
     - one row
   * - 2
     - column
     - column entries
     - one column
   * - 3
     - cross
     - row and column entries
     - a row entry and a column entry in one bank
   * - 4
     - sense amplifier
     - column entries
     - two column entries in one bank whose columns differ only in bit 0
   * - 5
     - block
     - histogram bins
     - one bin
   * - 6
     - decoder open
     - row entries
     - two row entries in one bank whose rows differ in exactly one bit
   * - 7
     - none
     - nothing
     - never fires

Decoder open follows the analysis of open defects in NAND-type wordline decoders in "Test and Testability Techniques for Open Defects in RAM Address Decoders" (Sections 3 and 4.2): an open in one decoder branch makes the selected row also read or write a row whose address differs in one bit, so both rows fail together.

Tile state
----------

Each tile holds the following state. ``ENTRIES`` is 16 (see the specification for its choice).

.. list-table::
   :header-rows: 1

   * - Table
     - Entries
     - Each entry holds
   * - row table
     - ``ENTRIES``
     - valid, bank, row, count, dq mask, a condition bit and a reported bit for each template
   * - column table
     - ``ENTRIES``
     - valid, bank, column, count, dq mask, condition and reported bits
   * - single-bit list
     - ``ENTRIES``
     - valid, bank, row, column, count, dq mask, condition and reported bits
   * - region histogram
     - 64 bins
     - count, condition and reported bits
   * - templates
     - 16
     - enable, class, minimum DQ width, count threshold
   * - overflow flags
     - 3
     - one for each table, set by its first miss

Counts are 8 bits wide and saturate at 255. The dq mask of an entry is the OR of the dq fields of every record counted in it. The DQ width of an entry is the number of ones in its dq mask. Bin ``8*row[15:13] + column[11:9]`` covers every bank.

Record processing
-----------------

Each tile processes its records one at a time in stream order, and the outcome is exactly as if each record saw every change that the records before it made. No spacing between records changes any outcome. For a record with bank b, row r, column c and dq d, the tile does the following.

1. Row. If a valid row entry holds (b, r), its count is incremented and d is ORed into its mask. Otherwise, if a single-bit entry holds bank b and row r with a column other than c, and the row table has a free entry, that single-bit entry is promoted: a new row entry (b, r) is allocated with the single-bit entry's count plus one and its mask ORed with d, and the single-bit entry is cleared.
2. Column. The same, with the column table and (b, c).
3. Single bit. If neither step 1 nor step 2 counted the record (a promotion counts it), and a single-bit entry holds (b, r, c), that entry is counted. If nothing has counted the record yet, a new single-bit entry (b, r, c) is allocated with count 1 and mask d.
4. Bin. The record's bin is incremented unless its row entry already held, before this record, a count at or above the threshold of an enabled row template, or its column entry did so for an enabled column template. A row or column entry allocated by this record's promotion does not stop the bin.

A new entry always takes the free entry of lowest index. When several single-bit entries could be promoted in one step (possible only after a table was full), the one of lowest index is promoted. A promotion that finds its row or column table full is a miss of that table, and the single-bit entry stays. A single-bit allocation that finds the list full is a miss of the list. A miss changes nothing else. No entry is ever evicted.

Both promotions can happen for one record. A cleared single-bit entry loses its condition and reported bits.

Templates and results
---------------------

The condition of template t on an item is true when the template is enabled, its class applies to the item (see the table of shape classes), the item is valid, the item's count is at or above the threshold, and, for entries, the DQ width is at or above the minimum width. A bin is valid while its count is not zero, and the width is not tested on bins. A block template with a threshold of 0 therefore fires on a bin's first fail, exactly as one with a threshold of 1 does, and never on an empty bin.

After each record, the tile tests every enabled template on the items that the record counted or allocated (its row entry, column entry, single-bit entry and bin), against the reported bits as they stood before the record. Template t fires on such an item when all of the following hold.

* Its condition on the item is true after the record.
* The item's reported bit for t is clear.
* For cross, sense amplifier and decoder open, at least one partner of the item holds the condition. A partner counted by the same record counts with its new values. Any other partner counts by its stored condition bit, which is current except after a write of that template, until the sweep has visited the partner or a record has counted it.

Partners are the column entries of the same bank for a row entry (cross), the row entries of the same bank for a column entry (cross), the column entry of the same bank whose column differs only in bit 0 (sense amplifier), and the row entries of the same bank whose rows differ in exactly one bit (decoder open).

When t fires, the item's reported bit for t is set. For a two-entry shape, the reported bit for t is also set on every partner whose stored condition bit for t is set. So every single shape is reported once for each template, and a two-entry shape is reported once for each entry that completes it.

A record that fires at least one template, or that makes the first miss of a table since the last clear or reset, gives exactly one result word. A record gives no other word.

A template write clears the condition and reported bits of that template on every item, in the same cycle as the new setting takes effect. The background sweep then finds the shapes that the new setting makes true.

The background sweep
--------------------

The sweep visits the single-bit entries, row entries, column entries and bins in turn, one item a cycle, ``3*ENTRIES + 64`` cycles a pass, and runs all the time. On each valid item it recomputes the condition bits from the current templates and fires every template whose condition is true, whose reported bit is clear and, for a two-entry shape, that has a partner whose stored condition bit is set. When any template fires, it gives one sweep word.

The sweep never reports a shape that the record path has reported, and the record path never reports one that the sweep has reported. Where both would report one shape in the same cycle, the record path reports it. In a cycle in which the record path fires a two-entry template on a partner of the sweep's item, the sweep leaves that template on the item to the record path or to its next visit. The sweep drops its item, without any effect, when a record counts, allocates or clears that item or a configuration word takes effect while the sweep is working on it. A dropped item is visited again in the next pass. A record word never makes the sweep drop its item, because a record word and a sweep word of the same cycle both enter the tile's result queue, the record word first. The sweep reads no new item while the result queue is nearly full (``rec_hold``), and the items that it has read still give their words.

A shape that only a template write makes true is therefore reported by the sweep within two passes (224 cycles at 16 entries) of the write, or within three where the record path fires that template on a partner of the item in the cycle of a visit, unless a record reports it first, while ``m_result_tready`` is high and no other tile's or status words wait for the output. You should not rely on the order of sweep words against record words.

Result word
-----------

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:61
     - kind
     - 0 record result, 1 sweep of a single-bit entry, 2 sweep of a row entry, 3 sweep of a column entry, 4 sweep of a bin, 7 status word
   * - 60:58
     - tile
     - the tile that gave the word
   * - 57:54
     - bank
     - the record's bank, or the entry's bank, 0 for a bin
   * - 53:38
     - row
     - the record's row, the entry's row, 0 for a column entry, ``{bin row, 13'b0}`` for a bin
   * - 37:26
     - column
     - the record's column, the entry's column, 0 for a row entry, ``{bin column, 9'b0}`` for a bin
   * - 25:23
     - overflow
     - first miss since the last clear of the single-bit list (bit 23), the row table (bit 24) and the column table (bit 25), in record results only
   * - 22:16
     - class mask
     - bit k set when a fired template has class k
   * - 15:0
     - template mask
     - bit t set when template t fired

Status word
-----------

A status read gives eight status words, in counter order, with kind 7.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
     - Description
   * - 63:61
     - kind
     - 7
   * - 60:58
     - counter
     - 0 to 6 the shape classes of the same codes, 7 the table misses
   * - 57:32
     - zero
     -
   * - 31:0
     - value
     - counter value

The top counts every result word (kinds 0 to 4) that leaves ``m_result_tdata``: class counter k by one for each word with class mask bit k set, and counter 7 by one for each overflow bit set. Status words are not counted. The counters are 32 bits wide and wrap. A status read copies all eight counters in the cycle that its beat leaves the top's input register. So when you read while no record is in flight and no word is waiting, the counts are those of every word that you have received. A counter clear (op 4, or op 5 from release 1.1) acts in the same cycle, after any read in the same beat. A cleared counter restarts from the result word taken in that cycle. A counter that the clear does not name counts that word as usual.

Up to two status reads can wait for the output. A read waits from the cycle in which its beat is taken through the first cycle in which its last word is on ``m_result_tdata``. While two are waiting, ``s_fail_tready`` is low, so that no read is ever lost. Status words and result words share the output in an order that the block chooses, but the eight words of one read stay together and in order.

Ordering
--------

* Results of one tile leave in the order in which the tile gave them. Results of different tiles can leave in any order.
* A configuration word acts when it reaches the tile's classify stage. Every record ahead of it in the stream is processed under the old settings, and every record behind it under the new ones, whatever the spacing.
* A table clear empties the row table, column table, single-bit list and histogram, and clears every condition, reported and overflow flag. Templates keep their settings.
* Records from one beat reach the tiles in the same cycle. Every lane is independent.

Flow control
------------

The block takes a record for every tile in every cycle while ``s_fail_tready`` is high, so it sustains eight records a cycle, 7.2 G records/s at 900 MHz. ``s_fail_tready`` is low while any of the following holds.

* Any tile's result queue is nearly full (``rec_hold``).
* Two status reads are waiting.
* Any part of the block is in reset, and until every tile has left reset.

A record that crosses a threshold has its result taken from ``m_result_tdata`` at the 11th rising edge of ``clk_core`` after the one that takes its beat, when the output is free and ``m_result_tready`` is high. The limit is 12, counted the same way. This holds for every record of a burst in one tile as well, because a tile can send a word in every cycle.

When ``m_result_tready`` is low, results wait in the tiles' result queues and the top's buffers. Each tile's queue has 16 entries, and the top holds six words for each tile. ``s_fail_tready`` falls early enough that no result is ever lost, whatever the pattern of ``m_result_tready``.

Reset
-----

The block has one reset domain for its functional logic, the core reset from ``rst_n``. The test clock controller has its own reset, which is ``test_mode`` low.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it does
   * - core reset (``rst_n`` low)
     - clears every table, bin, flag, template (all disabled), queue, buffer and counter, drops any waiting status read and ``m_result_tvalid``, and holds ``s_fail_tready`` low
   * - test controller reset (``test_mode`` low)
     - returns the controller to functional clocking with ``scan_slot`` low, shift off and no capture pending, and touches no functional state

Counting the cycle that starts at the first rising edge of ``clk_core`` to see ``rst_n`` low as cycle 1, ``s_fail_tready`` is low from cycle 3 and ``m_result_tvalid`` from cycle 4, because of the two synchronizer stages. So ``s_fail_tready`` goes low one cycle before any other register is reset, and no beat is taken into a register that is being reset. It rises again only after every tile has left reset, within 9 cycles after ``rst_n`` rises. The first beat that the block takes after a reset is processed normally. The bus registers have no reset and keep passing the buses during a reset.

A reset in mid-traffic loses the records and results in flight. No partial word leaves the block.

Test
----

Shift and capture are controlled by the test clock controller from ``scan_en``. Only ``scan_clk`` runs, with ``test_mode`` high. The specification gives the tester protocol, the phase timing and the chain lengths.

.. list-table::
   :header-rows: 1

   * - Shift cycle slot
     - ``scan_clk`` half
     - Rows that shift
     - Time into the shift cycle
   * - 0
     - high
     - row 0 (tiles 0 and 4) and the top
     - 0 ns
   * - 0
     - low
     - row 1 (tiles 1 and 5)
     - 2.5 ns
   * - 1
     - high
     - row 2 (tiles 2 and 6)
     - 5 ns
   * - 1
     - low
     - row 3 (tiles 3 and 7)
     - 7.5 ns
