Elver-FPC specification
=======================

Elver-FPC is the fail-pattern classifier of a memory-tester fail-capture ASIC. It sorts the fails of each DUT channel into row, column, single-bit and region signatures, and gives a result word whenever a signature meets one of 16 programmed templates. It is built in ASAP7 at 900 MHz as eight placed copies of one hardened tile, one for each DUT channel, plus top logic, with no macros. The ports, word formats, registers and ordering rules are in the Elver-FPC interface document, which this specification does not repeat.

Levels
------

.. list-table::
   :header-rows: 1

   * - Level
     - Module
     - Copies
     - Instances
     - Role
   * - tile
     - ``fpc_tile``
     - 8
     - ``u_tile_w0`` to ``u_tile_w3`` (tiles 0 to 3), ``u_tile_e0`` to ``u_tile_e3`` (tiles 4 to 7), index 0 at the south
     - one DUT channel
   * - top
     - ``fpc_top``
     - 1
     -
     - stream unpack, result merge, shape counters, clocks, reset and test control

The tiles are identical. Nothing in a tile depends on its position, so the top inserts the tile index into each result word.

Data flow
---------

The top registers each beat at the south edge and sends lanes j and j+4 up the spine to row j, where one spine register feeds the two tiles of the row. Each tile takes one record or configuration word every cycle and never stalls. Its results leave through a 16-entry queue, come back down the spine through one register for each row, and meet in a round-robin merge at the north end, followed by the output register.

The record path inside a tile has six stages.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - I (ingress)
     - registers the lane, decodes a configuration word (which acts only at C)
   * - M (match)
     - compares bank and row with every row entry, bank and column with every column entry, and the full address with every single-bit entry, and does the same with every entry that U writes in the same cycle, so that each record sees the tables in stream order; picks free entries; registers one-hot hit and partner vectors
   * - U (update)
     - increments the saturating counter of each entry that the record hits, ORs the DQ mask, allocates, promotes and clears entries, and increments the record's histogram bin
   * - E (evaluate)
     - computes the condition of each of the 16 templates on every item the record moved, from its new count and DQ width
   * - C (classify)
     - combines the conditions with the partners' conditions, tests and sets the reported bits, and forms the result word
   * - Q (queue)
     - writes the result queue, whose head register drives the tile's result port

Each entry has its own counter, so the select, increment and write-back of one entry sit in one cycle with no multiplexer in the loop, and the next record that hits the entry sees the new count. A configuration word that takes effect at C leaves every record ahead of it classified under the old settings.

The background sweep runs beside the record path in a three-stage pipeline of its own. It visits every entry and bin, one a cycle, and recomputes condition bits. Its last stage tests and sets reported bits in the same cycle as C, and C wins a tie. The sweep drops an item that the record path touched while the sweep held it, so it never undoes a newer update. Its word has a register of its own beside C and a write port of its own into the result queue, after the record word of the same cycle, so a record word never takes the sweep's place. A two-entry template that C fires on a partner of the sweep's item in the same cycle is left to C, because C may mark the item as that partner.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A record that crosses a threshold passes eleven registers on its way to the output: the input register, the row's spine register, I, M, U, E, C, Q, the result spine register, the merge buffer and the output register. Its result is therefore taken at the 11th rising edge after the one that takes its beat, within the limit of 12, when the output is free. A tile can send a word in every cycle (see Result flow control), so every record of a burst in one tile has the same latency. The evaluate stage was split from classify so that the condition test and the write-back of the reported bits each fit in one cycle.

Every tile takes a record in every cycle while ``s_fail_tready`` is high, so the block sustains eight records a cycle, which is 7.2 G records/s at 900 MHz.

Result flow control
~~~~~~~~~~~~~~~~~~~

A registered ready signal cannot cross the spine, because a word would be lost or repeated whenever ``m_result_tready`` changes while words are in flight. The result port of each tile therefore runs on credits. The merge holds a buffer of six words for each tile and returns one ``res_credit`` pulse for each word that it pops. A tile starts with six credits after reset, spends one for each word it sends and sends only while it holds one, so a buffer can never overflow. The credit loop is six cycles long. A word sent in cycle t passes the tile's result register, the row's result spine register and the merge buffer, the merge pops it in cycle t+3 when the output is free, and the merge's and the tile's credit registers return the credit in time to be spent in cycle t+6. Six credits therefore let a tile send a word in every cycle while the merge pops its words.

``m_result_tready`` arrives 445 ps into the cycle, too late to pass the merge's arbitration, pointers and credits. It therefore reaches only the output register and a skid register beside it. The merge pops a word whenever the skid register is empty, and a word popped in a cycle in which the output register holds a word that is not taken waits in the skid register. The merge flags the last word of each status read as it reaches the output register, and the input counts a read as waiting until that flag, one cycle after the word is on ``m_result_tdata``, so a read never leaves the count while its last word waits in the skid register.

A tile's queue must also never overflow, because the tile never stalls a record. ``rec_hold`` rises while the queue has fewer than 14 free entries. A record word and a sweep word can enter the queue in the same cycle, so at least 12 entries are free when ``rec_hold`` rises. After that, at most nine more records can still produce a word: seven are between the top's input register and C (input register, spine register, I, M, U, E, C), and two more beats are taken before the registered ``s_fail_tready`` falls. Each record gives at most one word. The sweep reads no new item while ``rec_hold`` is high, and the three items that it has read (in its second and third stages and its word register) give at most one word each. Nine and three words fill the twelve free entries.

Tile tables and sizing
----------------------

``ENTRIES``, the number of entries in each of the row, column and single-bit tables, is the only sizing parameter. It is set in the package ``fpc_pkg`` and no instance overrides it. It was planned at 24, and may lie between 16 and 32. The choice and the cell counts that led to it are recorded in the runs.

.. list-table::
   :header-rows: 1

   * - Item
     - Bits each
     - Count at 16 entries
     - Flops
   * - single-bit entry
     - valid 1, bank 4, row 16, column 12, count 8, mask 32, condition 16, reported 16
     - 16
     - 1,680
   * - row entry
     - valid 1, bank 4, row 16, count 8, mask 32, condition 16, reported 16
     - 16
     - 1,488
   * - column entry
     - valid 1, bank 4, column 12, count 8, mask 32, condition 16, reported 16
     - 16
     - 1,424
   * - histogram bin
     - count 8, condition 16, reported 16
     - 64
     - 2,560
   * - template
     - enable 1, class 3, width 6, threshold 8
     - 16
     - 288
   * - result queue
     - 64
     - 16
     - 1,024
   * - bus register
     - 1
     - 264
     - 264

With the pipeline and control flops, the synthesized tile holds 8,990 flops and about 45,600 cells at 16 entries, where an early synthesis at 24 entries gave 54,091 cells. The plan's estimate of 26,000 cells left out the condition and reported bits, which with their set, clear and read logic make up most of the difference. The tile's ceiling is 52,000 cells.

The top synthesizes to 14,044 cells, 5,491 of them flops, against the plan's estimate of 15,000 and the ceiling of 30,000. Its flops are the ingress lane registers and flags (523), the spine rows' record and result stages (1,024), the result merge's six words for each tile, its output and skid registers (3,149), the shape counters with their two snapshot buffers (777), and the test clock controller and reset synchronizer (18). Nearly all of them hold words in flight, which need at most a multiplexer or an enable each, so the top has about 1.5 logic cells for every flop against about 4 in the tile, whose tables are searched and updated every cycle.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Modes
   * - ``clk_core``
     - port ``clk_core``
     - 1.111 ns
     - func
   * - ``scan_clk``
     - port ``scan_clk``
     - 5 ns
     - capture, shift
   * - ``shift_ph0`` to ``shift_ph3``
     - row taps (and the top tap for ``shift_ph0``), generated from ``scan_clk``
     - 10 ns
     - shift

A root clock multiplexer at the center of the spine selects ``scan_clk`` while ``test_mode`` is high, else ``clk_core``. One balanced trunk carries the root clock to five taps, one at the center of each row and one for the top's own registers. Each tap holds a clock gate on the root clock, a clock gate on the inverted root clock, and an OR gate that joins them. The test enables of both tap gates are tied low, so that only the test clock controller opens them.

.. list-table::
   :header-rows: 1

   * - Mode
     - Plain gate
     - Inverse gate
     - Tap clock
   * - func
     - open every cycle
     - shut
     - ``clk_core``
   * - capture
     - one pulse for each capture window
     - shut
     - ``scan_clk`` pulses
   * - shift, rows 0 and 2 and the top
     - high half of alternate ``scan_clk`` cycles
     - shut
     - ``shift_ph0``, ``shift_ph2``
   * - shift, rows 1 and 3
     - shut
     - low half of alternate ``scan_clk`` cycles
     - ``shift_ph1``, ``shift_ph3``

The timer cannot see through the controller's registers that a gate is shut. The constraints of each mode therefore hold the output of each shut gate at 0 by case analysis. Without that, every register would also be timed against the opposite edge of the root clock, with half the period.

At the tile level, the tile's one clock port ``clk`` is named ``clk_core`` in func, ``scan_clk`` in capture and ``shift_ph`` in shift.

Functional clock gates use the kit's integrated clock gate behind the wrapper ``fpc_clk_gate``. They gate the table entries, bins, templates and queue entries, which are idle in most cycles. Their test enable is the internal shift enable.

The registers of one table entry lie along the whole height of the tile, because each bit is placed beside the same bit of the other entries. After placement, each clock gate therefore gets a copy for every cluster of up to 16 of its registers within 30 um (half-perimeter), placed at the cluster and sized for its load: one register and each 4 um of the cluster's span count as one load, and a copy takes ICGx2 up to 10 loads, ICGx3 up to 20 and ICGx4 above. The tile's 305 gates become about 1,470. The tree is built on the root clock alone, so that each copy drives its registers directly, and the free registers of each leaf are then delayed by one buffer to the gated registers' mean arrival. The scan chains keep the flops of one gated net, and the free flops of each 10 um square, together, so that a chain rarely changes clock branch and its links need few hold buffers.

Test
----

Scan chains
~~~~~~~~~~~

Every flop except those of the test clock controller is a scan flop. Each tile has eight chains and the top six, stitched by location after placement. Each chain lies within one clock group (one row, or the top), so no chain crosses a phase and no chain needs a lockup latch. The chains of each level are balanced within 2% of each other. The tile chains are about 8,990 / 8, or 1,124 flops each, and they set the shift time. The top holds about 5,490 flops, of which the test clock controller's are not scanned, so its six chains are about 900 flops each. They are shorter because the top holds fewer flops, and no logic is added to lengthen them. A requirement of 2% across all 70 chains cannot be met without such logic, so it is held at each level.

The top's chains begin and end at the flops nearest their ports, which lie in the middle channel beside the root clock. Registers there arrive close to the mean arrival of the top's registers, from which the port budgets count, whereas a chain end placed only by location could fall at a result merge register far up the spine, whose gated branch arrives later than the port-skew limit allows. Each tile chain's ports lie in the channel, or the margin above or below the columns, that is nearest the tile pin that they reach.

Chain ``8t + c`` is chain c of tile t, and chains 64 to 69 are the top's. A chain of tile t shifts on the phase of its row, which is t mod 4. The top's chains shift in slot 0 with row 0.

Test clock controller
~~~~~~~~~~~~~~~~~~~~~

The test clock controller runs on the root clock and is not scanned. It is held in reset while ``test_mode`` is low, and in that state it opens every plain tap gate in every cycle, so the block runs on ``clk_core``. While ``test_mode`` is high it divides ``scan_clk`` into 10 ns shift cycles of two ``scan_clk`` cycles, slot 0 and slot 1, and drives ``scan_slot`` high during slot 0.

The controller drives an internal shift enable to every scan flop, to every functional clock gate's test enable and to each tile's ``scan_en`` port. The ``scan_en`` pin only requests shifting. The shift enable rises before the first phase 0 pulse of a load and falls only after the last phase 3 pulse, before any capture pulse. So every row shifts with the enable high and captures with it low, even though the four rows pulse at different times.

Tester protocol
~~~~~~~~~~~~~~~

You hold ``test_mode`` high and run ``scan_clk`` at 5 ns throughout a test. The controller samples ``scan_en`` at the ``scan_clk`` rising edge that starts slot 0, which is the edge at which ``scan_slot`` rises, so you change ``scan_en`` only while ``scan_slot`` is low.

.. list-table::
   :header-rows: 1

   * - Step
     - Rule
   * - entry
     - After ``test_mode`` rises, all five taps pass three ``scan_clk`` pulses with the shift enable low. The third is the first rise of ``scan_slot``, which starts shift cycle 0. The first shift can be cycle 1.
   * - shift
     - A high sample in cycle n makes cycle n+1 a shift cycle. Row 0 and the top pulse at 0 ns, row 1 at 2.5 ns, row 2 at 5 ns and row 3 at 7.5 ns, each pulse 2.5 ns wide.
   * - shift enable
     - It rises at the edge that starts slot 1 of cycle n, 5 ns before the first phase 0 edge. It falls at the start of the first cycle without shift, 2.5 ns after the last phase 3 edge.
   * - drain
     - The first low sample after a shift cycle makes the next cycle a drain cycle, with no pulses. Its own sample is ignored, so a ``scan_en`` that rises during the drain does not cancel the capture.
   * - capture
     - Exactly one pulse on all five taps, through the plain gates, at the edge that starts the cycle after the drain cycle. That is 12.5 ns after the last phase 3 edge and 10 ns after the shift enable falls.
   * - after capture
     - The sample taken at the capture edge decides the next cycle. If it is high, shifting resumes in the next cycle. If it is low, the controller stays idle until it sees a high sample.

So ``scan_en`` low at two consecutive samples (20 ns) between loads gives exactly one capture. Each chain shifts once for each shift cycle, and ``scan_out`` of a chain in row k changes after the phase k edge, 2.5k ns into the shift cycle.

The controller takes ``test_mode`` through a two-flop synchronizer on the root clock. When ``test_mode`` falls, the root clock switches to ``clk_core`` at once, but the controller resets only at the third ``clk_core`` edge. During those three edges a tap can miss an edge or pass a short pulse, and from the fourth edge every tap follows ``clk_core``, with ``scan_slot`` and the shift enable low. A test leaves the functional state undefined in any case, so you hold ``rst_n`` low across the exit from test mode and for at least 8 ``clk_core`` cycles after it.

Reset
-----

``rst_n`` is asynchronous at the pin. A two-flop synchronizer on the top's tap clock turns it into a synchronous reset. Its output drives the ``s_fail_tready`` register directly, and the top's datapath and the row reset registers, which carry the reset to the tiles, take it one stage later. So ``s_fail_tready`` is low in the cycle before any other register is reset. It rises only after every tile has left reset, so no port accepts a transfer while the logic behind it is in reset. Every flop has a synchronous reset or none, because the ASAP7 scan flops have no asynchronous reset.

The test clock controller is reset while ``test_mode`` is low, through its own two-flop synchronizer, so its reset takes effect at the third root clock edge after ``test_mode`` falls. Its reset touches no functional state, and it returns every tap to ``clk_core``. A core reset during test mode resets the functional logic only when clock pulses reach it.

Floorplan
---------

Block
~~~~~

The tiles sit in two columns of four with the spine between them. The west tiles are placed with their spine side to the east, and the east tiles are the same abstract placed with orientation MY. Fail records enter and results leave on each tile's spine-side edge.

The spine carries the vertical nets of the records for the rows above any height and the results from the rows below it. Each row takes two lanes of 66 nets and returns two result ports of 65 nets plus the credit and hold lines, so any cut across the spine meets about 530 nets. M3, M5 and M7 give 27.8, 20.8 and 15.6 vertical tracks per um. At half of them for signals, the nets need 17 um, and the spine registers, the merge and the counters need room beside them. A spine of 24 um overflowed in global routing on M3 and M5 where the 504 result nets end in the merge and the shape counters, so the spine is 36 um wide.

The channels between the tiles of a column are 8 um, within the limit of 10 um. They carry only the bus between adjacent tiles, which crosses on the tiles' own pins, and the scan and test nets toward the west edge. The margins below and above the columns carry the chains of the lower half of row 0's tiles and the upper half of row 3's.

Tile
~~~~

Cell area grows from the scan netlist to the routed tile by 8 to 24% on this kit (repair, clock tree and taps). The core is the scan netlist's cell area times 1.155, divided by 0.57, at an aspect of about 1:1.6. The routed tile, with its clock gate copies, repair, tree and hold buffers, holds about 1.147 times the scan netlist's cell area, and the factor of 1.155 puts it between 56% and 57% of the core. The routed tile must use 56% to 57% of its core.

The placement density is 0.55, just above the utilization at placement, so that the cells spread over the whole core. At 0.62 the placer left the lower left of the bus strip empty, far from the spine-side pins, while the rest of the core ran above 57%.

Inside the tile the data flows away from the spine side and back. The ingress and the result queue sit next to the spine-side pins. Each table's comparators and counters sit beside its entries, so that only the registered record, the hit and partner lines and the write data cross the tile from the spine side (about 250 nets rather than the 1,900 stored address bits). The template unit, sweep and configuration registers lie toward the outer edge.

.. list-table::
   :header-rows: 1

   * - Pins
     - Edge
     - Window
   * - ``rec_*`` (``rec_hold`` included), ``rst_n``
     - spine side
     - lower half
   * - ``res_*``
     - spine side
     - upper half
   * - ``clk``, ``scan_en``
     - spine side
     - mid-height
   * - ``scan_in[c]``, ``scan_out[c]``
     - spine side
     - the eighth of the height in which chain c is stitched, ``scan_in`` at its lower end and ``scan_out`` at its upper end
   * - ``xbus_in``
     - south
     - outer 40% of the width
   * - ``xbus_out``
     - north
     - outer 40% of the width, each bit directly above its ``xbus_in`` bit

The bus register bank is held by a region at mid-height in the bus strip. The strip's placement density is lowered only as far as the bus needs, since the rest of the tile must then run denser.

Power
-----

Bumps at 50 um pitch cover the block, VDD and VSS alternating, so each rail's bumps are 70.7 um apart and each bump feeds about 5,000 um\ :sup:`2`. They feed M8 and M9, which carry power only. The tile's grid is M1 and M2 rails with M5 and M6 straps and pins on M6. The top adds M7, M8 and M9 over the whole die and connects to the tiles' M6 pins.

The limit of 3% per rail at 1.25 times the workload power is 2.4% at the workload power. It is shared as 0.4% in the tile and 2.0% in the top, because M9 is thin and the bump spacing dominates the top's drop. The top's IR analysis gives each bump as source points on the M9 straps under its pad footprint. Both workloads are analysed, the fail storm and scan shift with random load data.

Layers and cells
----------------

Tiles route on M1 to M6 and the top on M1 to M7, with M8 and M9 for power only. Flops and clock buffers are LVT. SLVT stays under 28% of the cells at each level and is used only where a path needs it.

Timing budgets
--------------

Every constraint is checked at SS, 0.63 V, 100 C for setup, and at SS and FF for hold, with 5% OCV, in every mode.

The tile is closed with margins for the top, where it is timed flat. Hold inside a tile reads 4 to 6 ps worse in flat timing than in the tile alone, so the tile's hold slack at FF must be at least 6 ps in every mode. Setup slack at SS must be at least 10 ps, which is the same 6 ps plus an estimated 4 ps for the difference between the tile's ideal clock driver and the row tap that drives it at the top. The flow repairs with 15 ps of setup margin and 10 ps of hold margin, since its parasitic estimates differ from sign-off's by a few ps.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - ``clk_core``
     - 1.111 ns, setup uncertainty 30 ps, hold uncertainty 10 ps
   * - ``scan_clk`` and the shift phases
     - 5 ns and 10 ns, setup uncertainty 150 ps, hold uncertainty 10 ps
   * - fail stream (``s_fail_*``)
     - input and output delay 500 ps
   * - results (``m_result_*``)
     - input and output delay 445 ps
   * - buses (``xbus_*``)
     - input and output delay 555 ps
   * - threshold to result
     - 12 cycles
   * - throughput
     - 8 records a cycle, 7.2 G records/s
   * - IR drop at workload power
     - tile 0.4%, top 2.0%

Final figures
-------------

The figures below come from run ``repair-2`` of the project's run records, which laid out both levels of the repaired design and signed each off in every mode.

Floorplan
~~~~~~~~~

- Tile: die 94.392 x 150.660 um (14,221 um\ :sup:`2`), core 93.528 x 149.580 um, 56.9% of the core in cells and taps after routing, 49,344 cells (taps and fill aside), 7.3% of them SLVT.
- Top: die 224.856 x 645.840 um (145,221 um\ :sup:`2`), spine 36.0 um, channels 8.1 um, 27,620 placed cells, 1.9% of them SLVT.

Clock tree
~~~~~~~~~~

- Tile, at its ``clk`` pin (``make tile-clock-report``): insertion delay 245.8 to 297.5 ps at SS (mean 274.1 ps, skew 51.6 ps) and 146.4 to 178.7 ps at FF (mean 160.4 ps, skew 32.3 ps), over 8,990 registers, 7,197 of them behind the 1,489 gate copies. No register clock pin exceeds 56.4 ps of slew at TT (limit 60 ps).
- Top, at the ``clk_core`` pin (``make top-clock-report``): mean arrival at the top's registers 656.5 ps at SS, 504.5 ps at TT and 418.3 ps at FF. The port registers lie within 35.8, 30.3 and 30.4 ps of that mean (limit 55.5 ps), the latest being result merge registers of tile 0 that end the top's chains, and no register clock pin exceeds 32.3 ps of slew at TT (limit 60 ps).

Power
~~~~~

.. list-table::
   :header-rows: 1

   * - Workload, TT
     - Tile power
     - Tile drop (VDD, VSS)
     - Block power
     - Top drop (VDD, VSS)
     - 1.25 x (tile + top), worst rail
   * - fail storm
     - 15.43 mW (clock 7.49 mW)
     - 0.34%, 0.39%
     - 131.5 mW
     - 1.01%, 0.96%
     - 1.69%
   * - scan shift
     - 5.42 mW
     - 0.04%, 0.04%
     - 46.0 mW
     - 0.33%, 0.32%
     - 0.47%

Release 1.1
-----------

Release 1.1 added the selective counter clear (op 5 of the configuration word) as an ECO on release 1.0's routed top, with release 1.0's tiles, ports, pins and clock tree. This section describes that ECO as it was made at commit 6c68335, where the patches under ``eco/`` applied to release 1.0's RTL and ``make eco-src`` copied the result to ``build/eco/src``. The present RTL carries op 5 itself, and the ECO's scripts and patches stay in the tree outside the build.

Logic
~~~~~

Release 1.0 decoded op 4 from the input ports into one clear register at the south end of the spine, whose output crossed the spine to the shape counters. Release 1.1 decodes op 4 and op 5 from the registered lane words, lane flags and configuration-beat flag, beside those registers, and sends eight clear lines north, one for each counter. Each counter's own line opens its clock gate and selects its restart. All inputs of the decode are registers of the same edge, so the clear acts in the same cycle as before and no register is added. The one-bit clear register goes.

Synthesis of the patched RTL gives 8,896 cells against release 1.0's 8,702, and one flop less (3,430). The ECO maps the decode by hand into 113 cells (three gates and eight AOI21 cells for each lane, two OR4 and one OAI21 for each counter, and one inverter for the beat flag). Each of the three gates that took the one-bit clear at the counters is copied once for every counter, 24 cells, and each line is repeated four or five times, 33 cells. So the ECO adds 170 cells and removes the 36 that it leaves without a load, within its limit of 400.

ECO flow
~~~~~~~~

``flow/top_func_eco.py`` runs on release 1.0's final top, as make builds it, with that top's parasitics:

#. The fillers are removed and incremental global routing is opened.
#. The clear register's fan-out is traced through its repeaters to the three gates that take it, and each gate's loads are sorted by the counter that they feed. A load that feeds more than one counter stops the run.
#. The decode cells are created beside each lane's registers, the line drivers and repeaters along the spine, and the gate copies at the centre of their loads. Every released load of a shared gate moves to its counter's copy.
#. The scan chain is closed round the clear register, through the hold buffer that followed it, and every released cell left without a load is removed, back along its inputs.
#. The new cells are legalized with every released cell locked, the wires of every net whose pins changed are removed, and those nets are routed again globally and in detail. Antennas are repaired, and the fillers are placed again.

Extraction, the final database, GDS and the views follow as for release 1.0's top. ``make eco-lines`` reports each line's slack and slew on the final extraction.

The lines are kept 8 um or more from the root clock's trunk, which runs north from the ``clk_core`` pin up the spine, because coupling to it delays every register's clock (design review FS-19). The decode and repeaters are SLVT cells, and the beat flag joins at each line's driver, because the lane registers are clocked 134 to 216 ps after the counters' clock gates (design review FS-18).
