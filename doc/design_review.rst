Design review
=============

The plan was reviewed twice against the requirements alone, by working concrete cases through it. Each row below is a fault that a case showed, with the fix that the design carries and the test or run that covers it. Rows DR-01 to DR-16 come from the first review, rows SR-1 to SR-6 from the second, and rows FS-1 onwards were found since, during the work, rows FS-18 to FS-21 while building release 1.1, rows FS-22 and FS-23 at the ports of release 1.1, and row FS-24 in the layout of their repair.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-01
     - Pair shapes and blocks were found only by the sweep, so a record that completes a cross waits about 146 cycles for its result, against the limit of 12.
     - high
     - M registers partner vectors, each item keeps condition bits for each template, and C reports every shape the record completes.
     - bench run ``latency``: cross, sense amplifier, decoder open and block each within 12 cycles
   * - DR-02
     - M's bypass caught only an exact address, so records (0,5,0) to (0,5,3) back to back left row 5 at count 3 with a stray single-bit entry.
     - high
     - M compares every entry that U writes in the same cycle with the same comparisons, and follows promotions.
     - bench run ``directed``: back-to-back bursts on one row and one column, and a promotion racing a column hit
   * - DR-03
     - A crossing defined on the count alone never fires for a row that reaches the minimum DQ width after its count.
     - high
     - A template fires when its whole condition holds and its reported bit is clear.
     - bench run ``directed``: width reached after the count
   * - DR-04
     - One reported bit for each shape class loses the second of two templates of one class.
     - medium
     - A reported bit for each item and template.
     - bench run ``directed``: two row templates on one entry, each reported once
   * - DR-05
     - The sweep read a reported bit two stages before setting it, so a record and the sweep both reported one bin.
     - medium
     - The sweep tests and sets reported bits in its last stage, in the cycle of C, and C wins a tie.
     - bench run ``sweep``: record and sweep meeting on one row entry and on one bin, with the shape counters checked
   * - DR-06
     - A registered ready across the spine repeats or loses words when ``m_result_tready`` changes.
     - high
     - Credit flow between the tiles and the merge, six words of buffer for each tile (FS-22).
     - bench run ``stalls``: random, burst and held-low stalls with every tile reporting
   * - DR-07
     - Every record incremented its bin, so one failing line also showed as blocks.
     - medium
     - A record increments its bin only while its row and column entries are below every enabled row and column threshold.
     - bench run ``directed``: a failing row and a failing column give no block, a cluster does
   * - DR-08
     - Tap gates with their test enable on ``scan_en`` pass no shift phase.
     - high
     - The tap gates' test enables are tied low.
     - clock-structure test (RTL): each row gets its phase, 2.5 ns apart. Staggered-shift simulation on the netlist (``make scan-sim``): on the placed top with the tile's clock-tree netlist, all 70 chains flush from all-zero, all-one and random starts, and each chain's ``scan_out`` moves only at its row's edge
   * - DR-09
     - The timer sees ``clk_core`` through each tap's idle gate and checks every path against the falling edge.
     - medium
     - Case analysis holds each tap's idle gate at 0 in every mode, with its reason.
     - sign-off of the routed tile and of the routed top in func, capture and shift at SS and FF: every setup check met at both levels, and every hold check but one top endpoint at FF (-11.2 ps, a credit line into a tile)
   * - DR-10
     - Status reads were not throttled, so words were lost with ``m_result_tready`` low.
     - medium
     - The top counts waiting reads, and ``s_fail_tready`` falls while two wait.
     - bench run ``status``: back-to-back reads with ``m_result_tready`` held low
   * - DR-11
     - ``s_fail_tready`` fell one cycle after reset, so a beat was taken into registers being reset.
     - medium
     - The synchronizer output drives the ``s_fail_tready`` register, and everything else takes reset one stage later.
     - bench run ``core_reset``: core reset alone in mid-traffic, and an access in the first cycle after
   * - DR-12
     - A tile outline sized from the synthesized area routes at 62 to 78% utilization.
     - high
     - The core is the scan netlist's cell area times 1.13, divided by 0.57, corrected by the first placed run.
     - the project's floorplan check. The first clock-tree run measured 57.2% before repair, so the outline allows 1.19 for growth. The routed tile still reads 58.7%, because hold repair added 7,001 buffers behind a clock tree with 205 ps of skew, and stands open
   * - DR-13
     - One IR source point for each bump reads about 3.3% drop in the top.
     - medium
     - The drop is split 0.4% to the tile and 2.0% to the top, and each bump is given as source points under its pad.
     - IR of the routed tile (fail storm 0.35% on VDD, against 0.4%) and of the routed top with 480 feed points for each rail (fail storm 0.88% on VDD, 0.78% on VSS, against 2.0%), and the scan-shift runs of both levels (see `top-route`)
   * - DR-14
     - Match logic beside the spine puts about 1,890 nets across one vertical cut.
     - medium
     - Each table's comparators and counters sit beside its entries.
     - the tile's global route after the clock tree and repair: no overflow on any layer (M3 at 68% of its capacity)
   * - DR-15
     - Chain lengths within 2% across all 70 chains cannot hold without added logic.
     - medium
     - The 2% is held at each level, and the specification states both lengths.
     - the project's chain-length check at each level: the tile's 8 chains of 1,116 to 1,117 flops, the top's 6 chains of 569 to 570
   * - DR-16
     - Slot 0 carries a tile pair and the top, about 27% of the flops.
     - low
     - None, because each chain must stay in one clock group.
     - shift-workload power and IR at the top (see `top-route`)
   * - SR-1
     - Shift cannot stop without a pulse reaching rows whose ``scan_en`` is already low, because the four phases follow each other with no gap.
     - high
     - The test clock controller drives an internal shift enable, which rises before the first phase 0 pulse and falls after the last phase 3 pulse.
     - clock-structure test (RTL): the shift enable is high at every pulse of each load, including the last row 3 pulse, and low at the one capture pulse. It fails on a controller that drops the enable early
   * - SR-2
     - A column match on a single-bit entry that U clears by promotion moved the record into an unrelated row entry.
     - high
     - A match on an entry that U clears is dropped. A new row or column entry is hit only by the record's own address.
     - bench run ``directed``: (R1,C1), then (R1,C2) and (R2,C1) back to back
   * - SR-3
     - A cross is missed when one record brings both of its entries to the threshold.
     - high
     - C tests partners after the record's update, including a partner moved by the same record.
     - bench runs ``directed`` and ``latency``: one record at the intersection
   * - SR-4
     - The sweep can set the reported bit of a new entry that reused the slot.
     - medium
     - The sweep drops an item that a record counts, allocates or clears while the sweep holds it, or that a configuration word changes.
     - bench run ``sweep``: a promoted entry's slot reused during a sweep
   * - SR-5
     - A rewritten template stays silent on items that reported under its old setting.
     - medium
     - A template write clears that template's condition and reported bits on every item.
     - bench run ``sweep``: a rewritten template reports again
   * - SR-6
     - The scan ports run on divided clocks but the tester cannot see which ``scan_clk`` cycle is slot 0.
     - medium
     - The output ``scan_slot`` marks slot 0, and the scan ports are constrained against the phase of their row.
     - clock-structure test (RTL): ``scan_slot`` is high exactly in slot 0. The early sign-off check holds the scan ports' budgets against their row's phase in shift mode
   * - FS-1
     - A block template with a threshold of 0 fires on every bin in the RTL, because the RTL treats every bin as valid, while the interface and the model count only bins with a nonzero count.
     - low
     - The sweep takes a bin as valid only while its count is not zero, as the record path and the model do, so a block template with a threshold of 0 fires on a bin's first fail and never on an empty bin.
     - bench run ``sweep``: block templates at thresholds 0 and 1 written before the fails, after them and across a table clear in every tile, first and last bins included. The run fails on the RTL before the fix with 512 sweep words for empty bins.
   * - FS-2
     - The tree builder puts each clock gate's clock about 160 ps ahead of its registers, and the condition-bit gates took the sweep's write decision, which settles late. The first tree missed setup by 125 ps at those gates.
     - high
     - The gates open on the select alone, and the bits hold through their data path when the sweep drops its item.
     - the bench (unchanged, passes) and the tile's clock-tree run
   * - FS-3
     - Hold repair adds 7,001 buffers to the tile (13% of its cells), the routed tile reads 58.7% against 57%, and setup in func misses by 34 ps. The registers of one table entry lie along the whole height of the tile, each gate drives them through a buffered branch, and the stitcher's snake joins flops of different branches in 7,504 of 8,925 links, 4,970 of which need hold buffers. (A gap of about 200 ps between gated and free registers, read first, came from a latency report with SS and FF loaded together. One corner at a time, the routed tile's registers spread over 58 ps at SS, gated and free alike.)
     - high
     - Each gate gets a copy for every cluster of up to 16 of its registers within 30 um, placed at the cluster, and the tree is built on the root net alone. The chains keep each gated net's flops, and the free flops of each 10 um square, together. Placement density follows utilization. Hold buffers fell to 1,542, the routed tile reads 56.5%, skew is 54.0 ps at SS and 38.5 ps at FF, and 536 cells were swapped to SLVT.
     - the tile's clock-gate run and its sign-off
   * - FS-4
     - Extraction drops the router's patches, so a database written after it loses 11,817 minimum-area fixes and the stream-out joins away short paths.
     - high
     - The final stage writes the database, netlist and DEF ahead of extraction.
     - sign-off's routing and lvs checks on the routed tile
   * - FS-5
     - The top's 6,051 hold buffers and its clock tree crowd a spine of 24 um, and its global route ends with 4,791 overflows at the merge and the shape counters.
     - high
     - The spine is 36 um wide, and the top's hold repair may use the HB delay cells, which took the hold buffers to 3,500.
     - the top's global and detailed routes: no overflow, no routing violation
   * - FS-6
     - The shape counters' 32-bit adders wait for ``m_result_tready``, which arrives 445 ps into the cycle, and miss setup by 110 ps.
     - medium
     - Each counter adds the step that the word carries, and the ready only opens its clock gate.
     - the bench (16 of 16 runs, 100% coverage), sign-off's equivalence check against the netlist of the old RTL, and the top's setup at global route (+3.9 ps)
   * - FS-7
     - The top's netlist has a single tie cell for all its constant loads, spread along the spine, and gives each of a tile's three constant outputs a net of its own, which the tile's one tie cell shorts.
     - medium
     - A tie cell for each constant load at the top, which cleared the tap gates' slew, and a tie cell for each constant output in the tile, given by the tile's repair stage. The outputs stay, so that the tile's result port keeps the whole result word of the interface. Dropping them would change the frozen RTL to save three tie cells.
     - sign-off's electrical and lvs checks of the routed top
   * - FS-8
     - The top's register tree leaves port registers up to 86 ps from the mean arrival at SS, against 55.5 ps, and some of its trunk buffers drive registers directly, with clock-pin slews up to 163 ps at TT against 60 ps.
     - medium
     - After the tree, registers on trunk or spread nets, or more than 40 um from their driver, go behind leaf buffers in groups within 30 um, placed at the registers, and port registers that arrive more than 20 ps early get a delay buffer on their leaf net. The distance rule came after a register of the result merge, 102 um from the buffer that drove it alone, read 77.2 ps at TT.
     - the top's clock reports after the tree and on the routed top (``make top-clock-report``: port registers from -25.6 to +54.9 ps at SS, clock pins at most 30.0 ps at SS and 21.0 ps at TT), and sign-off's clocks check of the top of run ``rebuild``, which passes
   * - FS-9
     - The top's scan chains pass through the reset synchronizer's first stage, which then feeds a scan input besides the second stage.
     - medium
     - Both synchronizer stages are left out of scan, as the test clock controller is. The chains stay at 569 to 570 flops.
     - the top floorplan check's synchronizer item (seen to fail on the top of run ``top-route``) and sign-off's crossings check
   * - FS-10
     - Sign-off's mutant draw found four faults that the bench missed: a class bit of one template index lost from record words, a row taken by the sweep as a decoder partner when it differs in two bits, a saturated count that drops when hit again, and stored condition bits cleared by a sweep visit that a configuration word blocks.
     - low
     - Directed sections in the cases: every template index alone in each class by records and by the sweep (``config``), rows two bits apart in every entry (``sweep``), cross partners held across a blocked sweep (``sweep``), and every entry counted past 255 (``overflow``). Two top mutants stay alive. The reset of one tile's template-write flag differs only in the second cycle of a reset, where every reader is masked, so it shows only with an ``rst_n`` pulse shorter than the 8 cycles that the interface requires. The shift enable held low in slot 0 changes only the scan chains, which the RTL does not have, so no port of ``fpc_top`` shows it in RTL. The clock-structure test catches it (48 of 143 checks fail).
     - sign-off's mutants check: tile 30 of 30 and 20 of 20, top 28 of 30 and 20 of 20

   * - FS-11
     - The tile's timing views leave out the 5% derates, which ``write_timing_model`` ignores, while flat timing derates the tile's own clock tree and data paths. The view of ``res_credit[7]`` into tile e3 read hold 12.4 ps better than flat timing.
     - high
     - The views script times every input without and with the derates and adds the difference to the model's setup and hold values.
     - flat timing against the views on the routed top (within 1 ps on five boundary paths)
   * - FS-12
     - No slew limit held the tiles' input pins, so a 277 um scan-input net on a BUFx3 reached tile e2 with 0.70 ns of slew at SS and missed setup in flat timing.
     - medium
     - The top's flow holds every pin, tile pins included, to the cells' 320 ps, and repairs slew after global routing with a 20% margin.
     - flat timing of the final top (setup met in every mode, ``scan_in[48]`` included), and sign-off's electrical check of the top of run ``rebuild``, which passes (design review FS-14)
   * - FS-13
     - Routed, the top's clock tree differs from its estimate by up to 30 ps between gated branches, so a top that met hold at global route missed it by 20.6 ps at FF on scan hops between ingress lanes.
     - high
     - An ECO stage on the routed top repairs hold with a 12 ps margin and setup by threshold swaps on the extracted parasitics, and routes the changed nets again. The margin covers the 4 to 6 ps by which flat timing reads hold into a tile worse than the tile's view, and the 5 ps by which sign-off read hold below the stage's own figure.
     - the top's ECO stage and sign-off of the top of run ``rebuild`` (hold met in every mode at SS, TT and FF)
   * - FS-14
     - The top's ECO stage repaired slew with repair_design on the routed parasitics. A repeater that it inserts has no parasitics for its new net until that is routed (EST-0027), so it was sized for no wire, and it took the delay cells that the top frees for hold repair as repeaters: the first final top's 17 ECO repeaters read up to 0.47 ns routed, and a development top's HB1xp67 repeaters 0.36 ns. Repair on placement estimates found none of the routed misses, even with a 25% margin.
     - high
     - The ECO stage bars the delay cells from repair_design, then steps up the driver of each net still over the limit less 10%, buffer, delay cell or inverter, on its routed wire. A second round, on the first round's extraction, steps up drivers alone, for the first round's repeaters.
     - a development top (five HB1xp67 repeaters stepped up to BUFx3, none left over the limit less 10%), and sign-off's electrical check of the top of run ``rebuild``, which passes at SS, TT and FF
   * - FS-15
     - Flat timing counted the top's port budgets from the mean arrival of all registers, tiles included, 40 ps before the mean of the top's own registers from which sign-off counts them, and so read hold on the block's bus inputs into tiles w0 and e0 up to 33.5 ps short. The budgets are the integrator's, set at the top.
     - medium
     - The top's constraints take each budget's reference register from ``budget_reference``, which gives at_mean_arrival's choice at sign-off. Flat timing first finds those registers in an OpenROAD session of the top's own database, where the tiles are macros as at sign-off, and hands them to its flat session. A name that is not exactly one pin stops the session.
     - flat timing of run ``rebuild`` in every mode at SS and FF, and the reference session seen to stop on a register name that does not exist
   * - FS-16
     - The tile signed off with +4.6 ps of hold at FF on a bus input, against the 6 ps that flat timing takes from a tile's hold (section Timing budgets of the specification), although repair before routing held 10 ps on estimated parasitics.
     - medium
     - The tile's ECO stage repairs hold with a 10 ps margin on the routed parasitics (132 buffers).
     - sign-off of the tile of run ``rebuild``: hold +9.6 ps at FF, +15.5 ps at TT and +21.0 ps at SS
   * - FS-17
     - Flat timing read each copy's SPEF a second time after the constraints, for the nets whose annotation a set_load drops. Once the budget references were given, no timing update ran inside the constraints, and the second read added the tiles' wires to the first: their wire capacitance doubled, and func read -323.2 ps of setup on a tile path with +52.1 ps in the tile alone.
     - high
     - Flat timing updates the timing before the second read, and then compares the wire capacitance of 200 nets of the first copy with their totals in the block's SPEF, stopping on any difference over 1%.
     - flat timing of run ``rebuild`` (func setup +16.2 ps at SS); the comparison, run on the same layouts without the timing update, stopped with all 200 sampled nets at twice their SPEF totals
   * - FS-18
     - The first layout of release 1.1's change decoded the clears with the configuration-beat flag in every lane's first gate and the lines on BUFx3 repeaters. The flag's register then drove ten loads at 420 ps of slew, and the path from it to counter 7's clock gate missed setup by 298.7 ps at SS. The lane registers are clocked 134 to 216 ps after the counters' clock gates, which sit near the root of their branches, so a path from them to a gate has about 860 ps at SS.
     - high
     - The flag joins last, at each line's driver (an OAI21), the decode cells and repeaters are SLVT, each line starts at a BUFx4f beside its driver and is repeated every 130 um, and each counter's copy of a shared gate is sized for its share of the loads.
     - sign-off timing of release 1.1's top (setup +21.9 ps at SS, the same as release 1.0), and ``make eco-lines``: every line meets setup by 68.7 ps or more at SS
   * - FS-19
     - Routed beside the root clock's trunk, which runs north from the ``clk_core`` pin up the spine on M5, the clear lines added 12 fF of coupling to the trunk's first net. Every register's clock in func arrived 38 ps later, sign-off took a different register as the port budgets' reference, and hold on the bus inputs into tile e0 fell from +8.5 to +5.0 ps at FF.
     - medium
     - The ECO keeps the decode's drivers and the repeaters 8 um or more from the trunk.
     - sign-off of release 1.1's top in run release-1.1: mean arrival in func at SS 680.3 ps against 678.8 ps in release 1.0, and hold at FF +8.5 ps as in release 1.0
   * - FS-20
     - Icarus cannot elaborate a part-select of a lane word indexed by a loop variable, so the four-state simulation of release 1.1 did not build.
     - low
     - Each lane decodes its own clear inside the lane's generate block, and a loop joins the eight masks.
     - ``make eco-fourstate`` (FOURSTATE PASS), and the equivalence check of release 1.1's top against the new synthesis
   * - FS-21
     - With release 1.1's RTL the mutant draw took in a stuck-at-1 on the row-0 tap's enable in the test clock controller, which release 1.0's bench also misses: the extra tap pulses in test mode reached an idle top and left every port as it was.
     - medium
     - The bench's ``test_reset`` run holds a core reset through idle test cycles with ``scan_en`` low, and checks that ``s_fail_tready`` stays high, since no tap may pulse.
     - sign-off mutants of release 1.1: control 20 of 20 caught, the mutant included
   * - FS-22
     - The credit loop of a tile's result port is six cycles long, and a tile held two credits, so it sent at most two words in six cycles whatever the output did. Six records of one tile back to back gave their words 11, 11, 15, 15, 19 and 19 cycles after their beats, 6,000 beats in which one tile gave 64 words in every 70 took 16,445 cycles, and the 64 sweep words of one tile's bins came up to 280 cycles after their template write.
     - high
     - Six credits for each tile and six words of merge buffer for each, so a tile can send a word in every cycle while the merge pops its words.
     - bench run ``latency``: bursts of six crossings in tiles 0 and 5, each word 11 cycles after its beat. Run ``workload``: the 6,000 beats taken in 6,000 cycles. Run ``sweep``: the 64 bins within two passes of their write
   * - FS-23
     - The sweep dropped its item whenever the record path gave a word in the cycle of the sweep's word, or ``rec_hold`` was high, and visited it again a pass later. One record word a pass at that cycle kept a shape that only a template write had made true unreported for 1,379 cycles, and a flood of record words for 5,441 cycles.
     - high
     - The sweep's word has its own register and queue write port, after the record word of the same cycle. A two-entry template that C fires on a partner of the sweep's item in the same cycle is left to C. ``rec_hold`` rises at 14 free entries, since two words can enter in a cycle and three sweep items are in flight.
     - bench run ``sweep``: the waiting shape within two passes of its write, beside one record word a pass on the sweep's cycle (117 cycles) and beside a flood of record words (92 cycles). Run ``stalls``: in each tile in turn, a flood of record words beside the sweep's words for 64 bins while the queue holds words, so that the sweep's word is written at every queue entry
   * - FS-24
     - With six merge words a tile, the paths from ``m_result_tready``, which arrives 445 ps into the cycle, through the merge's grant, read pointers, counts and priority mask were long, and the hold buffers that their short branches needed put them 68.4 ps over the cycle at SS in the first layout.
     - high
     - ``m_result_tready`` reaches only the output register and a skid register beside it. The merge pops a word whenever the skid register is empty, and the input counts a status read as waiting until the merge flags its last word in the output register.
     - sign-off timing of the top in run ``repair-2``. Bench runs ``stalls`` and ``status``: every word in order under random, burst and held-low ready, and no status read taken while two wait

Release 1.1
-----------

The request for the selective counter clear of release 1.1 was reviewed before it was built, against the interface document and the RTL that it touches, for faults in ordinary operation, at mode changes and against the timing budget. Each row changed the request as stated.

.. list-table::
   :header-rows: 1
   :widths: 6 34 6 30 24

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - EC-1
     - The request put a select bit at bit 8 of an op-4 word. Release 1.0 ignores that bit for op 4, and its cases set it at random, so the word 0x4A3C5E910F27D1A5 (bit 8 high, bits 7:0 0xA5) would have cleared only counters 0, 2, 5 and 7 instead of all eight.
     - high
     - Op 4 stays exactly as in release 1.0. The selective clear is a new op 5, which release 1.0 ignores, with the counter mask in bits 7:0.
     - bench run ``status``: all eight counters filled, then op-5 masks of 0x00, each single bit, 0xFF, 0xA5 and 0x7E, and op-4 words with bits 8:0 at 0x000, 0x100, 0x001, 0x080, 0x1FF and 0x15A, each read back. Every release 1.0 case runs unchanged ahead of the new sections.
   * - EC-2
     - Each counter's clock gate opened on the one-bit clear, and its hold branch adds the step taken from the result word without the taken qualifier. With the output idle after a class-0 result, an op-5 word naming counter 5 alone would also clock counter 0, which would gain one. A mask of zero would add to every counter whose class bit the last word carried.
     - high
     - Each counter's own clear replaces the one-bit clear at both of its uses, the gate enable and the load select. A counter that no clear names is clocked only by its own increment.
     - bench run ``status``: op-5 clears with masks 0x00, 0x08, 0x80, 0xFE and 0xFF while the output is idle after a class-0 word, and while a class-0 word is held at the output by ``m_result_tready``, with the counters read back exactly
   * - EC-3
     - A lane's data register loads only when its lane is flagged, so an unflagged lane still holds an old record, and a bank-5 record looks like op 5. Decoding from the lane registers alone would clear counters from a stale record or from a record beat.
     - high
     - A lane's word names counters only where the registered lane flag and the registered configuration-beat flag are both set.
     - bench run ``config``: bank-5 records in lanes 0 to 5, then a configuration beat that flags only lanes 6 and 7, back to back and after a drain, and an op-5 word left in lane 3's register while words count again
   * - EC-4
     - "The union of what its words name" could take in words of other ops in the beat, whose bit fields differ.
     - medium
     - Only op-5 words in flagged lanes of a configuration beat name counters. Op 4 names all eight. Other ops name none.
     - bench run ``config``: one beat with op 1, 2, 3, 4 and 5 words, one with op 1, 2 and 3 and two op-5 words (union 0x95), and three op-5 words that together name all eight
   * - EC-5
     - Placing every new cell near its loads puts the decode beside the counters, so about 113 lane signals would cross 430 um of spine.
     - medium
     - The decode sits beside the lane registers at the south end of the spine and sends only the eight clear lines north, in place of the one clear line of release 1.0. All its inputs are registers of the same edge, so the change is logic only and the clear acts in the same cycle.
     - setup and slew of the eight clear lines on routed parasitics in the sign-off of release 1.1's top, and flat timing in func

Two more cases are tested with these rows: an op-5 clear in the first beat after a core reset ends (bench run ``core_reset``), and a clear in the same cycle as a counted word, for a cleared and an uncleared counter, with masks 0x01, 0x20, 0x00 and 0x80 and op 4 (bench run ``status``). The runs ``random_1`` and ``random_2`` add op-5 clears with random masks during traffic and under random stalls.
