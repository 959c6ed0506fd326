--- a/model/fpc_model.py
+++ b/model/fpc_model.py
@@ -24,6 +24,10 @@
 OP_TABLE_CLEAR = 2
 OP_STATUS_READ = 3
 OP_COUNTER_CLEAR = 4
+OP_SELECTIVE_CLEAR = 5
+
+# counters that each clear names, bit k for counter k
+ALL_COUNTERS = 0xFF
 
 # result word kinds, also used for the items a sweep word names
 KIND_RECORD = 0
@@ -76,6 +80,26 @@
     return (op & 0xF) << 60
 
 
+def clear_lane(mask):
+    return OP_SELECTIVE_CLEAR << 60 | (mask & ALL_COUNTERS)
+
+
+def clear_mask(tuser, lanes):
+    """Counters that a beat clears, the union over its flagged op-4 and op-5 words."""
+    mask = 0
+    if not tuser >> 8 & 1:
+        return mask
+    for j in range(TILES):
+        if not tuser >> j & 1:
+            continue
+        op = lanes[j] >> 60 & 0xF
+        if op == OP_COUNTER_CLEAR:
+            mask |= ALL_COUNTERS
+        elif op == OP_SELECTIVE_CLEAR:
+            mask |= lanes[j] & ALL_COUNTERS
+    return mask
+
+
 def item_fields(item):
     """Kind, bank, row and column of an item as a sweep word shows them."""
     kind = item[0]
@@ -471,8 +495,10 @@
             ops = [lanes[j] >> 60 & 0xF for j in range(TILES) if tuser >> j & 1]
             if OP_STATUS_READ in ops:
                 status = self.status_words()
-            if OP_COUNTER_CLEAR in ops:
-                self.counters = [0] * 8
+            cleared = clear_mask(tuser, lanes)
+            for k in range(8):
+                if cleared >> k & 1:
+                    self.counters[k] = 0
             for j in range(TILES):
                 if tuser >> j & 1:
                     self.tiles[j].configure(lanes[j])
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -49,6 +49,9 @@
 TYPE_WORD = 1
 TYPE_KEY = 2
 
+# cycles from a record's beat to its result word at an idle output
+RECORD_TO_PORT = 11
+
 
 def item_code(item):
     kind, bank, row, column = fm.item_fields(item)
@@ -161,10 +164,8 @@
                     for key in [k for k in self.pending if k[0] == j]:
                         del self.pending[key]
 
-        if config and self.in_flight:
-            for j in range(fm.TILES):
-                if tuser >> j & 1 and lanes[j] >> 60 & 0xF == fm.OP_COUNTER_CLEAR:
-                    self.counters_exact = False
+        if config and self.in_flight and fm.clear_mask(tuser, lanes):
+            self.counters_exact = False
         results, status = self.block.beat(tuser, lanes)
         if status is not None:
             self.status_reads += 1
@@ -203,14 +204,19 @@
             words[j] = fm.record_lane(bank, row, column, dq)
         return self.beat(tuser, self.lanes_for(words), mark)
 
-    def config(self, words, mark=None):
+    def config(self, words, mark=None, noise=True):
         """Configuration beat, with noise in the bits that no op names."""
         tuser = 1 << 8
         noisy = {}
         for j, word in words.items():
             tuser |= 1 << j
-            if word >> 60 & 0xF == fm.OP_TEMPLATE:
+            op = word >> 60 & 0xF
+            if not noise:
+                noisy[j] = word
+            elif op == fm.OP_TEMPLATE:
                 noisy[j] = word | self.rng.getrandbits(38) << 14
+            elif op == fm.OP_SELECTIVE_CLEAR:
+                noisy[j] = word | self.rng.getrandbits(52) << 8
             else:
                 noisy[j] = word | self.rng.getrandbits(60)
         return self.beat(tuser, self.lanes_for(noisy), mark)
@@ -222,24 +228,61 @@
     def table_clear(self, tiles):
         return self.config({j: fm.op_lane(fm.OP_TABLE_CLEAR) for j in tiles})
 
-    def status(self, clear=False, lane=7, extra=None):
+    def status(self, clear=False, lane=7, extra=None, mask=None):
+        """Status read, with a counter clear in the next lane, op 4 or, given a mask, op 5."""
         self.drain()
         words = {lane: fm.op_lane(fm.OP_STATUS_READ)}
         if clear:
-            words[(lane + 1) % fm.TILES] = fm.op_lane(fm.OP_COUNTER_CLEAR)
+            words[(lane + 1) % fm.TILES] = clear_word(mask)
         if extra:
             words.update(extra)
         result = self.config(words)
-        if clear and not self.in_flight:
+        if clear and not self.in_flight and (mask is None or mask == fm.ALL_COUNTERS):
             self.counters_exact = True
         return result
 
-    def counter_clear(self, lane=0):
+    def counter_clear(self, lane=0, mask=None, word=None, extra=None):
+        """Counter clear with the output drained. A given word goes out as it is, without noise."""
         self.drain()
-        result = self.config({lane: fm.op_lane(fm.OP_COUNTER_CLEAR)})
-        self.counters_exact = True
+        words = {lane: clear_word(mask) if word is None else word}
+        if extra:
+            words.update(extra)
+        result = self.config(words, noise=word is None)
+        tuser = 1 << 8
+        for j in words:
+            tuser |= 1 << j
+        if fm.clear_mask(tuser, [words.get(j, 0) for j in range(fm.TILES)]) == fm.ALL_COUNTERS:
+            self.counters_exact = True
         return result
 
+    def clear_beside_word(self, records, gap, words, held=False):
+        """Clear the counters with the word of one record near the output.
+
+        The clear beat follows the record's beat after gap idle cycles and acts at the edge after
+        it is taken. At an idle output the word leaves RECORD_TO_PORT cycles after its beat, so
+        with a gap up to RECORD_TO_PORT - 2 it leaves in or after the clear's cycle and is counted
+        after the clear. A held word waits with m_result_tready low until well after the clear.
+        """
+        self.drain()
+        if held:
+            self.ready(READY_LOW, cycles=gap + 24)
+        results = self.records(records)
+        if len(results) != 1:
+            raise ValueError(f"{self.name}: {len(results)} words beside a clear, one expected")
+        self.idle(gap)
+        if held or gap + 2 <= RECORD_TO_PORT:
+            waiting = self.in_flight
+            self.in_flight = []
+            self.config(words)
+            self.in_flight = waiting
+        else:
+            for word in self.in_flight:
+                self.block.count(word)
+            self.in_flight = []
+            self.config(words)
+        self.drain()
+        return results[0][1]
+
     # control lines
 
     def idle(self, cycles):
@@ -394,6 +437,10 @@
         return len(self.lines), len(self.words), len(self.keys), watchdog
 
 
+def clear_word(mask=None):
+    return fm.op_lane(fm.OP_COUNTER_CLEAR) if mask is None else fm.clear_lane(mask)
+
+
 # address helpers
 
 def column_in_bin(bin_column, offset):
@@ -1494,6 +1541,10 @@
     # minimum widths at every template index
     template_widths(case, entries)
     class_masks(case)
+
+    # selective counter clears against records and other ops
+    record_lookalikes(case)
+    mixed_clears(case)
     case.end()
     return case
 
@@ -1537,6 +1588,225 @@
             case.settle()
 
 
+# records that step every shape counter and the miss counter, with counter_templates in place
+COUNTER_RECORDS = (
+    (0, 0x0100, 0x010), (0, 0x0100, 0x010),
+    (1, 0x0200, 0x020), (1, 0x0200, 0x021), (1, 0x0201, 0x030), (1, 0x0201, 0x031),
+    (2, 0x0300, 0x040), (2, 0x0301, 0x040), (2, 0x0310, 0x041), (2, 0x0311, 0x041),
+    (3, 0x0400, 0x050), (3, 0x0400, 0x051), (3, 0x0410, 0x060), (3, 0x0411, 0x060),
+)
+
+
+def counter_templates(case):
+    """Template k of every tile takes class k, on empty tables."""
+    case.counter_clear()
+    case.table_clear(all_tiles())
+    disable_all(case)
+    for shape in range(fm.NONE):
+        case.template(all_tiles(), shape, True, shape, 3 if shape == fm.BLOCK else 2)
+
+
+def load_counters(case):
+    """Records in every tile that step all eight counters.
+
+    The last records fill the single-bit list up to its first miss.
+    """
+    case.table_clear(all_tiles())
+    steps = [0] * 8
+    beats = [{j: (bank, row, column, 1 << j) for j in all_tiles()} for bank, row, column in COUNTER_RECORDS]
+    beats += [{j: (15, 0x8000 + 0x101 * i, 0x800 + 0x11 * i, 1 << j) for j in all_tiles()}
+              for i in range(case.entries + 1)]
+    for records in beats:
+        for _, word, _ in case.records(records):
+            fields = fm.decode_word(word)
+            for k in range(7):
+                steps[k] += fields["classes"] >> k & 1
+            steps[7] += bin(fields["overflow"]).count("1")
+    if 0 in steps:
+        raise ValueError(f"{case.name}: counter load leaves counter {steps.index(0)} unchanged")
+    case.drain()
+
+
+def op5_masks(case):
+    """Op-5 masks of no counter, each counter alone and every counter, and op-4 words.
+
+    Every clear acts on loaded counters, which a status read then returns. The op-4 words hold
+    the mask field and bit 8 in several states, and must still clear all eight counters.
+    """
+    counter_templates(case)
+    masks = [0] + [1 << k for k in range(8)] + [fm.ALL_COUNTERS, 0xA5, 0x7E]
+    for number, mask in enumerate(masks):
+        load_counters(case)
+        case.counter_clear(lane=number % fm.TILES, mask=mask)
+        case.status()
+    for number, low in enumerate((0x000, 0x100, 0x001, 0x080, 0x1FF, 0x15A)):
+        load_counters(case)
+        case.counter_clear(lane=(3 * number) % fm.TILES, word=fm.op_lane(fm.OP_COUNTER_CLEAR) | low)
+        case.status()
+
+    # read and op-5 clear in one beat, the read shows the counts before the clear
+    for lane, mask in ((2, 0x0F), (5, 0xF0), (7, 0x00), (0, fm.ALL_COUNTERS)):
+        load_counters(case)
+        case.status(clear=True, lane=lane, mask=mask)
+        case.status()
+
+
+def idle_clears(case):
+    """Op-5 clears while the output is idle, after a word that stays on m_result_tdata.
+
+    Tile 0 gives class-0 words alone, tile 1 a word of class 5 with a miss. A counter that the
+    clear does not name must not count that word again.
+    """
+    counter_templates(case)
+    load_counters(case)
+    case.table_clear(all_tiles())
+    disable_all(case, tiles=[0, 1])
+    case.template([0], 0, True, fm.SINGLE, 1)
+    case.template([1], 0, True, fm.BLOCK, 1)
+    for number, mask in enumerate((0x00, 0x08, 0x80, 0xFE, fm.ALL_COUNTERS)):
+        results = case.records({0: (7, 0x0700 + number, 0x070 + number, 1)})
+        if [fm.decode_word(word)["classes"] for _, word, _ in results] != [1 << fm.SINGLE]:
+            raise ValueError(f"{case.name}: no class-0 word ahead of an idle clear")
+        case.counter_clear(lane=number + 2, mask=mask)
+        case.status()
+
+    # a class-5 word with a miss, then a clear of counter 0 alone
+    load_counters(case)
+    case.table_clear([0, 1])
+    for n in range(case.entries):
+        case.records({1: (8, 0x0800 + n, 0x080 + n, 1)})
+    results = case.records({1: (8, 0x8800, 0x880, 1)})
+    if [fm.decode_word(word)["overflow"] for _, word, _ in results] != [fm.OVERFLOW_SINGLE]:
+        raise ValueError(f"{case.name}: no miss ahead of an idle clear")
+    case.counter_clear(lane=4, mask=0x01)
+    case.status()
+
+    # a class-0 word held at the output through the clear
+    case.clear_beside_word({0: (7, 0x0710, 0x071, 1)}, 16, {3: fm.clear_lane(0x1E)}, held=True)
+    case.status()
+
+
+def clears_beside_words(case):
+    """Clears whose cycle is the one in which a counted word leaves, the cycle before and the one after.
+
+    Each word of tile 2 steps counters 0 and 5, and each clear names one of them, both, or neither.
+    """
+    counter_templates(case)
+    load_counters(case)
+    case.table_clear(all_tiles())
+    disable_all(case, tiles=[2])
+    case.template([2], 0, True, fm.SINGLE, 1)
+    case.template([2], 1, True, fm.BLOCK, 1)
+    clears = ({4: fm.clear_lane(0x01)}, {4: fm.clear_lane(0x20)}, {4: fm.clear_lane(0x00)},
+              {4: fm.op_lane(fm.OP_COUNTER_CLEAR)},
+              {4: fm.clear_lane(0x01), 5: fm.op_lane(fm.OP_STATUS_READ)})
+    number = 0
+    for words in clears:
+        for gap in (RECORD_TO_PORT - 3, RECORD_TO_PORT - 2, RECORD_TO_PORT - 1):
+            record = (9, row_in_bin(number >> 3, 0x90 + number), column_in_bin(number & 7, 0x90 + number), 1)
+            word = case.clear_beside_word({2: record}, gap, words)
+            if fm.decode_word(word)["classes"] != 1 << fm.SINGLE | 1 << fm.BLOCK:
+                raise ValueError(f"{case.name}: word beside a clear is not of classes 0 and 5")
+            case.status()
+            number += 1
+
+
+def miss_word_clears(case):
+    """Clears beside a word of three first misses, which steps the miss counter by three.
+
+    Tile 3 fills its row table, column table and single-bit list, then takes a record whose row
+    and column each match a single-bit entry that can no longer be promoted.
+    """
+    tile = 3
+    bank = 10
+    disable_all(case, tiles=[tile])
+    trials = ((RECORD_TO_PORT - 3, 0x80), (RECORD_TO_PORT - 2, 0x80), (RECORD_TO_PORT - 1, 0x80),
+              (RECORD_TO_PORT - 2, 0x7F))
+    for gap, mask in trials:
+        case.table_clear([tile])
+        for e in range(case.entries):
+            for step in range(2):
+                case.records({tile: (bank, 0x1000 + e, 0x100 + 2 * e + step, 1)})
+        for e in range(case.entries):
+            for step in range(2):
+                case.records({tile: (bank, 0x2000 + 2 * e + step, 0x300 + e, 1)})
+        case.records({tile: (bank, 0x3000, 0x400, 1)})
+        case.records({tile: (bank, 0x3100, 0x500, 1)})
+        for e in range(case.entries - 2):
+            case.records({tile: (bank, 0x3200 + e, 0x600 + e, 1)})
+        word = case.clear_beside_word({tile: (bank, 0x3000, 0x500, 1)}, gap, {6: fm.clear_lane(mask)})
+        if fm.decode_word(word)["overflow"] != 7:
+            raise ValueError(f"{case.name}: word beside a clear misses fewer than three tables")
+        case.status()
+
+
+def record_lookalikes(case):
+    """Bank-5 records look like op-5 words, and lanes that a beat does not flag keep them."""
+    counter_templates(case)
+    load_counters(case)
+    case.status()
+    lookalikes = {j: (5, 0x0550 + j, 0x055, 0xFF | 1 << 8 + j) for j in range(6)}
+
+    # configuration beat right behind the records, flagging the other lanes
+    case.records(lookalikes)
+    case.config({6: fm.op_lane(fm.OP_STATUS_READ), 7: fm.op_lane(0)})
+    case.status()
+
+    # the same after the output drained, with an op-5 word of its own
+    case.records(lookalikes)
+    case.drain()
+    case.config({7: fm.clear_lane(0x02)})
+    case.status()
+
+    # an op-5 word in a lane that is not flagged
+    lanes = case.lanes_for({6: fm.op_lane(fm.OP_STATUS_READ)})
+    lanes[3] = fm.clear_lane(fm.ALL_COUNTERS)
+    lanes[4] = fm.op_lane(fm.OP_COUNTER_CLEAR)
+    case.beat(1 << 8 | 1 << 6, lanes)
+    case.status()
+
+    # Lane 3 keeps an op-5 word from an earlier beat while class-0 words step counter 0 again.
+    others = [j for j in all_tiles() if j != 3]
+    case.config({3: fm.clear_lane(0x01)})
+    case.table_clear(others)
+    for _ in range(2):
+        case.records({j: (4, 0x0990 + j, 0x099, 1) for j in others})
+    case.config({6: fm.op_lane(fm.OP_STATUS_READ)})
+    case.status()
+
+
+def mixed_clears(case):
+    """Beats that mix op 1, op 2 and op 3 with op-4 and op-5 words, the union of masks clears."""
+    counter_templates(case)
+
+    # op 1, op 2, op 3, op 4 and op 5 in one beat
+    load_counters(case)
+    case.table_clear([0])
+    case.counter_clear(lane=3, extra={0: fm.template_lane(9, True, fm.SINGLE, 1),
+                                      1: fm.op_lane(fm.OP_TABLE_CLEAR), 2: fm.op_lane(fm.OP_STATUS_READ),
+                                      4: fm.clear_lane(0x0F), 6: fm.clear_lane(0x00)})
+    for bank, row, column in COUNTER_RECORDS[:4]:
+        case.records({0: (bank, row, column, 1), 1: (bank, row, column, 2)})
+    case.status()
+
+    # op 1, op 2 and op 3 with two op-5 words and no op 4
+    load_counters(case)
+    case.table_clear([0])
+    case.counter_clear(lane=4, mask=0x11, extra={0: fm.template_lane(10, True, fm.SINGLE, 1),
+                                                 1: fm.op_lane(fm.OP_TABLE_CLEAR),
+                                                 2: fm.op_lane(fm.OP_STATUS_READ),
+                                                 7: fm.clear_lane(0x84)})
+    for bank, row, column in COUNTER_RECORDS[:4]:
+        case.records({0: (bank, row, column, 1), 1: (bank, row, column, 2)})
+    case.status()
+
+    # op 3 with three op-5 words that together name every counter
+    load_counters(case)
+    case.counter_clear(lane=1, mask=0x07, extra={3: fm.clear_lane(0x38), 5: fm.clear_lane(0xC0),
+                                                 6: fm.op_lane(fm.OP_STATUS_READ)})
+    case.status()
+
+
 def build_status(entries):
     case = Case("status", entries)
     observers(case, all_tiles())
@@ -1572,6 +1842,12 @@
         case.records({j: (j, 0x0300 + step, 0x030, 1) for j in all_tiles()})
         case.status()
     case.ready(READY_ALWAYS)
+
+    # selective counter clears
+    op5_masks(case)
+    idle_clears(case)
+    clears_beside_words(case)
+    miss_word_clears(case)
     case.end()
     return case
 
@@ -1858,6 +2134,24 @@
     case.records({j: (2, 0x0321, 0x011, 1) for j in all_tiles()})
     case.records({j: (2, 0x0321, 0x012, 1) for j in all_tiles()})
     case.drain()
+
+    # third reset on loaded counters, with clears offered into it
+    counter_templates(case)
+    load_counters(case)
+    case.status()
+    before_reset(case, rng, read=True)
+    case.core_reset(8, 500, {j: fm.clear_lane(fm.ALL_COUNTERS) if j % 2 else fm.op_lane(fm.OP_COUNTER_CLEAR)
+                             for j in all_tiles()}, config=True)
+
+    # first beat after reset is an op-5 clear beside a status read and template writes
+    case.config({0: fm.clear_lane(0x3C), 7: fm.op_lane(fm.OP_STATUS_READ)}
+                | {j: fm.template_lane(j, True, j, 2) for j in range(1, 7)})
+    case.ready(READY_ALWAYS)
+    for bank, row, column in COUNTER_RECORDS:
+        case.records({j: (bank, row, column, 1 << j) for j in all_tiles()})
+    case.status()
+    case.counter_clear(lane=5, mask=0x3C)
+    case.status()
     case.end()
     return case
 
@@ -1931,6 +2225,15 @@
                 case.settle()
         else:
             case.status(clear=rng.random() < 0.5)
+
+    # selective clears among the records, one with words in flight and one after a drain
+    for block in range(3):
+        for _ in range(rng.randrange(40, 80)):
+            traffic_beat(case, rng, pool)
+        case.config({rng.randrange(fm.TILES): fm.clear_lane(rng.getrandbits(8))})
+        for _ in range(rng.randrange(10, 30)):
+            traffic_beat(case, rng, pool)
+        case.status(clear=True, lane=rng.randrange(fm.TILES), mask=rng.getrandbits(8))
     case.gap(0)
     case.ready(READY_ALWAYS)
     case.end()
