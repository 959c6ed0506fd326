#!/usr/bin/env python3
# Elver-FPC testbench cases

import argparse
import copy
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

import fpc_model as fm  # noqa: E402

GENERATOR = "model/gen_cases.py"

# case line ops, shared with the testbench
OP_BEAT = 0x01
OP_IDLE = 0x02
OP_DRAIN = 0x03
OP_RESET = 0x04
OP_JUNK = 0x05
OP_TEST_MODE = 0x06
OP_READY = 0x07
OP_GAP = 0x08
OP_KEY_MODE = 0x09
OP_RACE = 0x0A
OP_RACE_RECORD = 0x0B
OP_MEASURE = 0x0C
OP_END = 0x0D
OP_SCAN = 0x0E
OP_HEADER = 0x0F
OP_PHASE = 0x10
OP_RATE = 0x11

# m_result_tready patterns
READY_ALWAYS = 0
READY_RANDOM = 1
READY_BURST = 2
READY_LOW = 3

# figures that a run prints
FLAG_LATENCY_FIGURE = 1
FLAG_WORKLOAD_FIGURE = 2

# a case line is op, arg, tuser and lanes, an expected line a word or a shape
LINE_BITS = 560
STIM_DEPTH = 16384
EXPECT_DEPTH = 65536
RACE_MAX = 512
TYPE_WORD = 1
TYPE_KEY = 2

# cycles from a record's beat to its result word at an idle output
RECORD_TO_PORT = 11

# back-to-back crossings of one tile, each within the latency limit
BURST_RECORDS = 6

# one tile's words at the full input rate, a table clear every RATE_CLEAR_EVERY beats
RATE_BEATS = 6000
RATE_CLEAR_EVERY = 70

# records that meet the sweep's word for a waiting shape, one a pass
MEETING_PASSES = 12

# rounds of crossings of fourteen block thresholds beside a waiting shape
FLOOD_ROUNDS = 2
FLOOD_TEMPLATES = 14

# record words beside sweep words in every tile, templates 0 to 6 for records, 7 to stop the
# bins and 8 to 15 for the sweep
PAIR_ROWS = 16
PAIR_THRESHOLDS = 7
PAIR_STOP = 7
PAIR_SWEEPS = 8
PAIR_ROUNDS = 4


def item_code(item):
    kind, bank, row, column = fm.item_fields(item)
    return kind << 32 | bank << 28 | row << 12 | column


class Case:
    def __init__(self, name, entries, seed=1, flags=0):
        self.name = name
        self.entries = entries
        self.period = 3 * entries + 64
        self.rng = random.Random(seed * 7919 + sum(map(ord, name)))
        self.flags = flags
        self.block = fm.Block(entries)
        self.lines = []
        self.words = []
        self.keys = []
        self.per_tile = [0] * fm.TILES
        self.key_mode = 0
        self.dirty = [dict() for _ in range(fm.TILES)]
        self.pending = {}
        self.counters_exact = True
        self.estimate = 0
        self.status_reads = 0
        self.confirmed = (0, 0)
        self.uncertain = 0
        self.in_flight = []
        self.race_start = 0
        self.race_count = 0

    # stimulus lines

    def line(self, op, arg=0, tuser=0, data=0):
        self.lines.append((op, arg, tuser, data))
        return len(self.lines) - 1

    def garbage(self):
        return self.rng.getrandbits(64)

    def lanes_for(self, words):
        return [words[j] if j in words else self.garbage() for j in range(fm.TILES)]

    # expected results

    def add_word(self, word):
        tile = fm.decode_word(word)["tile"]
        self.words.append((TYPE_WORD, word))
        self.per_tile[tile] += 1
        self.in_flight.append(word)

    def add_key(self, tile, shape, release, record_only=False):
        index = len(self.keys)
        self.keys.append({
            "tile": tile, "template": shape.template, "class": shape.shape,
            "items": list(shape.items), "optional": shape.optional, "release": release,
            "dead": False, "record_only": record_only, "due": False,
        })
        return index

    def claim_key(self, tile, shape, release, by_record=False):
        """Make a shape mandatory, reusing the optional key of a template write.

        A shape that a record makes true, and that no template write left open to the sweep,
        can only be reported by that record.
        """
        self.counters_exact = False
        found = None
        for item in shape.items:
            index = self.pending.pop((tile, shape.template, item), None)
            if index is None:
                continue
            if found is None:
                found = index
                key = self.keys[index]
                key["optional"] = False
                key["items"] = list(shape.items)
            else:
                self.keys[index]["dead"] = True
        if found is None:
            self.add_key(tile, shape, release, record_only=by_record)

    # beats

    def beat(self, tuser, lanes, mark=None, op=OP_BEAT, arg=0):
        config = tuser >> 8 & 1
        if not config:
            for j in range(fm.TILES):
                if tuser >> j & 1 and self.dirty[j] and not self.key_mode >> j & 1:
                    raise ValueError(f"{self.name}: record to tile {j} before the sweep settled")
                if tuser >> j & 1 and self.key_mode >> j & 1:
                    for t in self.dirty[j]:
                        if self.block.tiles[j].templates[t].shape in fm.PAIR_CLASSES:
                            raise ValueError(f"{self.name}: pair template {t} unsettled in key mode")
        if mark is not None:
            arg |= 1 | (mark[0] & 7) << 8 | (mark[1] & 0xFF) << 16
        data = 0
        for j in range(fm.TILES):
            data |= (lanes[j] & (1 << 64) - 1) << (64 * j)
        index = self.line(op, arg, tuser, data)
        self.estimate += 1

        if config:
            for j in range(fm.TILES):
                if tuser >> j & 1 and lanes[j] >> 60 & 0xF == fm.OP_TEMPLATE:
                    t = lanes[j] >> 56 & 0xF
                    if t in self.dirty[j]:
                        raise ValueError(f"{self.name}: template {t} of tile {j} rewritten unsettled")
                if tuser >> j & 1 and lanes[j] >> 60 & 0xF == fm.OP_TABLE_CLEAR:
                    self.dirty[j] = {}
                    for key in [k for k in self.pending if k[0] == j]:
                        del self.pending[key]

        if config and self.in_flight and fm.clear_mask(tuser, lanes):
            self.counters_exact = False
        results, status = self.block.beat(tuser, lanes)
        if status is not None:
            self.status_reads += 1

        if config:
            for j in range(fm.TILES):
                if tuser >> j & 1 and lanes[j] >> 60 & 0xF == fm.OP_TEMPLATE:
                    t = lanes[j] >> 56 & 0xF
                    tile = self.block.tiles[j]
                    if tile.unsettled(t):
                        self.dirty[j][t] = index
                        self.counters_exact = False
                    for shape_t, item in tile.fireable():
                        if shape_t != t:
                            continue
                        shape = fm.Fired(t, tile.templates[t].shape, [item.key()], optional=True)
                        self.pending[(j, t, item.key())] = self.add_key(j, shape, index)

        for tile, word, fired in results:
            if self.key_mode >> tile & 1:
                if fm.decode_word(word)["overflow"]:
                    raise ValueError(f"{self.name}: overflow in key mode")
                for shape in fired:
                    # shapes of raced records are live from the start of the race
                    self.claim_key(tile, shape, self.race_start if op == OP_RACE_RECORD else index,
                                   by_record=True)
            else:
                self.add_word(word)
        return results

    def records(self, records, mark=None):
        tuser = 0
        words = {}
        for j, (bank, row, column, dq) in records.items():
            tuser |= 1 << j
            words[j] = fm.record_lane(bank, row, column, dq)
        return self.beat(tuser, self.lanes_for(words), mark)

    def config(self, words, mark=None, noise=True):
        """Configuration beat, with noise in the bits that no op names."""
        tuser = 1 << 8
        noisy = {}
        for j, word in words.items():
            tuser |= 1 << j
            op = word >> 60 & 0xF
            if not noise:
                noisy[j] = word
            elif op == fm.OP_TEMPLATE:
                noisy[j] = word | self.rng.getrandbits(38) << 14
            elif op == fm.OP_SELECTIVE_CLEAR:
                noisy[j] = word | self.rng.getrandbits(52) << 8
            else:
                noisy[j] = word | self.rng.getrandbits(60)
        return self.beat(tuser, self.lanes_for(noisy), mark)

    def template(self, tiles, index, enable, shape, threshold, width=0):
        word = fm.template_lane(index, enable, shape, threshold, width)
        return self.config({j: word for j in tiles})

    def table_clear(self, tiles):
        return self.config({j: fm.op_lane(fm.OP_TABLE_CLEAR) for j in tiles})

    def status(self, clear=False, lane=7, extra=None, mask=None):
        """Status read, with a counter clear in the next lane, op 4 or, given a mask, op 5."""
        self.drain()
        words = {lane: fm.op_lane(fm.OP_STATUS_READ)}
        if clear:
            words[(lane + 1) % fm.TILES] = clear_word(mask)
        if extra:
            words.update(extra)
        result = self.config(words)
        if clear and not self.in_flight and (mask is None or mask == fm.ALL_COUNTERS):
            self.counters_exact = True
        return result

    def counter_clear(self, lane=0, mask=None, word=None, extra=None):
        """Counter clear with the output drained. A given word goes out as it is, without noise."""
        self.drain()
        words = {lane: clear_word(mask) if word is None else word}
        if extra:
            words.update(extra)
        result = self.config(words, noise=word is None)
        tuser = 1 << 8
        for j in words:
            tuser |= 1 << j
        if fm.clear_mask(tuser, [words.get(j, 0) for j in range(fm.TILES)]) == fm.ALL_COUNTERS:
            self.counters_exact = True
        return result

    def clear_beside_word(self, records, gap, words, held=False):
        """Clear the counters with the word of one record near the output.

        The clear beat follows the record's beat after gap idle cycles and acts at the edge after
        it is taken. At an idle output the word leaves RECORD_TO_PORT cycles after its beat, so
        with a gap up to RECORD_TO_PORT - 2 it leaves in or after the clear's cycle and is counted
        after the clear. A held word waits with m_result_tready low until well after the clear.
        """
        self.drain()
        if held:
            self.ready(READY_LOW, cycles=gap + 24)
        results = self.records(records)
        if len(results) != 1:
            raise ValueError(f"{self.name}: {len(results)} words beside a clear, one expected")
        self.idle(gap)
        if held or gap + 2 <= RECORD_TO_PORT:
            waiting = self.in_flight
            self.in_flight = []
            self.config(words)
            self.in_flight = waiting
        else:
            for word in self.in_flight:
                self.block.count(word)
            self.in_flight = []
            self.config(words)
        self.drain()
        return results[0][1]

    # control lines

    def idle(self, cycles):
        self.line(OP_IDLE, cycles)
        self.estimate += cycles

    def drain_data(self):
        for word in self.in_flight:
            self.block.count(word)
        self.in_flight = []
        data = 0
        for j in range(fm.TILES):
            data |= (self.per_tile[j] & 0xFFFF) << (16 * j)
        if self.counters_exact:
            for k in range(8):
                data |= self.block.counters[k] << (144 + 32 * k)
            data |= 1 << 400
        return data

    def drain(self, quiet=16):
        self.line(OP_DRAIN, quiet, 0, self.drain_data())
        self.confirmed = (len(self.words), self.status_reads)
        self.estimate += quiet + 40

    def settle(self, quiet=16):
        index = len(self.lines)
        for j in range(fm.TILES):
            tile = self.block.tiles[j]
            for shape in tile.settle():
                self.claim_key(j, shape, index)
            self.dirty[j] = {}
        self.pending = {}
        self.line(OP_DRAIN, quiet | 1 << 23, 0, self.drain_data())
        self.confirmed = (len(self.words), self.status_reads)
        self.estimate += 3 * self.period + quiet + 100

    def ready(self, mode, high=50, low=0, every=0, cycles=0):
        """Set the m_result_tready pattern, for a number of cycles or until the next change."""
        self.line(OP_READY, mode | (high & 0xFF) << 4, 0, low | every << 16 | cycles << 32)

    def gap(self, percent):
        self.line(OP_GAP, percent)

    def keys_for(self, mask):
        # words in flight are still owed in stream order
        if mask & ~self.key_mode and self.in_flight:
            self.drain()
        self.key_mode = mask
        self.line(OP_KEY_MODE, mask)

    def measure(self, start):
        self.line(OP_MEASURE, 1 if start else 0)

    def rate(self, start):
        """Open or close a window in which every beat must be taken in its own cycle."""
        self.line(OP_RATE, 1 if start else 0)

    def due(self, tile, template):
        """Hold the shapes that the last write of a template left to the sweep to two passes."""
        found = 0
        for (j, t, item), index in self.pending.items():
            if j == tile and t == template:
                self.keys[index]["due"] = True
                found += 1
        if not found:
            raise ValueError(f"{self.name}: template {template} of tile {tile} left no shape to the sweep")

    def core_reset(self, hold, offset_ps, junk, config=False):
        """Reset with a junk beat, records or configuration words, offered until s_fail_tready falls."""
        data = 0
        for j in range(fm.TILES):
            data |= (self.per_tile[j] & 0xFFFF) << (16 * j)
        self.line(OP_RESET, (hold & 0xFF) | (offset_ps & 0x3FF) << 8, 0, data)
        tuser = 1 << 8 if config else 0
        words = {}
        for j, value in junk.items():
            tuser |= 1 << j
            words[j] = value if config else fm.record_lane(*value)
        lanes = self.lanes_for(words)
        lane_data = 0
        for j in range(fm.TILES):
            lane_data |= lanes[j] << (64 * j)
        self.line(OP_JUNK, 0, tuser, lane_data)
        words, reads = self.confirmed
        self.uncertain += len(self.words) - words + 8 * (self.status_reads - reads)
        self.confirmed = (len(self.words), self.status_reads)
        self.block.reset()
        self.in_flight = []
        self.key_mode = 0
        self.dirty = [dict() for _ in range(fm.TILES)]
        self.pending = {}
        self.counters_exact = True
        self.estimate += hold + 40

    def test_mode(self, cycles):
        self.line(OP_TEST_MODE, cycles)
        self.estimate += cycles + 4

    def race(self, guard=16):
        self.race_start = self.line(OP_RACE, guard << 8)
        self.race_count = 0

    def race_record(self, tile, record, kind, offset, position=None, bystander=False, meeting=False):
        """Record raced against the sweep. With a place in the pass, the path that reports is fixed.

        A bystander counts its U cycle from the sweep's last stage on the item at that place. A
        meeting record reaches C in that stage's cycle, in the first visit after the last beat.
        """
        self.race_count += 1
        if self.race_count > RACE_MAX:
            raise ValueError(f"{self.name}: more than {RACE_MAX} records in one race")
        bank, row, column, dq = record
        words = {tile: fm.record_lane(bank, row, column, dq)}
        arg = (kind & 0xF) << 4 | (offset & 0xFF) << 8
        if position is not None:
            arg |= 2 | (4 if bystander else 0) | (8 if meeting else 0) | (position & 0xFF) << 16
        self.beat(1 << tile, self.lanes_for(words), op=OP_RACE_RECORD, arg=arg)
        self.estimate += self.period if position is None or meeting else 2

    def sweep_phase(self, lanes):
        """Name, for each tile, an item whose sweep word and place in the pass fix the sweep phase."""
        tuser = 0
        data = 0
        for j, lane in lanes.items():
            tuser |= 1 << j
            data |= lane << (64 * j)
        self.line(OP_PHASE, 0, tuser, data)

    def end(self, scan_cycles=0):
        self.status()
        self.drain(quiet=self.period + 32)
        if scan_cycles:
            self.line(OP_SCAN, scan_cycles)
            self.estimate += 10 * scan_cycles
        self.line(OP_END)

    # output

    def write(self, folder):
        folder = Path(folder)
        watchdog = 4 * self.estimate + 3 * len(self.words) + 4000
        minimum = len(self.words) + sum(1 for k in self.keys if not k["optional"] and not k["dead"])
        minimum += 8 * self.status_reads - self.uncertain
        header = (len(self.lines) + 1) | len(self.words + self.keys) << 32 | watchdog << 64
        header |= self.entries << 96 | self.period << 112 | minimum << 128
        lines = [(OP_HEADER, self.flags, 0, header)] + self.lines
        if len(lines) > STIM_DEPTH or len(self.words) + len(self.keys) > EXPECT_DEPTH:
            raise ValueError(f"{self.name}: {len(lines)} lines and {len(self.words) + len(self.keys)} "
                             "expected lines do not fit the testbench")
        with open(folder / f"{self.name}.stim.hex", "w") as stim:
            stim.write(f"// generated by {GENERATOR}, do not edit\n")
            for op, arg, tuser, data in lines:
                value = op << 552 | (arg & 0xFFFFFF) << 528 | (tuser & 0xFFFF) << 512 | data
                stim.write(f"{value:0{LINE_BITS // 4}x}\n")
        with open(folder / f"{self.name}.expect.hex", "w") as expect:
            expect.write(f"// generated by {GENERATOR}, do not edit\n")
            for kind, word in self.words:
                expect.write(f"{TYPE_WORD << 124 | word:032x}\n")
            for key in self.keys:
                value = 0 if key["dead"] else TYPE_KEY << 124
                value |= (1 if key["optional"] else 0) << 123 | key["tile"] << 120
                value |= key["template"] << 116 | key["class"] << 113 | key["release"] + 1 << 93
                value |= item_code(key["items"][0]) << 57 | (1 if key["record_only"] else 0) << 20
                value |= (1 if key["due"] else 0) << 19
                if len(key["items"]) > 1:
                    value |= item_code(key["items"][1]) << 21
                expect.write(f"{value:032x}\n")
        return len(self.lines), len(self.words), len(self.keys), watchdog


def clear_word(mask=None):
    return fm.op_lane(fm.OP_COUNTER_CLEAR) if mask is None else fm.clear_lane(mask)


# address helpers

def column_in_bin(bin_column, offset):
    return bin_column << 9 | offset & 0x1FF


def row_in_bin(bin_row, offset):
    return bin_row << 13 | offset & 0x1FFF


def dq_bits(rng, count=1):
    value = 0
    for _ in range(count):
        value |= 1 << rng.randrange(32)
    return value


def all_tiles():
    return range(fm.TILES)


def disable_all(case, tiles=None, count=fm.TEMPLATES):
    """Disable templates with writes whose other fields would fire, so that a lost enable shows."""
    tiles = list(all_tiles()) if tiles is None else list(tiles)
    for t in range(count):
        case.config({j: fm.template_lane(t, False, (t + j) % 7, 1) for j in tiles})


# observer templates make every count step of rows and columns visible

def observers(case, tiles):
    case.template(tiles, 0, True, fm.SINGLE, 1)
    for step, threshold in enumerate((2, 3, 4, 5, 6)):
        case.template(tiles, 1 + step, True, fm.ROW, threshold)
        case.template(tiles, 6 + step, True, fm.COLUMN, threshold)
    if any(case.dirty[j] for j in tiles):
        case.settle()


def build_workload(entries):
    case = Case("workload", entries, flags=FLAG_WORKLOAD_FIGURE)
    rng = case.rng
    rows = {}
    columns = {}

    # line entries per tile
    for j in all_tiles():
        base_row = 0x0400 + 0x1000 * j
        rows[j] = []
        for i in range(entries):
            bank = i % 4
            row = base_row + 5 * i
            if i % 6 == 5:
                row = rows[j][i - 1][1] ^ 0x0008
            rows[j].append((bank, row))
        columns[j] = []
        for i in range(entries):
            bank = i % 4
            column = 0x040 + 0x60 * i
            if i % 5 == 4:
                column = columns[j][i - 1][1] ^ 1
                bank = columns[j][i - 1][0]
            columns[j].append((bank, column))

    case.template(all_tiles(), 0, True, fm.SINGLE, 3)
    case.template(all_tiles(), 1, True, fm.ROW, 40, 2)
    case.template(all_tiles(), 2, True, fm.COLUMN, 40, 2)
    case.template(all_tiles(), 3, True, fm.CROSS, 60)
    case.template(all_tiles(), 4, True, fm.SENSE_AMP, 50)
    case.template(all_tiles(), 5, True, fm.BLOCK, 120)
    case.template(all_tiles(), 6, True, fm.DECODER, 70, 3)
    case.template(all_tiles(), 7, True, fm.ROW, 200, 6)
    case.template(all_tiles(), 8, True, fm.ROW, 100)
    case.template(all_tiles(), 9, True, fm.COLUMN, 100)
    case.template(all_tiles(), 10, True, fm.ROW, 130)
    case.template(all_tiles(), 11, True, fm.COLUMN, 130)
    case.template(all_tiles(), 12, True, fm.ROW, 255)
    case.template(all_tiles(), 13, True, fm.COLUMN, 255)

    # allocate by promotion
    for i in range(entries):
        for step in range(2):
            records = {}
            for j in all_tiles():
                bank, row = rows[j][i]
                records[j] = (bank, row, 0xF00 + 2 * i + step + 64 * j % 128, dq_bits(rng))
            case.records(records)
    for i in range(entries):
        for step in range(2):
            records = {}
            for j in all_tiles():
                bank, column = columns[j][i]
                records[j] = (bank, 0xE000 + 16 * i + step + 0x100 * j, column, dq_bits(rng))
            case.records(records)

    # Most storm records count a row entry and a column entry of one bank. The entries run at
    # rates up to a factor of two apart, so that they pass each threshold at different times
    # and the results never hold back the stream.
    rates = {j: [1.0 + ((i + 5 * j) % entries) / entries for i in range(entries)] for j in all_tiles()}
    same_bank = {j: {} for j in all_tiles()}
    for j in all_tiles():
        for i, (bank, column) in enumerate(columns[j]):
            same_bank[j].setdefault(bank, []).append((column, rates[j][(i * 7) % entries]))
    case.measure(True)
    for cycle in range(3600):
        records = {}
        for j in all_tiles():
            if cycle % 10 == 9:
                bank = rng.randrange(16)
                row = rng.randrange(0x10000)
                column = rng.randrange(0x1000)
            else:
                bank, row = rng.choices(rows[j], rates[j])[0]
                choices = same_bank[j][bank]
                column = rng.choices([c for c, _ in choices], [w for _, w in choices])[0]
            records[j] = (bank, row, column, dq_bits(rng, rng.randrange(1, 4)))
        case.records(records)
    case.measure(False)

    # count every row and column entry on to saturation, the least counted first
    while True:
        records = {}
        for j in all_tiles():
            tile = case.block.tiles[j]
            low = [e for e in tile.rows + tile.columns if e.count < fm.COUNT_MAX]
            if not low:
                continue
            entry = min(low, key=lambda e: e.count)
            bank = entry.bank
            row = entry.row if entry.kind == fm.KIND_ROW else min(
                (e for e in tile.rows if e.bank == bank), key=lambda e: e.count).row
            column = entry.column if entry.kind == fm.KIND_COLUMN else min(
                (e for e in tile.columns if e.bank == bank), key=lambda e: e.count).column
            records[j] = (bank, row, column, dq_bits(rng))
        if not records:
            break
        case.records(records)

    full_rate_words(case)
    case.end()
    return case


def full_rate_words(case):
    """Tile 0 gives 64 words in every 70 beats, which the output carries without a stall.

    Lane 0 steps through the bins after each table clear, so that each of its first 64 records
    reports a new bin. The other lanes repeat three addresses each and give no word.
    """
    case.table_clear(all_tiles())
    disable_all(case)
    case.template([0], 0, True, fm.BLOCK, 1)
    pools = {j: [(j, 0x0700 + 0x10 * j + n, 0x070 + n) for n in range(3)] for j in range(1, fm.TILES)}
    case.rate(True)
    for beat in range(RATE_BEATS):
        step = beat % RATE_CLEAR_EVERY
        if step == RATE_CLEAR_EVERY - 1:
            case.table_clear(all_tiles())
            continue
        region = step % fm.BINS
        records = {0: (0, row_in_bin(region >> 3, 0x40 + step), column_in_bin(region & 7, 0x40 + step), 1)}
        for j, pool in pools.items():
            bank, row, column = pool[beat % len(pool)]
            records[j] = (bank, row, column, 1 << j)
        case.records(records)
    case.rate(False)
    case.drain()


def build_latency(entries):
    case = Case("latency", entries, flags=FLAG_LATENCY_FIGURE)

    def crossing(tile, setup, last, shape):
        for record in setup:
            case.records({tile: record})
        case.drain()
        case.records({tile: last}, mark=(tile, shape))
        case.drain()

    # bursts of six back-to-back crossings, one tile of each column
    for tile in (0, 5):
        case.template([tile], 0, True, fm.SINGLE, 1)
        for k in range(BURST_RECORDS):
            case.records({tile: (1, 0x0E00 + 0x10 * k, 0x0E0 + k, 1 << k)}, mark=(tile, fm.SINGLE))
        case.drain()
        case.table_clear([tile])

    # single bit at threshold 3
    case.template([0], 0, True, fm.SINGLE, 3)
    crossing(0, [(1, 0x0101, 0x011, 1), (1, 0x0101, 0x011, 2)], (1, 0x0101, 0x011, 4), fm.SINGLE)

    # row at threshold 4
    case.template([1], 0, True, fm.ROW, 4)
    setup = [(2, 0x2222, 0x100 + k, 1 << k) for k in range(3)]
    crossing(1, setup, (2, 0x2222, 0x180, 8), fm.ROW)

    # column at threshold 4
    case.template([2], 0, True, fm.COLUMN, 4)
    setup = [(3, 0x3000 + k, 0x333, 1 << k) for k in range(3)]
    crossing(2, setup, (3, 0x3100, 0x333, 8), fm.COLUMN)

    # cross, column completes it
    case.template([3], 0, True, fm.CROSS, 3)
    setup = [(4, 0x4444, 0x010 + k, 1) for k in range(3)]
    setup += [(4, 0x5000 + k, 0x444, 2) for k in range(2)]
    crossing(3, setup, (4, 0x6000, 0x444, 4), fm.CROSS)

    # sense amplifier
    case.template([4], 0, True, fm.SENSE_AMP, 3)
    setup = [(5, 0x0500 + k, 0x2A4, 1) for k in range(3)]
    setup += [(5, 0x0600 + k, 0x2A5, 1) for k in range(2)]
    crossing(4, setup, (5, 0x0700, 0x2A5, 2), fm.SENSE_AMP)

    # block, spread so no line stops the bin
    case.template([5], 0, True, fm.BLOCK, 6)
    setup = [(6, row_in_bin(3, 16 * k), column_in_bin(5, 8 * k), 1) for k in range(5)]
    crossing(5, setup, (6, row_in_bin(3, 0x100), column_in_bin(5, 0x100), 1), fm.BLOCK)

    # decoder open, rows differ in bit 9
    case.template([6], 0, True, fm.DECODER, 3)
    setup = [(7, 0x1200, 0x020 + k, 1) for k in range(3)]
    setup += [(7, 0x1000, 0x040 + k, 1) for k in range(2)]
    crossing(6, setup, (7, 0x1000, 0x060, 1), fm.DECODER)

    # cross completed at the intersection by one record
    case.template([7], 0, True, fm.CROSS, 3)
    setup = [(0, 0x7777, 0x001 + k, 1) for k in range(2)]
    setup += [(0, 0x7000 + k, 0x777, 1) for k in range(2)]
    crossing(7, setup, (0, 0x7777, 0x777, 1), fm.CROSS)

    # the same crossings in the west and east columns at once
    case.table_clear(all_tiles())
    case.template(all_tiles(), 0, True, fm.ROW, 3)
    for k in range(2):
        case.records({j: (j, 0x0A00 + j, 0x010 + k, 1) for j in all_tiles()})
    case.drain()
    case.records({j: (j, 0x0A00 + j, 0x020, 1) for j in all_tiles()})
    case.drain()
    case.end()
    return case


# every table full, seen through masks, counts and all sixteen template indices

DQ_FULL = 0xFFFFFFFF


class Layout:
    """Addresses of one tile's full tables. The second fill uses the complement of every field."""

    def __init__(self, rng, entries):
        pairs = entries // 2
        self.pair_rows = [rng.getrandbits(16) for _ in range(pairs)]
        self.pair_columns = [rng.getrandbits(12) & ~1 for _ in range(pairs)]
        used_rows = set()
        used_columns = set()
        for i in range(pairs):
            mates = {self.pair_rows[i] ^ 1 << (i + 8 * flip) % 16 for flip in range(2)}
            used_rows |= {self.pair_rows[i]} | mates
            used_columns |= {self.pair_columns[i], self.pair_columns[i] ^ 1}

        def fresh(bits, used):
            while True:
                value = rng.getrandbits(bits)
                if value not in used:
                    used.add(value)
                    return value

        self.builders = [(fresh(12, used_columns), fresh(12, used_columns)) for _ in range(pairs * 2)]
        self.column_builders = [(fresh(16, used_rows), fresh(16, used_rows)) for _ in range(pairs * 2)]
        self.free_columns = [fresh(12, used_columns) for _ in range(pairs)]
        self.free_rows = [fresh(16, used_rows) for _ in range(pairs)]
        self.singles = [(fresh(16, used_rows), fresh(12, used_columns)) for _ in range(entries)]

    def tables(self, fill):
        """Rows, columns and singles of one fill, with the fresh addresses used to move them."""
        flip = fill % 2

        def value(x, bits):
            return x ^ (1 << bits) - 1 if flip else x

        rows = []
        columns = []
        for e in range(2 * len(self.pair_rows)):
            pair = e // 2
            bank = value(pair, 4)
            row = value(self.pair_rows[pair], 16) ^ (1 << (pair + 8 * flip) % 16 if e % 2 else 0)
            column = value(self.pair_columns[pair], 12) ^ (e % 2)
            rows.append((bank, row))
            columns.append((bank, column))
        singles = [(value(12 + e % 4, 4), value(r, 16), value(c, 12)) for e, (r, c) in enumerate(self.singles)]
        builders = [(value(a, 12), value(b, 12)) for a, b in self.builders]
        column_builders = [(value(a, 16), value(b, 16)) for a, b in self.column_builders]
        free_columns = {value(pair, 4): value(c, 12) for pair, c in enumerate(self.free_columns)}
        free_rows = {value(pair, 4): value(r, 16) for pair, r in enumerate(self.free_rows)}
        return rows, columns, singles, builders, column_builders, free_columns, free_rows


def entry_counts(case, table):
    """Counts of tile 0's entries, which every tile repeats."""
    return [e.count if e is not None else None for e in getattr(case.block.tiles[0], table)]


def fill_tables(case, layouts, fill, entries):
    tables = [layout.tables(fill) for layout in layouts]

    # rows and columns by promotion, then the single-bit list
    for e in range(entries):
        for step in range(2):
            case.records({j: (t[0][e][0], t[0][e][1], t[3][e][step], 0) for j, t in enumerate(tables)})
    for e in range(entries):
        for step in range(2):
            case.records({j: (t[1][e][0], t[4][e][step], t[1][e][1], 0) for j, t in enumerate(tables)})
    for e in range(entries):
        case.records({j: t[2][e] + (0,) for j, t in enumerate(tables)})
    return tables


def hit_rows(case, tables, indices, dq=0):
    for e in indices:
        case.records({j: (t[0][e][0], t[0][e][1], t[5][t[0][e][0]], dq) for j, t in enumerate(tables)})


def hit_columns(case, tables, indices, dq=0):
    for e in indices:
        case.records({j: (t[1][e][0], t[6][t[1][e][0]], t[1][e][1], dq) for j, t in enumerate(tables)})


def hit_lines(case, tables, indices, dq=0):
    """Count row e and column e with one record, they share a bank."""
    for e in indices:
        case.records({j: (t[0][e][0], t[0][e][1], t[1][e][1], dq) for j, t in enumerate(tables)})


def hit_singles(case, tables, indices, dq=0):
    for e in indices:
        case.records({j: t[2][e] + (dq,) for j, t in enumerate(tables)})


def raise_to(case, tables, table, indices, count):
    """Count the listed entries of one table up to one count, one entry a beat."""
    hit = {"rows": hit_rows, "columns": hit_columns, "singles": hit_singles}[table]
    while True:
        counts = entry_counts(case, table)
        pending = [e for e in indices if counts[e] < count]
        if not pending:
            return
        hit(case, tables, pending)


def same_templates(case, shape, threshold, width=0):
    for t in range(fm.TEMPLATES):
        case.template(all_tiles(), t, True, shape, threshold, width)


def table_fill(case, layouts, fill, entries):
    """One fill of every table in every tile, then every check that the fill carries."""
    case.table_clear(all_tiles())
    disable_all(case)
    tables = fill_tables(case, layouts, fill, entries)
    everything = range(entries)
    rotate = 8 * fill

    # empty masks stay below a minimum width of one, in records and in the sweep
    shapes = (fm.SINGLE, fm.ROW, fm.COLUMN, fm.CROSS, fm.SENSE_AMP, fm.DECODER)
    for t in range(fm.TEMPLATES):
        case.template(all_tiles(), t, True, shapes[(t + fill) % len(shapes)], 1, 1)
    hit_lines(case, tables, everything)
    hit_singles(case, tables, everything)
    case.idle(2 * case.period + 16)
    case.drain()

    # full masks reach a width of 32, exact counts through the sweep
    disable_all(case)
    hit_lines(case, tables, everything, DQ_FULL)
    hit_singles(case, tables, everything, DQ_FULL)
    single = entry_counts(case, "singles")[0]
    line = entry_counts(case, "rows")[0]
    plan = [(fm.SINGLE, single)] * 5 + [(fm.SINGLE, single + 1)]
    plan += [(fm.ROW, line)] * 4 + [(fm.ROW, line + 1)] + [(fm.COLUMN, line)] * 4 + [(fm.COLUMN, line + 1)]
    for t, (shape, threshold) in enumerate(plan):
        case.template(all_tiles(), (t + rotate) % fm.TEMPLATES, True, shape, threshold, 32)
    case.settle()

    # Single bit, row and column with all sixteen templates alike. Half the entries meet them
    # when they are written and go to the sweep, the other half step up to them by records.
    swept = range(1 - fill, entries, 2)
    counted = range(fill, entries, 2)
    for shape, table in ((fm.SINGLE, "singles"), (fm.ROW, "rows"), (fm.COLUMN, "columns")):
        level = max(entry_counts(case, table)) + 2
        raise_to(case, tables, table, counted, level - 2)
        raise_to(case, tables, table, swept, level)
        case.keys_for(0xFF)
        same_templates(case, shape, level)
        raise_to(case, tables, table, counted, level - 1)
        raise_to(case, tables, table, counted, level)
        case.settle()
        case.keys_for(0)
        raise_to(case, tables, table, everything, level + 1)
    case.drain()

    # cross, each stored partner alone in its bank
    even = range(0, entries, 2)
    odd = range(1, entries, 2)
    for partners, partner_table, movers, mover_table in ((even, "rows", everything, "columns"),
                                                          (odd, "rows", everything, "columns"),
                                                          (even, "columns", everything, "rows"),
                                                          (odd, "columns", everything, "rows")):
        level = max(entry_counts(case, "rows") + entry_counts(case, "columns")) + 1
        same_templates(case, fm.CROSS, level)
        raise_to(case, tables, partner_table, partners, level)
        raise_to(case, tables, mover_table, movers, level - 1)
        raise_to(case, tables, mover_table, movers, level)
        raise_to(case, tables, partner_table, partners, level + 1)
        raise_to(case, tables, mover_table, movers, level + 1)
    case.drain()

    # decoder open and sense amplifier, pairs in one bank
    for shape, table in ((fm.DECODER, "rows"), (fm.SENSE_AMP, "columns")):
        for partners, movers in ((even, odd), (odd, even)):
            level = max(entry_counts(case, table)) + 1
            same_templates(case, shape, level)
            raise_to(case, tables, table, partners, level)
            raise_to(case, tables, table, movers, level - 1)
            raise_to(case, tables, table, movers, level)
            raise_to(case, tables, table, list(partners) + list(movers), level + 1)
    case.drain()


def histogram_bins(case):
    """Every bin meets all sixteen block templates, half of them through the sweep, then stays silent."""
    case.table_clear(all_tiles())
    disable_all(case)
    rows = {j: [row_in_bin(k, 0x0101 * (j + 1) + 0x111 * k) for k in range(8)] for j in all_tiles()}
    for k in range(8):
        for step in range(2):
            case.records({j: (j, rows[j][k], column_in_bin(0, 0x40 + step), 0) for j in all_tiles()})

    def raise_bins(bins, count):
        while True:
            counts = [b.count for b in case.block.tiles[0].bins]
            pending = [b for b in bins if counts[b] < count]
            if not pending:
                return
            for b in pending:
                case.records({j: (j, rows[j][b >> 3], column_in_bin(b & 7, 0x80 + 8 * j + b), 0)
                              for j in all_tiles()})

    for half in range(2):
        swept = range(1 - half, fm.BINS, 2)
        counted = range(half, fm.BINS, 2)
        level = max(b.count for b in case.block.tiles[0].bins) + 2
        raise_bins(counted, level - 2)
        raise_bins(swept, level)
        case.keys_for(0xFF)
        same_templates(case, fm.BLOCK, level)
        raise_bins(counted, level - 1)
        raise_bins(counted, level)
        case.settle()
        case.keys_for(0)
        raise_bins(range(fm.BINS), level + 1)
    case.drain()


def build_directed(entries):
    case = Case("directed", entries)
    observers(case, all_tiles())

    # back-to-back row and column bursts
    case.records({0: (0, 5, 0, 1), 1: (0, 0, 7, 1)})
    for step in range(1, 4):
        case.records({0: (0, 5, step, 1 << step), 1: (0, step, 7, 1 << step)})
    case.drain()

    # the same bursts with idle cycles between
    case.table_clear([0, 1])
    for step in range(4):
        case.records({0: (0, 5, step, 1 << step), 1: (0, step, 7, 1 << step)})
        case.idle(3)
    case.drain()

    # single bit then row and column neighbours, back to back and spaced
    case.records({2: (1, 0x0100, 0x010, 1), 3: (1, 0x0100, 0x010, 1)})
    case.records({2: (1, 0x0100, 0x020, 2)})
    case.records({2: (1, 0x0200, 0x010, 4)})
    case.idle(1)
    case.records({3: (1, 0x0100, 0x020, 2)})
    case.idle(1)
    case.records({3: (1, 0x0200, 0x010, 4)})
    case.drain()

    # promotion racing a column hit
    case.records({4: (2, 0x0010, 0x070, 1)})
    case.records({4: (2, 0x0011, 0x070, 1)})
    case.records({4: (2, 0x0090, 0x030, 1)})
    case.records({4: (2, 0x0090, 0x070, 2)})
    case.records({4: (2, 0x0090, 0x030, 4)})
    case.records({4: (2, 0x0090, 0x031, 8)})
    case.drain()

    # both promotions by one record
    case.records({5: (3, 0x0301, 0x0C1, 1), 6: (3, 0x0301, 0x0C1, 1)})
    case.records({5: (3, 0x0302, 0x0C2, 1), 6: (3, 0x0302, 0x0C2, 1)})
    case.records({5: (3, 0x0301, 0x0C2, 2)})
    case.records({5: (3, 0x0301, 0x0C1, 4), 6: (3, 0x0301, 0x0C2, 2)})
    case.records({5: (3, 0x0302, 0x0C2, 8)})
    case.drain()

    # single bit counted three times, then a row neighbour
    case.records({7: (4, 0x0444, 0x044, 1)})
    case.records({7: (4, 0x0444, 0x044, 1)})
    case.records({7: (4, 0x0444, 0x044, 2)})
    case.records({7: (4, 0x0444, 0x045, 2)})
    case.records({7: (4, 0x0444, 0x046, 2)})
    case.drain()
    case.status()

    # width reached after the count
    case.table_clear(all_tiles())
    disable_all(case)
    case.template([0, 1], 0, True, fm.ROW, 8, 2)
    case.template([0, 1], 1, True, fm.COLUMN, 8, 2)
    for step in range(8):
        case.records({0: (5, 0x5555, 0x100 + step, 1), 1: (5, 0x0100 + step, 0x555, 1)})
    case.drain()
    case.records({0: (5, 0x5555, 0x110, 2), 1: (5, 0x0200, 0x555, 1)})
    case.records({0: (5, 0x5555, 0x111, 2), 1: (5, 0x0201, 0x555, 4)})
    case.drain()

    # two templates of one class on one entry
    case.template([2, 3], 2, True, fm.ROW, 4)
    case.template([2, 3], 3, True, fm.ROW, 8)
    case.template([2, 3], 4, True, fm.CROSS, 3)
    case.template([2, 3], 5, True, fm.CROSS, 6)
    for step in range(10):
        case.records({2: (6, 0x0660, 0x200 + step, 1), 3: (6, 0x0661 + step, 0x266, 1)})
    case.records({2: (6, 0x0700, 0x2FF, 1), 3: (6, 0x0770, 0x3FF, 1)})
    for step in range(7):
        case.records({2: (6, 0x0701 + step, 0x2FF, 1), 3: (6, 0x0770, 0x300 + step, 1)})
    case.drain()

    # a failing row and a failing column give no block, a cluster does
    case.template([4, 5, 6], 6, True, fm.ROW, 8)
    case.template([4, 5, 6], 7, True, fm.COLUMN, 8)
    case.template([4, 5, 6], 8, True, fm.BLOCK, 16)
    for step in range(64):
        case.records({4: (7, 0x2345, 64 * step, 1), 5: (7, 1024 * step, 0x345, 1)})
    case.drain()
    for r in range(4):
        for c in range(4):
            case.records({6: (7, row_in_bin(2, 40 + r), column_in_bin(6, 20 + c), 1)})
    case.drain()

    # full tables in every tile, two fills with complementary addresses
    layouts = [Layout(case.rng, entries) for _ in all_tiles()]
    for fill in range(2):
        table_fill(case, layouts, fill, entries)
    histogram_bins(case)
    case.end()
    return case


# records raced against the sweep on every kind of item in every tile

def strict_races(case, entries):
    """Race one record against the sweep on items of every kind, with the path fixed by timing.

    Tile j races the items whose place in the pass is j modulo 8 and calibrates on its
    single-bit entry j, so that the calibration words of different tiles never meet.
    """
    case.table_clear(all_tiles())
    disable_all(case)
    base_rows = {j: row_in_bin(0, 0x0200 + 0x100 * j) for j in all_tiles()}
    spare_bin = {j: (j + 4) % 8 for j in all_tiles()}

    def column(j, offset):
        return column_in_bin(spare_bin[j], offset)

    raced = {j: [e for e in range(entries) if e % 8 == j] for j in all_tiles()}

    # Eight single-bit entries of tile j feed the raced bins, which sit in column bin j. A bin
    # counted through a row or column entry at a template's threshold would not move.
    feeders = {j: [e for e in range(entries) if e % 8 != j][:8] for j in all_tiles()}

    # rows in banks 4 to 7, columns in 8 to 11, single-bit entries in 0 to 3
    rows = {j: [(4 + e % 4, base_rows[j] + 4 * e) for e in range(entries)] for j in all_tiles()}
    columns = {j: [(8 + e % 4, column(j, 0x100 + e)) for e in range(entries)] for j in all_tiles()}
    singles = {j: [(e % 4, base_rows[j] + 0x80 + e, column(j, 0x40 + e)) for e in range(entries)]
               for j in all_tiles()}
    for j in all_tiles():
        for k, e in enumerate(feeders[j]):
            singles[j][e] = (e % 4, row_in_bin(k, 0x0800 + e), column_in_bin(j, 0x40 + e))

    for e in range(entries):
        for step in range(2):
            case.records({j: (rows[j][e][0], rows[j][e][1], column(j, 0x180 + step), 0) for j in all_tiles()})
    for e in range(entries):
        for step in range(2):
            case.records({j: (columns[j][e][0], base_rows[j] + 0xC0 + step, columns[j][e][1], 0)
                          for j in all_tiles()})
    for e in range(entries):
        case.records({j: singles[j][e] + (0,) for j in all_tiles()})

    # a first miss of the full list, so that the bystanders' misses give no word
    case.records({j: (13, base_rows[j] + 0x1000, column(j, 0x1F0), 0) for j in all_tiles()})

    # raced single-bit entries two counts above the feeders, the calibration entry out of reach
    for step in range(7):
        for e in range(entries):
            case.records({j: singles[j][e] + (0,) for j in all_tiles()
                          if e == j or (step < 2 and e in raced[j])})
    for e in range(entries):
        case.records({j: (rows[j][e][0], rows[j][e][1], column(j, 0x1A0), 0)
                      for j in all_tiles() if e in raced[j]})
        case.records({j: (columns[j][e][0], base_rows[j] + 0xD0, columns[j][e][1], 0)
                      for j in all_tiles() if e in raced[j]})
    case.drain()

    # calibrate each tile on its single-bit entry j, the only one at count 8
    case.template(all_tiles(), 0, True, fm.SINGLE, 8)
    case.settle()
    phase = {}
    for j in all_tiles():
        bank, row, col = singles[j][j]
        phase[j] = fm.record_lane(bank, row, col, fm.KIND_SINGLE << 8 | j)
    case.sweep_phase(phase)

    # Three passes of races, each after a write of one template of every class. The thresholds
    # rise with the counts of the raced items, so that nothing else is reported. The offsets
    # between the record's result and the sweep word cover the record ahead, each sweep stage
    # and the sweep ahead, whether U and C are one or two stages apart.
    offsets = (((0, 3, -2), (-2, -1, 0, 1, 2, 3, 4, 0)),
               ((1, 2, 4), (-1, 0, 1, 2, 3, 4, -2, 1)),
               ((-1, 4, 2), (0, 1, 2, 3, 4, -2, -1, 2)))
    for number, (line_offsets, bin_offsets) in enumerate(offsets):
        case.keys_for(0xFF)
        plan = ((fm.SINGLE, 3), (fm.ROW, 3), (fm.COLUMN, 3), (fm.BLOCK, 1))
        for index, (shape, threshold) in enumerate(plan):
            case.template(all_tiles(), 1 + index + 4 * number, True, shape, threshold + number)
        case.race()
        for j in all_tiles():
            places = []
            for turn, e in enumerate(raced[j]):
                offset = line_offsets[turn % len(line_offsets)]
                case.race_record(j, singles[j][e] + (0,), fm.KIND_SINGLE, offset, e)
                case.race_record(j, (rows[j][e][0], rows[j][e][1], column(j, 0x1B0 + number), 0),
                                 fm.KIND_ROW, offset, entries + e)
                case.race_record(j, (columns[j][e][0], base_rows[j] + 0xE0 + number, columns[j][e][1], 0),
                                 fm.KIND_COLUMN, offset, 2 * entries + e)
                places += [(offset, place) for place in (e, entries + e, 2 * entries + e)]
            for k, e in enumerate(feeders[j]):
                case.race_record(j, singles[j][e] + (0,), fm.KIND_BIN, bin_offsets[k],
                                 3 * entries + 8 * k + j)
                places.append((bin_offsets[k], 3 * entries + 8 * k + j))

            # Bystanders miss the full list and count the spare bin in the cycle in which the
            # sweep's last stage holds an item that the sweep must report.
            for serial, (offset, place) in enumerate(p for p in places if p[0] >= 3):
                case.race_record(j, (13, base_rows[j] + 0x1100 + 0x10 * number + serial, column(j, 0x1C0), 0),
                                 fm.KIND_SINGLE, 0, place, bystander=True)
        case.settle()
        case.keys_for(0)
    case.status()

def foreign_partners(case):
    """Entries that hold every pair condition but have no partner must never pair.

    Rows sit in banks of even parity and columns in banks of odd parity, so that any single bank
    bit taken wrongly finds a partner. Rows of one bank differ in two bits and columns of one
    bank in bit 1, so that neither forms a decoder-open or sense-amplifier pair.
    """
    case.table_clear(all_tiles())
    disable_all(case)
    even = [b for b in range(16) if bin(b).count("1") % 2 == 0]
    odd = [b for b in range(16) if bin(b).count("1") % 2 == 1]
    rows = {j: [(b, 0x1000 * j + 0x0110 * b + 0x0003 * twin) for b in even for twin in range(2)]
            for j in all_tiles()}
    columns = {j: [(b, 0x040 * j + 0x010 * b + 0x002 * twin) for b in odd for twin in range(2)]
               for j in all_tiles()}
    for e in range(len(even) * 2):
        for step in range(2):
            case.records({j: (rows[j][e][0], rows[j][e][1], 0xE00 + step, 0) for j in all_tiles()})
        for step in range(2):
            case.records({j: (columns[j][e][0], 0xF000 + step, columns[j][e][1], 0) for j in all_tiles()})
    case.template(all_tiles(), 0, True, fm.CROSS, 2)
    case.template(all_tiles(), 1, True, fm.DECODER, 2)
    case.template(all_tiles(), 2, True, fm.SENSE_AMP, 2)
    case.settle()
    for e in range(len(even) * 2):
        case.records({j: (rows[j][e][0], rows[j][e][1], 0xE10, 0) for j in all_tiles()})
        case.records({j: (columns[j][e][0], 0xF010, columns[j][e][1], 0) for j in all_tiles()})
    case.drain()


def swept_pairs(case):
    """Pairs that only template writes make true are found by the sweep in every tile.

    Each bank holds one cross pair, one decoder-open pair or one sense-amplifier pair, so that
    every shape has exactly one partner. Decoder-open pairs differ in a different row bit in
    each bank and tile.
    """
    case.table_clear(all_tiles())
    disable_all(case)
    cross = range(0, 5)
    decoder = range(5, 10)
    sense = range(10, 15)
    rows = {}
    columns = {}
    for j in all_tiles():
        rows[j] = [(b, 0x0100 * j + 0x0C30 + b) for b in cross]
        columns[j] = [(b, 0x020 * j + 0x400 + b) for b in cross]
        for b in decoder:
            row = 0x1000 * (j % 2) + 0x0101 * b
            rows[j] += [(b, row), (b, row ^ 1 << (b + 3 * j) % 16)]
        for b in sense:
            column = 0x100 * (j % 4) + 0x012 * b & ~1
            columns[j] += [(b, column), (b, column | 1)]
    for e in range(len(rows[0])):
        for step in range(2):
            case.records({j: (rows[j][e][0], rows[j][e][1], 0xF80 + step, 0) for j in all_tiles()})
    for e in range(len(columns[0])):
        for step in range(2):
            case.records({j: (columns[j][e][0], 0xFF80 + step, columns[j][e][1], 0) for j in all_tiles()})
    case.drain()

    # every index takes each pair class once, in three writes of all sixteen templates
    for turn in range(3):
        for t in range(fm.TEMPLATES):
            case.template(all_tiles(), t, True, (fm.CROSS, fm.DECODER, fm.SENSE_AMP)[(t + turn) % 3], 2)
        case.settle()


def swept_decoder_pairs(case, entries):
    """Decoder-open pairs found by the sweep, on the row bits in turn, each entry once the partner.

    The sweep reports a pair from the entry that it visits second. Pairs of entries 2i and 2i+1
    make the even entries the partners, pairs of 2i+1 and 2i+2 the odd ones.
    """
    for shift in range(2):
        case.table_clear(all_tiles())
        disable_all(case)
        if shift:
            pairs = [(e, e + 1) for e in range(1, entries - 1, 2)]
            lone = [0, entries - 1]
        else:
            pairs = [(e, e + 1) for e in range(0, entries, 2)]
            lone = []
        rows = {j: [None] * entries for j in all_tiles()}
        for number, (first, second) in enumerate(pairs):
            for j in all_tiles():
                bit = (number + 8 * shift + 2 * j) % 16
                base = case.rng.getrandbits(16)
                rows[j][first] = (number, base)
                rows[j][second] = (number, base ^ 1 << bit)
        for number, e in enumerate(lone):
            for j in all_tiles():
                rows[j][e] = (len(pairs) + number, case.rng.getrandbits(16))
        for e in range(entries):
            for step in range(2):
                case.records({j: (rows[j][e][0], rows[j][e][1], 0xF40 + step, 0) for j in all_tiles()})
        same_templates(case, fm.DECODER, 2)
        case.settle()


def two_bit_rows(case, entries):
    """Rows of one bank that differ in exactly two bits are never decoder-open partners.

    The rows x and x ^ (1 | 1 << a) for a from 1 to 15 differ pairwise in two bits. Each round
    moves them one entry on, so that every entry once holds x and then differs from its
    neighbours in bit 0 and each higher bit. The sweep passes every entry, then a record counts each.
    """
    size = min(entries, 16)
    bank = {j: (3 * j + 1) % 16 for j in all_tiles()}
    base = {j: 0x5A5A ^ 0x0842 * j for j in all_tiles()}
    rows = {j: [base[j]] + [base[j] ^ (1 | 1 << a) for a in range(1, size)] for j in all_tiles()}
    case.table_clear(all_tiles())
    disable_all(case)
    case.template(all_tiles(), 0, True, fm.DECODER, 2)
    for turn in range(size):
        case.table_clear(all_tiles())
        for e in range(size):
            for step in range(2):
                case.records({j: (bank[j], rows[j][(e + turn) % size], 0x200 + 2 * e + step, 0)
                              for j in all_tiles()})
        case.idle(case.period + 16)
        for e in range(size):
            case.records({j: (bank[j], rows[j][(e + turn) % size], 0x300 + e, 0) for j in all_tiles()})
        case.drain()


def blocked_partners(case, entries):
    """Stored conditions of cross partners survive sweep visits that configuration words block.

    Every entry of one table holds a cross condition, one entry in each bank. Writes of a disabled
    template every third cycle keep the sweep from finishing any item for three passes, and the
    entries of the other table that complete each cross arrive while it is still blocked. Every
    cross must then come from a record through the stored condition. Then the same with the
    tables swapped.
    """
    def block(groups, records=()):
        for n in range(groups):
            case.config({j: fm.template_lane(15, False, fm.NONE, 1) for j in all_tiles()})
            pair = records[2 * n: 2 * n + 2]
            for record in pair:
                case.records({j: record(j) for j in all_tiles()})
            if len(pair) < 2:
                case.idle(2 - len(pair))

    def row_line(bank, base, column_base):
        return [lambda j, step=step: (bank, base + 0x10 * bank + j, column_base + 2 * bank + step, 0)
                for step in range(2)]

    def column_line(bank, base, row_base):
        return [lambda j, step=step: (bank, row_base + 2 * bank + step, base + 0x10 * bank + j, 0)
                for step in range(2)]

    for rows_first in (True, False):
        case.table_clear(all_tiles())
        disable_all(case)
        case.template(all_tiles(), 0, True, fm.CROSS, 2)
        stored = []
        completing = []
        for bank in range(min(entries, 16)):
            rows = row_line(bank, 0x1000, 0x800)
            columns = column_line(bank, 0x400, 0x9000)
            stored += rows if rows_first else columns
            completing += columns if rows_first else rows
        for record in stored:
            case.records({j: record(j) for j in all_tiles()})
        case.drain()
        block(case.period)
        block(len(completing) // 2, completing)
        block(4)
        case.drain()


def build_sweep(entries):
    case = Case("sweep", entries)

    # record path latency for the race
    case.template([0], 15, True, fm.SINGLE, 1)
    case.records({0: (0, 0xFFF0, 0xFF0, 1)}, mark=(0, fm.SINGLE))
    case.drain()

    # strict races while every sweep still runs in step with the others
    strict_races(case, entries)
    foreign_partners(case)
    swept_pairs(case)
    swept_decoder_pairs(case, entries)
    two_bit_rows(case, entries)
    blocked_partners(case, entries)
    case.table_clear(all_tiles())
    disable_all(case)

    # bins of tile 2 at count 3
    tile = 2
    bins = [4 * k + 1 for k in range(16)]
    lines = {}
    for number, k in enumerate(bins):
        lines[k] = (number % 4, row_in_bin(k >> 3, 0x40 + number))
        for step in range(3):
            bank, row = lines[k]
            case.records({tile: (bank, row, column_in_bin(k & 7, 0x10 + step), 1)})
    case.drain()

    # calibrate the sweep phase on the bins
    case.template([tile], 0, True, fm.BLOCK, 3)
    case.settle()

    # block template written while records hit the bins
    case.keys_for(1 << tile)
    case.template([tile], 1, True, fm.BLOCK, 3)
    case.race()
    for number, k in enumerate(bins):
        bank, row = lines[k]
        case.race_record(tile, (bank, row, column_in_bin(k & 7, 0x80), 2), fm.KIND_BIN, number // 2 - 2)
    case.settle()
    case.keys_for(0)
    case.status()

    # rows of tile 5 at count 3
    tile = 5
    rows = [(k % 4, 0x0800 + 0x11 * k) for k in range(16)]
    for bank, row in rows:
        for step in range(3):
            case.records({tile: (bank, row, 0x500 + 3 * rows.index((bank, row)) + step, 1)})
    case.drain()
    case.template([tile], 0, True, fm.ROW, 3)
    case.settle()
    case.keys_for(1 << tile)
    case.template([tile], 1, True, fm.ROW, 3)
    case.race()
    for number, (bank, row) in enumerate(rows):
        case.race_record(tile, (bank, row, 0x600 + number, 4), fm.KIND_ROW, number // 2 - 2)
    case.settle()
    case.keys_for(0)
    case.status()

    # single bit made true by a write, reported, then promoted and its slot reused
    tile = 6
    case.records({tile: (1, 0x0610, 0x061, 1)})
    case.records({tile: (1, 0x0610, 0x061, 1)})
    case.records({tile: (1, 0x0620, 0x062, 1)})
    case.drain()
    case.template([tile], 0, True, fm.SINGLE, 2)
    case.settle()
    case.records({tile: (1, 0x0610, 0x063, 2)})
    case.records({tile: (1, 0x0630, 0x064, 1)})
    case.records({tile: (1, 0x0630, 0x064, 1)})
    case.drain()

    # the same with the promotion right behind the write
    tile = 7
    case.records({tile: (1, 0x0710, 0x071, 1)})
    case.records({tile: (1, 0x0710, 0x071, 1)})
    case.drain()
    case.keys_for(1 << tile)
    case.template([tile], 0, True, fm.SINGLE, 2)
    case.records({tile: (1, 0x0710, 0x073, 2)})
    case.records({tile: (1, 0x0730, 0x074, 1)})
    case.records({tile: (1, 0x0730, 0x074, 1)})
    case.settle()
    case.keys_for(0)

    # rewrite reports again, single, row, column, bin and a pair
    tile = 3
    case.template([tile], 0, True, fm.SINGLE, 2)
    case.template([tile], 1, True, fm.ROW, 3)
    case.template([tile], 2, True, fm.COLUMN, 3)
    case.template([tile], 3, True, fm.SENSE_AMP, 3)
    case.template([tile], 4, True, fm.BLOCK, 4)
    case.records({tile: (2, 0x0300, 0x030, 1)})
    case.records({tile: (2, 0x0300, 0x030, 1)})
    for step in range(3):
        case.records({tile: (2, 0x0333, 0x100 + step, 1)})
    for step in range(3):
        case.records({tile: (2, 0x0340 + step, 0x2A0, 1)})
    for step in range(3):
        case.records({tile: (2, 0x0350 + step, 0x2A1, 1)})
    case.drain()
    for index, shape, threshold in ((0, fm.SINGLE, 2), (1, fm.ROW, 3), (2, fm.COLUMN, 3),
                                    (3, fm.SENSE_AMP, 3), (4, fm.BLOCK, 4)):
        case.template([tile], index, True, shape, threshold)
    case.settle()

    # lower a threshold, then raise it again above every count
    case.template([tile], 1, True, fm.ROW, 2)
    case.settle()
    case.template([tile], 1, True, fm.ROW, 9)
    case.settle()
    case.records({tile: (2, 0x0333, 0x110, 1)})
    case.drain()

    empty_bins(case)
    bins_after_write(case, entries)
    sweep_beside_records(case, entries)
    sweep_beside_flood(case, entries)
    case.end()
    return case


def fill_tile(case, tile, entries):
    """Fill the row, column and single-bit tables of one tile and put a fail in every bin.

    Rows sit in bank 1, columns in bank 2 and single-bit entries in bank 3, each address once, so
    that no record promotes another table's entry. Records in bank 4 then fill the empty bins.
    """
    for e in range(entries):
        for step in range(2):
            case.records({tile: (1, 0x0100 + e, 0x100 + 2 * e + step, 1 << e)})
    for e in range(entries):
        for step in range(2):
            case.records({tile: (2, 0x0200 + 2 * e + step, 0x200 + e, 1 << e)})
    for e in range(entries):
        case.records({tile: (3, 0x0300 + e, 0x300 + e, 1 << e)})
    for region in range(fm.BINS):
        if case.block.tiles[tile].bins[region].count == 0:
            row = row_in_bin(region >> 3, 0x400 + region)
            case.records({tile: (4, row, column_in_bin(region & 7, 0x100 + region), 1)})
    case.drain()


def bins_after_write(case, entries):
    """One block template written over 64 bins that hold fails, each reported within two passes."""
    tile = 0
    case.table_clear([tile])
    disable_all(case, [tile])
    fill_tile(case, tile, entries)
    case.template([tile], 0, True, fm.BLOCK, 1)
    case.due(tile, 0)
    case.settle()


def sweep_beside_records(case, entries):
    """Record words in the cycles of the sweep's word for a waiting shape must not hold it back.

    Single-bit entry 0 of tile 0 holds count 3 in bin 0, which template 15 reports, so that the
    sweep word of bin 0 gives the sweep's phase. The write of template 14 then leaves entry 0 to
    the sweep. Each record counts a fresh bin in bank 6, which template 15 reports, and its word
    meets the sweep's last stage on entry 0, one record every pass.
    """
    tile = 0
    case.table_clear([tile])
    disable_all(case, [tile])
    for step in range(3):
        case.records({tile: (5, row_in_bin(0, 0x0123), column_in_bin(0, 0x045), 1 << step)})
    case.drain()
    case.template([tile], 15, True, fm.BLOCK, 1)
    case.settle()
    case.sweep_phase({tile: fm.record_lane(0, 0, 0, fm.KIND_BIN << 8 | 3 * entries)})

    # block templates above every count, then the waiting shape
    case.keys_for(1 << tile)
    for index in range(FLOOD_TEMPLATES):
        case.template([tile], index, True, fm.BLOCK, 4 + index)
    case.template([tile], 14, True, fm.SINGLE, 3)
    case.due(tile, 14)

    # one record a pass, aimed at the sweep's word for entry 0
    for number in range(MEETING_PASSES):
        region = 1 + number
        record = (6, row_in_bin(region >> 3, 0x600 + region), column_in_bin(region & 7, 0x60 + region), 1)
        case.race(guard=1)
        case.race_record(tile, record, fm.KIND_BIN, 0, position=0, meeting=True)
    case.settle()
    case.keys_for(0)


def sweep_beside_flood(case, entries):
    """A flood of record words in one tile must not hold back the sweep's word for a waiting shape.

    Records in bank 1, each at a new address, bring every other bin to count 3 and fill the
    single-bit list. The flood then counts the 64 bins in bank 2 in turn, so that every record
    crosses one of the fourteen block thresholds, and each round raises them above every count.
    """
    tile = 0
    case.table_clear([tile])
    disable_all(case, [tile])
    for step in range(3):
        case.records({tile: (5, row_in_bin(0, 0x0123), column_in_bin(0, 0x045), 1 << step)})
    for region in range(1, fm.BINS):
        for step in range(3):
            serial = 3 * region + step
            row = row_in_bin(region >> 3, 0x800 + serial)
            case.records({tile: (1, row, column_in_bin(region & 7, serial), 1)})
    case.drain()
    case.keys_for(1 << tile)
    for index in range(FLOOD_TEMPLATES):
        case.template([tile], index, True, fm.BLOCK, 4 + index)
    case.template([tile], 14, True, fm.SINGLE, 3)
    case.due(tile, 14)
    for number in range(FLOOD_ROUNDS):
        for step in range(FLOOD_TEMPLATES):
            for region in range(fm.BINS):
                case.records({tile: (2, row_in_bin(region >> 3, 0x0C00), column_in_bin(region & 7, 0x0C0), 1)})
        base = 4 + FLOOD_TEMPLATES * (number + 1)
        for index in range(FLOOD_TEMPLATES):
            case.template([tile], index, True, fm.BLOCK, base + index)
    case.settle()
    case.keys_for(0)


def empty_bins(case):
    """Block templates with a threshold of 0 report only bins that hold fails.

    A bin is valid while its count is not zero, so an empty bin must stay silent whether the
    template is written before the fails, after them or across a table clear. Tile j uses
    templates 2j (threshold 0) and 2j+1 (threshold 1), which must report the same bins.
    The first and last bins of the pass hold fails in the even tiles and stay empty in the odd ones.
    """
    case.table_clear(all_tiles())
    disable_all(case)

    def pick(j, salt):
        chosen = [0, 63] if j % 2 == 0 else []
        step = 0
        while len(chosen) < 5:
            k = 1 + (salt * (j + 3) + 17 * step) % 62
            if k not in chosen:
                chosen.append(k)
            step += 1
        return chosen

    def hit(bins, serial):
        width = max(len(b) for b in bins.values())
        for n in range(width):
            case.records({j: (j % 4, row_in_bin(b[n] >> 3, 0x100 + 0x20 * j + serial + n),
                              column_in_bin(b[n] & 7, 0x10 + 0x20 * serial + n), 1 << n)
                          for j, b in bins.items() if n < len(b)})

    def write(threshold, offset=0):
        case.config({j: fm.template_lane(2 * j + offset, True, fm.BLOCK, threshold) for j in all_tiles()})

    # template enabled while every bin is empty
    write(0)
    case.settle()

    # first record into a bin reports it, a second one does not
    first = {j: pick(j, 7) for j in all_tiles()}
    hit(first, 0)
    hit({j: b[:2] for j, b in first.items()}, 1)
    case.drain()
    case.settle()

    # rewrites after the fails, the sweep reports the bins that hold them
    write(0)
    write(1, 1)
    case.settle()

    # table clear with both templates enabled, then fails in other bins
    case.table_clear(all_tiles())
    case.settle()
    second = {j: [63 - k for k in pick(j, 11)] for j in all_tiles()}
    hit(second, 2)
    case.drain()
    case.settle()


def template_widths(case, entries):
    """Each row, column and single-bit template index meets its minimum DQ width exactly.

    Every entry first comes one bit short of the width, then reaches it, with its DQ bits in an
    order of its own. The widths 10, 21 and 32 set and clear every bit of the width field.
    """
    case.table_clear(all_tiles())
    disable_all(case)
    layouts = [Layout(case.rng, entries) for _ in all_tiles()]
    tables = fill_tables(case, layouts, 0, entries)
    order = {(j, table, e): case.rng.sample(range(32), 32)
             for j in all_tiles() for table in ("rows", "columns", "singles") for e in range(entries)}

    def dq(j, table, e, first, last):
        value = 0
        for bit in order[(j, table, e)][first:last]:
            value |= 1 << bit
        return value

    for shape, table in ((fm.ROW, "rows"), (fm.COLUMN, "columns"), (fm.SINGLE, "singles")):
        width = 0
        for target in (10, 21, 32):
            same_templates(case, shape, 1, target)
            for first, last in ((width, target - 1), (target - 1, target)):
                for e in range(entries):
                    records = {}
                    for j, t in enumerate(tables):
                        mask = dq(j, table, e, first, last)
                        if table == "rows":
                            records[j] = (t[0][e][0], t[0][e][1], t[5][t[0][e][0]], mask)
                        elif table == "columns":
                            records[j] = (t[1][e][0], t[6][t[1][e][0]], t[1][e][1], mask)
                        else:
                            records[j] = t[2][e] + (mask,)
                    case.records(records)
            width = target
    case.drain()


def build_config(entries):
    case = Case("config", entries)
    rng = case.rng
    pool = [(b, 0x1000 + 0x10 * r, 0x100 + 0x10 * c) for b in range(2) for r in range(4) for c in range(4)]

    def storm_beat():
        records = {}
        for j in all_tiles():
            bank, row, column = rng.choice(pool)
            records[j] = (bank, row, column, dq_bits(rng))
        return records

    # templates written between back-to-back records
    case.template(all_tiles(), 0, True, fm.ROW, 6)
    for _ in range(12):
        case.records(storm_beat())
    threshold = 20
    for step in range(6):
        for j in all_tiles():
            rows = [e.count for e in case.block.tiles[j].rows if e is not None]
            columns = [e.count for e in case.block.tiles[j].columns if e is not None]
            threshold = max(threshold, max(rows + columns + [0]) + 1)
        case.template(all_tiles(), 1 + step % 3, True, (fm.ROW, fm.COLUMN, fm.CROSS)[step % 3],
                      threshold + step)
        for _ in range(4):
            case.records(storm_beat())
    case.drain()

    # table clear between back-to-back records
    for step in range(4):
        case.table_clear([j for j in all_tiles() if (j + step) % 2 == 0])
        case.records(storm_beat())
        case.records(storm_beat())
    case.drain()

    # different ops in one beat, unflagged lanes carry ops that must do nothing
    case.table_clear(all_tiles())
    words = {0: fm.template_lane(9, True, fm.SINGLE, 1), 1: fm.op_lane(fm.OP_TABLE_CLEAR),
             2: fm.op_lane(0), 3: fm.op_lane(5), 4: fm.op_lane(15),
             5: fm.template_lane(9, True, fm.SINGLE, 1)}
    tuser = 1 << 8 | 0b00111111
    lanes = case.lanes_for(words)
    lanes[6] = fm.op_lane(fm.OP_TABLE_CLEAR)
    lanes[7] = fm.template_lane(9, True, fm.SINGLE, 1)
    case.beat(tuser, lanes)
    case.records({j: (9, 0x0999, 0x099, 1) for j in all_tiles()})
    case.drain()

    # a read in a lane that is not flagged makes no status words
    lanes = case.lanes_for({2: fm.template_lane(11, False, fm.ROW, 3)})
    lanes[3] = fm.op_lane(fm.OP_STATUS_READ)
    case.beat(1 << 8 | 1 << 2, lanes)

    # a record beat ignores lanes that are not flagged
    case.records({0: (9, 0x0998, 0x098, 1), 5: (9, 0x0998, 0x098, 1)})
    case.drain()
    case.status()

    # status read and counter clear in one beat with template writes
    case.drain()
    case.status(clear=True, lane=2, extra={0: fm.template_lane(10, True, fm.SINGLE, 2),
                                           5: fm.template_lane(10, True, fm.SINGLE, 2)})
    case.records({0: (9, 0x0999, 0x099, 1), 5: (9, 0x0999, 0x099, 1)})
    case.drain()
    case.status()

    # lower a threshold under live counts with records right behind
    case.table_clear(all_tiles())
    disable_all(case)
    for step in range(3):
        case.records({j: (1, 0x0C00 + 0x40 * k, 0x0C0 + step, 1) for j, k in
                      ((j, j % 3) for j in all_tiles())})
    case.drain()
    case.keys_for(0xFF)
    case.template(all_tiles(), 0, True, fm.ROW, 2)
    for step in range(6):
        case.records({j: (1, 0x0C00 + 0x40 * ((j + step) % 3), 0x0D0 + step, 1) for j in all_tiles()})
    case.settle()
    case.keys_for(0)

    # minimum widths at every template index
    template_widths(case, entries)
    class_masks(case)

    # selective counter clears against records and other ops
    record_lookalikes(case)
    mixed_clears(case)
    case.end()
    return case


# one group of records for each class that can fire, each group in a bank of its own
CLASS_GROUPS = (
    [(0, 0x0100, 0x010)] * 3,
    [(1, 0x0200, 0x020), (1, 0x0200, 0x021), (1, 0x0200, 0x022)],
    [(2, 0x0300, 0x030), (2, 0x0301, 0x030), (2, 0x0302, 0x030)],
    [(3, 0x0400, 0x040), (3, 0x0400, 0x041), (3, 0x0410, 0x050), (3, 0x0411, 0x050),
     (3, 0x0400, 0x042), (3, 0x0412, 0x050)],
    [(4, 0x0500, 0x060), (4, 0x0501, 0x060), (4, 0x0510, 0x061), (4, 0x0511, 0x061),
     (4, 0x0502, 0x060), (4, 0x0512, 0x061)],
    [(5, 0x0600, 0x070), (5, 0x0600, 0x071), (5, 0x0700, 0x072), (5, 0x0700, 0x073),
     (5, 0x0600, 0x074), (5, 0x0700, 0x075)],
)


def class_masks(case):
    """Every template index fires alone in its class, for each class, by records and by the sweep.

    In round r, template t of tile j takes class (t + j + r) mod 8 with a threshold of 2 below
    index 8 and 3 from it. Each record moves one item of each kind, so no record fires two
    templates of one class, and the sweep then reports the lower and the upper half apart.
    """
    for turn in range(8):
        case.table_clear(all_tiles())

        def write(indices):
            for t in indices:
                case.config({j: fm.template_lane(t, True, (t + j + turn) % 8, 2 if t < 8 else 3)
                             for j in all_tiles()})

        write(range(fm.TEMPLATES))
        for group in CLASS_GROUPS:
            for bank, row, column in group:
                case.records({j: (bank, row, column, 1 << j) for j in all_tiles()})
        case.drain()
        for half in (range(8), range(8, 16)):
            write(half)
            case.settle()


# records that step every shape counter and the miss counter, with counter_templates in place
COUNTER_RECORDS = (
    (0, 0x0100, 0x010), (0, 0x0100, 0x010),
    (1, 0x0200, 0x020), (1, 0x0200, 0x021), (1, 0x0201, 0x030), (1, 0x0201, 0x031),
    (2, 0x0300, 0x040), (2, 0x0301, 0x040), (2, 0x0310, 0x041), (2, 0x0311, 0x041),
    (3, 0x0400, 0x050), (3, 0x0400, 0x051), (3, 0x0410, 0x060), (3, 0x0411, 0x060),
)


def counter_templates(case):
    """Template k of every tile takes class k, on empty tables."""
    case.counter_clear()
    case.table_clear(all_tiles())
    disable_all(case)
    for shape in range(fm.NONE):
        case.template(all_tiles(), shape, True, shape, 3 if shape == fm.BLOCK else 2)


def load_counters(case):
    """Records in every tile that step all eight counters.

    The last records fill the single-bit list up to its first miss.
    """
    case.table_clear(all_tiles())
    steps = [0] * 8
    beats = [{j: (bank, row, column, 1 << j) for j in all_tiles()} for bank, row, column in COUNTER_RECORDS]
    beats += [{j: (15, 0x8000 + 0x101 * i, 0x800 + 0x11 * i, 1 << j) for j in all_tiles()}
              for i in range(case.entries + 1)]
    for records in beats:
        for _, word, _ in case.records(records):
            fields = fm.decode_word(word)
            for k in range(7):
                steps[k] += fields["classes"] >> k & 1
            steps[7] += bin(fields["overflow"]).count("1")
    if 0 in steps:
        raise ValueError(f"{case.name}: counter load leaves counter {steps.index(0)} unchanged")
    case.drain()


def op5_masks(case):
    """Op-5 masks of no counter, each counter alone and every counter, and op-4 words.

    Every clear acts on loaded counters, which a status read then returns. The op-4 words hold
    the mask field and bit 8 in several states, and must still clear all eight counters.
    """
    counter_templates(case)
    masks = [0] + [1 << k for k in range(8)] + [fm.ALL_COUNTERS, 0xA5, 0x7E]
    for number, mask in enumerate(masks):
        load_counters(case)
        case.counter_clear(lane=number % fm.TILES, mask=mask)
        case.status()
    for number, low in enumerate((0x000, 0x100, 0x001, 0x080, 0x1FF, 0x15A)):
        load_counters(case)
        case.counter_clear(lane=(3 * number) % fm.TILES, word=fm.op_lane(fm.OP_COUNTER_CLEAR) | low)
        case.status()

    # read and op-5 clear in one beat, the read shows the counts before the clear
    for lane, mask in ((2, 0x0F), (5, 0xF0), (7, 0x00), (0, fm.ALL_COUNTERS)):
        load_counters(case)
        case.status(clear=True, lane=lane, mask=mask)
        case.status()


def idle_clears(case):
    """Op-5 clears while the output is idle, after a word that stays on m_result_tdata.

    Tile 0 gives class-0 words alone, tile 1 a word of class 5 with a miss. A counter that the
    clear does not name must not count that word again.
    """
    counter_templates(case)
    load_counters(case)
    case.table_clear(all_tiles())
    disable_all(case, tiles=[0, 1])
    case.template([0], 0, True, fm.SINGLE, 1)
    case.template([1], 0, True, fm.BLOCK, 1)
    for number, mask in enumerate((0x00, 0x08, 0x80, 0xFE, fm.ALL_COUNTERS)):
        results = case.records({0: (7, 0x0700 + number, 0x070 + number, 1)})
        if [fm.decode_word(word)["classes"] for _, word, _ in results] != [1 << fm.SINGLE]:
            raise ValueError(f"{case.name}: no class-0 word ahead of an idle clear")
        case.counter_clear(lane=number + 2, mask=mask)
        case.status()

    # a class-5 word with a miss, then a clear of counter 0 alone
    load_counters(case)
    case.table_clear([0, 1])
    for n in range(case.entries):
        case.records({1: (8, 0x0800 + n, 0x080 + n, 1)})
    results = case.records({1: (8, 0x8800, 0x880, 1)})
    if [fm.decode_word(word)["overflow"] for _, word, _ in results] != [fm.OVERFLOW_SINGLE]:
        raise ValueError(f"{case.name}: no miss ahead of an idle clear")
    case.counter_clear(lane=4, mask=0x01)
    case.status()

    # a class-0 word held at the output through the clear
    case.clear_beside_word({0: (7, 0x0710, 0x071, 1)}, 16, {3: fm.clear_lane(0x1E)}, held=True)
    case.status()


def clears_beside_words(case):
    """Clears whose cycle is the one in which a counted word leaves, the cycle before and the one after.

    Each word of tile 2 steps counters 0 and 5, and each clear names one of them, both, or neither.
    """
    counter_templates(case)
    load_counters(case)
    case.table_clear(all_tiles())
    disable_all(case, tiles=[2])
    case.template([2], 0, True, fm.SINGLE, 1)
    case.template([2], 1, True, fm.BLOCK, 1)
    clears = ({4: fm.clear_lane(0x01)}, {4: fm.clear_lane(0x20)}, {4: fm.clear_lane(0x00)},
              {4: fm.op_lane(fm.OP_COUNTER_CLEAR)},
              {4: fm.clear_lane(0x01), 5: fm.op_lane(fm.OP_STATUS_READ)})
    number = 0
    for words in clears:
        for gap in (RECORD_TO_PORT - 3, RECORD_TO_PORT - 2, RECORD_TO_PORT - 1):
            record = (9, row_in_bin(number >> 3, 0x90 + number), column_in_bin(number & 7, 0x90 + number), 1)
            word = case.clear_beside_word({2: record}, gap, words)
            if fm.decode_word(word)["classes"] != 1 << fm.SINGLE | 1 << fm.BLOCK:
                raise ValueError(f"{case.name}: word beside a clear is not of classes 0 and 5")
            case.status()
            number += 1


def miss_word_clears(case):
    """Clears beside a word of three first misses, which steps the miss counter by three.

    Tile 3 fills its row table, column table and single-bit list, then takes a record whose row
    and column each match a single-bit entry that can no longer be promoted.
    """
    tile = 3
    bank = 10
    disable_all(case, tiles=[tile])
    trials = ((RECORD_TO_PORT - 3, 0x80), (RECORD_TO_PORT - 2, 0x80), (RECORD_TO_PORT - 1, 0x80),
              (RECORD_TO_PORT - 2, 0x7F))
    for gap, mask in trials:
        case.table_clear([tile])
        for e in range(case.entries):
            for step in range(2):
                case.records({tile: (bank, 0x1000 + e, 0x100 + 2 * e + step, 1)})
        for e in range(case.entries):
            for step in range(2):
                case.records({tile: (bank, 0x2000 + 2 * e + step, 0x300 + e, 1)})
        case.records({tile: (bank, 0x3000, 0x400, 1)})
        case.records({tile: (bank, 0x3100, 0x500, 1)})
        for e in range(case.entries - 2):
            case.records({tile: (bank, 0x3200 + e, 0x600 + e, 1)})
        word = case.clear_beside_word({tile: (bank, 0x3000, 0x500, 1)}, gap, {6: fm.clear_lane(mask)})
        if fm.decode_word(word)["overflow"] != 7:
            raise ValueError(f"{case.name}: word beside a clear misses fewer than three tables")
        case.status()


def record_lookalikes(case):
    """Bank-5 records look like op-5 words, and lanes that a beat does not flag keep them."""
    counter_templates(case)
    load_counters(case)
    case.status()
    lookalikes = {j: (5, 0x0550 + j, 0x055, 0xFF | 1 << 8 + j) for j in range(6)}

    # configuration beat right behind the records, flagging the other lanes
    case.records(lookalikes)
    case.config({6: fm.op_lane(fm.OP_STATUS_READ), 7: fm.op_lane(0)})
    case.status()

    # the same after the output drained, with an op-5 word of its own
    case.records(lookalikes)
    case.drain()
    case.config({7: fm.clear_lane(0x02)})
    case.status()

    # an op-5 word in a lane that is not flagged
    lanes = case.lanes_for({6: fm.op_lane(fm.OP_STATUS_READ)})
    lanes[3] = fm.clear_lane(fm.ALL_COUNTERS)
    lanes[4] = fm.op_lane(fm.OP_COUNTER_CLEAR)
    case.beat(1 << 8 | 1 << 6, lanes)
    case.status()

    # Lane 3 keeps an op-5 word from an earlier beat while class-0 words step counter 0 again.
    others = [j for j in all_tiles() if j != 3]
    case.config({3: fm.clear_lane(0x01)})
    case.table_clear(others)
    for _ in range(2):
        case.records({j: (4, 0x0990 + j, 0x099, 1) for j in others})
    case.config({6: fm.op_lane(fm.OP_STATUS_READ)})
    case.status()


def mixed_clears(case):
    """Beats that mix op 1, op 2 and op 3 with op-4 and op-5 words, the union of masks clears."""
    counter_templates(case)

    # op 1, op 2, op 3, op 4 and op 5 in one beat
    load_counters(case)
    case.table_clear([0])
    case.counter_clear(lane=3, extra={0: fm.template_lane(9, True, fm.SINGLE, 1),
                                      1: fm.op_lane(fm.OP_TABLE_CLEAR), 2: fm.op_lane(fm.OP_STATUS_READ),
                                      4: fm.clear_lane(0x0F), 6: fm.clear_lane(0x00)})
    for bank, row, column in COUNTER_RECORDS[:4]:
        case.records({0: (bank, row, column, 1), 1: (bank, row, column, 2)})
    case.status()

    # op 1, op 2 and op 3 with two op-5 words and no op 4
    load_counters(case)
    case.table_clear([0])
    case.counter_clear(lane=4, mask=0x11, extra={0: fm.template_lane(10, True, fm.SINGLE, 1),
                                                 1: fm.op_lane(fm.OP_TABLE_CLEAR),
                                                 2: fm.op_lane(fm.OP_STATUS_READ),
                                                 7: fm.clear_lane(0x84)})
    for bank, row, column in COUNTER_RECORDS[:4]:
        case.records({0: (bank, row, column, 1), 1: (bank, row, column, 2)})
    case.status()

    # op 3 with three op-5 words that together name every counter
    load_counters(case)
    case.counter_clear(lane=1, mask=0x07, extra={3: fm.clear_lane(0x38), 5: fm.clear_lane(0xC0),
                                                 6: fm.op_lane(fm.OP_STATUS_READ)})
    case.status()


def build_status(entries):
    case = Case("status", entries)
    observers(case, all_tiles())
    for step in range(6):
        case.records({j: (j, 0x0100 + step // 2, 0x010 + step % 2, 1) for j in all_tiles()})
    case.drain()

    # back-to-back reads with the output stopped
    case.ready(READY_LOW, cycles=80)
    for _ in range(5):
        case.config({7: fm.op_lane(fm.OP_STATUS_READ)})
    case.drain()

    # two reads behind records while the output is stopped
    case.ready(READY_LOW, cycles=60)
    for step in range(4):
        case.records({j: (j, 0x0200 + step, 0x020 + step, 1) for j in all_tiles()})
    case.config({3: fm.op_lane(fm.OP_STATUS_READ), 4: fm.op_lane(fm.OP_STATUS_READ)})
    case.config({1: fm.op_lane(fm.OP_STATUS_READ), 2: fm.op_lane(fm.OP_COUNTER_CLEAR)})
    case.drain()

    # reads and a clear back to back under random stalls
    case.ready(READY_RANDOM, high=25)
    case.config({6: fm.op_lane(fm.OP_STATUS_READ)})
    case.config({0: fm.op_lane(fm.OP_COUNTER_CLEAR)})
    case.config({6: fm.op_lane(fm.OP_STATUS_READ), 7: fm.op_lane(fm.OP_STATUS_READ)})
    for step in range(6):
        case.config({step: fm.op_lane(fm.OP_STATUS_READ)})
    case.drain()

    # reads among records, each after the output drained
    for step in range(4):
        case.records({j: (j, 0x0300 + step, 0x030, 1) for j in all_tiles()})
        case.status()
    case.ready(READY_ALWAYS)

    # selective counter clears
    op5_masks(case)
    idle_clears(case)
    clears_beside_words(case)
    miss_word_clears(case)
    case.end()
    return case


def free_entry_order(case, entries):
    """Free entries in the middle of a full single-bit list are taken lowest first.

    Promotions free every single entry and every pair of entries in turn, and new single-bit
    entries fill them again. Taking a wrong entry, or two at once, loses a later entry, which
    the closing hits find.
    """
    patterns = [(a,) for a in range(entries)]
    patterns += [(a, b) for a in range(entries) for b in range(a + 1, entries)]
    epochs = [[]]
    used = 0
    for pattern in patterns:
        if used + len(pattern) > 2 * entries:
            epochs.append([])
            used = 0
        epochs[-1].append(pattern)
        used += len(pattern)

    serial = 0

    def new_single():
        nonlocal serial
        serial += 1
        return 0x4000 + serial, 0x100 + serial % 0xC00

    for patterns in epochs:
        case.table_clear(all_tiles())
        disable_all(case)
        case.template(all_tiles(), 0, True, fm.SINGLE, 2)
        singles = [new_single() for _ in range(entries)]
        for row, column in singles:
            case.records({j: (j, row, column, 0) for j in all_tiles()})
        promoted = 0
        for pattern in patterns:
            for a in pattern:
                row, column = singles[a]
                if promoted < entries:
                    case.records({j: (j, row, 0xF00 + promoted, 0) for j in all_tiles()})
                else:
                    case.records({j: (j, 0x8000 + promoted, column, 0) for j in all_tiles()})
                promoted += 1
            for a in pattern:
                singles[a] = new_single()
                case.records({j: (j, singles[a][0], singles[a][1], 0) for j in all_tiles()})
        for row, column in singles:
            case.records({j: (j, row, column, 0) for j in all_tiles()})
        case.drain()


def saturated_entries(case, entries):
    """Every row, column and single-bit entry stays at 255 when counted past it.

    Each line and single-bit entry takes two records more than its count needs to saturate, and
    templates written afterwards at a threshold of 255 must find every one of them through the
    sweep, with the bins that the records filled.
    """
    case.table_clear(all_tiles())
    disable_all(case)
    layouts = [Layout(case.rng, entries) for _ in all_tiles()]
    tables = fill_tables(case, layouts, 0, entries)
    everything = range(entries)
    for _ in range(fm.COUNT_MAX + 2):
        hit_lines(case, tables, everything)
        hit_singles(case, tables, everything)
    case.drain()
    for t, shape in enumerate((fm.SINGLE, fm.ROW, fm.COLUMN, fm.BLOCK)):
        case.template(all_tiles(), t, True, shape, fm.COUNT_MAX)
    case.settle()


def build_overflow(entries):
    case = Case("overflow", entries)

    # single-bit list full in every tile
    case.template(all_tiles(), 0, True, fm.SINGLE, 2)
    for i in range(entries + 3):
        case.records({j: (j, 0x1000 + 0x101 * i, 0x010 + 0x11 * i, 1) for j in all_tiles()})
    case.drain()
    case.records({j: (j, 0x1000, 0x010, 1) for j in all_tiles()})
    case.drain()
    case.status()

    # clear and fill again
    case.table_clear(all_tiles())
    for i in range(entries + 2):
        case.records({j: (j, 0x2000 + 0x101 * i, 0x020 + 0x11 * i, 1) for j in all_tiles()})
    case.drain()

    # row and column tables full through promotions
    case.table_clear(all_tiles())
    case.template(all_tiles(), 0, True, fm.ROW, 2)
    case.template(all_tiles(), 1, True, fm.COLUMN, 2)
    for i in range(entries):
        for step in range(2):
            case.records({j: (j % 4, 0x3000 + 0x21 * i, 0x100 + 0x21 * i + step, 1)
                          for j in all_tiles()})
    for i in range(entries):
        for step in range(2):
            case.records({j: (j % 4, 0x5000 + 0x21 * i + step, 0x800 + 0x13 * i, 1)
                          for j in all_tiles()})
    case.drain()

    # one record misses both tables, later misses give nothing
    case.records({j: (j % 4, 0x6001, 0xA01, 1) for j in all_tiles()})
    case.records({j: (j % 4, 0x6002, 0xA02, 1) for j in all_tiles()})
    case.records({j: (j % 4, 0x6001, 0xA02, 1) for j in all_tiles()})
    for i in range(3):
        for step in range(2):
            case.records({j: (j % 4, 0x4000 + 0x21 * i, 0x300 + 0x21 * i + step, 1)
                          for j in all_tiles()})
    case.drain()
    case.status()

    # single-bit list full while the other tables are full
    for i in range(entries):
        case.records({j: (j % 4, 0x7000 + 0x33 * i, 0xB00 + 0x7 * i, 1) for j in all_tiles()})
    case.drain()
    case.status()

    # counts saturate at 255, seen through templates written afterwards
    case.table_clear(all_tiles())
    disable_all(case)
    for step in range(300):
        case.records({j: (j % 4, 0x0F0F, 0x010 + step % 4, 1 << step % 32) if j < 4
                      else (j % 4, 0x0400 + step, 0x0F0, 1 << step % 32) for j in all_tiles()})
    case.drain()
    case.template(all_tiles(), 0, True, fm.ROW, 255, 32)
    case.template(all_tiles(), 1, True, fm.COLUMN, 255, 32)
    case.template(all_tiles(), 2, True, fm.BLOCK, 255)
    case.settle()
    case.records({j: (j % 4, 0x0F0F, 0x011, 0) if j < 4 else (j % 4, 0x0500, 0x0F0, 0)
                  for j in all_tiles()})
    case.drain()

    # a clear rearms every flag
    case.table_clear([0, 2, 4, 6])
    for i in range(entries + 1):
        case.records({j: (j % 4, 0x7000 + 0x33 * i, 0xB00 + 0x7 * i, 1) for j in all_tiles()})
    case.drain()

    # a single-bit count saturates, and its promotion carries 255 into the new row or column entry
    case.table_clear(all_tiles())
    disable_all(case)
    for step in range(300):
        case.records({j: (j, 0x0A0A + j, 0x0A0, 1 << step % 32) for j in all_tiles()})
    case.drain()
    case.template(all_tiles(), 0, True, fm.SINGLE, 255, 32)
    case.template(all_tiles(), 1, True, fm.ROW, 255, 32)
    case.template(all_tiles(), 2, True, fm.COLUMN, 255, 32)
    case.settle()
    case.records({j: (j, 0x0A0A + j, 0x0A1, 0) if j < 4 else (j, 0x0B0B, 0x0A0, 0) for j in all_tiles()})
    case.drain()

    saturated_entries(case, entries)

    # free entries taken lowest first
    free_entry_order(case, entries)
    case.end()
    return case


def build_stalls(entries, seed):
    case = Case(f"stalls_{seed}", entries, seed)
    rng = case.rng
    case.template(all_tiles(), 0, True, fm.SINGLE, 1)
    case.template(all_tiles(), 1, True, fm.ROW, 2)
    case.template(all_tiles(), 2, True, fm.COLUMN, 3)

    # every tile reports on most records
    def busy_beat():
        records = {}
        for j in all_tiles():
            if rng.random() < 0.9:
                records[j] = (rng.randrange(4), rng.randrange(0x10000), rng.randrange(0x1000), 1)
        case.records(records)
        full = [j for j in all_tiles() if case.block.tiles[j].singles.count(None) < 2]
        if full:
            case.table_clear(full)

    for mode, args, beats in ((READY_RANDOM, dict(high=50), 40),
                              (READY_BURST, dict(low=30, every=40), 25),
                              (READY_RANDOM, dict(high=15), 15),
                              (READY_BURST, dict(low=3, every=5), 30),
                              (READY_LOW, dict(cycles=120), 25)):
        case.ready(mode, **args)
        for _ in range(beats):
            busy_beat()
        case.idle(20)
    case.gap(40)
    case.ready(READY_BURST, low=20, every=28)
    for _ in range(30):
        busy_beat()
    case.gap(0)
    case.ready(READY_ALWAYS)
    case.drain()

    # sweep words from every tile while the output stalls
    case.table_clear(all_tiles())
    disable_all(case, count=3)
    for k in range(16):
        case.records({j: (j % 4, row_in_bin(k >> 1, 0x100 + 16 * k + j), column_in_bin(k & 7, 0x20 * j + k), 1)
                      for j in all_tiles()})
    case.drain()
    case.ready(READY_RANDOM, high=25)
    case.keys_for(0xFF)
    case.template(all_tiles(), 3, True, fm.SINGLE, 1)
    case.template(all_tiles(), 4, True, fm.BLOCK, 1)
    case.settle()
    case.keys_for(0)
    case.ready(READY_ALWAYS)
    record_and_sweep_words(case)
    case.end()
    return case


def record_and_sweep_words(case):
    """Record words and sweep words of the same cycle enter every queue while it holds words.

    Each tile holds 16 row entries in bank 1 and one fail in every bin. A row template at a
    threshold of 1 stops the bins, so the flood that follows counts only row entries and each
    record crosses one of seven row thresholds. Each of eight block templates written during
    the flood leaves all 64 bins to the sweep. The tiles flood one at a time, because a tile
    alone has the output to itself, so its records and its sweep run together between the
    stalls of rec_hold. The random m_result_tready moves the write pointer, so that the sweep's
    word lands at every entry of every queue.
    """
    tiles = all_tiles()
    case.table_clear(tiles)
    disable_all(case)

    # four fails in each row entry, one in each bin
    rows = {j: [row_in_bin(e >> 1, 0x200 + 0x20 * j + e) for e in range(PAIR_ROWS)] for j in tiles}
    for e in range(PAIR_ROWS):
        for k in range(4):
            case.records({j: (1, rows[j][e], column_in_bin(4 * (e & 1) + k, 0x40 + 0x10 * j + e), 1 << k)
                          for j in tiles})
    case.drain()
    case.template(tiles, PAIR_STOP, True, fm.ROW, 1)
    case.settle()

    # flood one tile at a time, a block template for the sweep every few rounds
    level = case.block.tiles[0].rows[0].count
    case.keys_for(0xFF)
    case.ready(READY_RANDOM, high=85)
    for j in tiles:
        rounds = 0
        for sweep in range(PAIR_SWEEPS):
            case.template([j], PAIR_STOP + 1 + sweep, True, fm.BLOCK, 1)
            for _ in range(PAIR_ROUNDS):
                if rounds % PAIR_THRESHOLDS == 0:
                    for index in range(PAIR_THRESHOLDS):
                        case.template([j], index, True, fm.ROW, level + rounds + 1 + index)
                for e in range(PAIR_ROWS):
                    case.records({j: (1, rows[j][e], 0x300 + e, 1 << e)})
                rounds += 1
    case.settle()
    case.keys_for(0)
    case.ready(READY_ALWAYS)


def traffic_beat(case, rng, pool):
    records = {}
    for j in all_tiles():
        if rng.random() < 0.8:
            bank, row, column = rng.choice(pool)
            records[j] = (bank, row, column, dq_bits(rng) if rng.random() < 0.9 else 0)
    if records:
        case.records(records)


def fresh_records(rng, base):
    return {j: (j % 4, base + rng.randrange(0x100), rng.randrange(0x1000), 1) for j in all_tiles()}


def before_reset(case, rng, read):
    """Hold a word at the output with records and results in flight."""
    case.drain()
    case.ready(READY_LOW, cycles=60)
    for _ in range(2):
        case.records(fresh_records(rng, 0xC000))
    if read:
        case.config({7: fm.op_lane(fm.OP_STATUS_READ)})
    case.idle(12)
    for _ in range(3):
        case.records(fresh_records(rng, 0xD000))


def build_core_reset(entries):
    case = Case("core_reset", entries)
    rng = case.rng
    pool = [(b, 0x0800 + r, 0x080 + c) for b in range(2) for r in range(5) for c in range(5)]
    observers(case, all_tiles())
    case.ready(READY_RANDOM, high=60)
    for _ in range(150):
        traffic_beat(case, rng, pool)
    before_reset(case, rng, read=False)

    # template writes in flight at the reset must leave every template disabled
    case.config({j: fm.template_lane(8 + j, True, fm.SINGLE, 1) for j in all_tiles()})
    case.core_reset(6, 300, {j: fm.template_lane(j, True, (fm.SINGLE, fm.BLOCK)[j % 2], 1)
                             for j in all_tiles()}, config=True)

    # first beat after reset, then a template, then the same records again
    first = {j: (j % 4, 0x0123 + j, 0x045, 1) for j in all_tiles()}
    case.records(first)
    case.ready(READY_ALWAYS)
    case.template(all_tiles(), 0, True, fm.SINGLE, 2)
    case.records(first)
    case.drain()
    case.status()
    observers(case, all_tiles())
    case.ready(READY_RANDOM, high=70)
    for _ in range(150):
        traffic_beat(case, rng, pool)

    # second reset with a status read waiting
    case.status()
    case.table_clear(all_tiles())
    before_reset(case, rng, read=True)
    case.core_reset(9, 700, {j: (1, 0x0801, 0x081, 1) for j in all_tiles()})

    # first beat after reset is a status read beside template writes
    case.config({j: fm.template_lane(3, True, fm.ROW, 2) for j in range(7)}
                | {7: fm.op_lane(fm.OP_STATUS_READ)})
    case.ready(READY_ALWAYS)
    case.records({j: (2, 0x0321, 0x011, 1) for j in all_tiles()})
    case.records({j: (2, 0x0321, 0x012, 1) for j in all_tiles()})
    case.drain()

    # third reset on loaded counters, with clears offered into it
    counter_templates(case)
    load_counters(case)
    case.status()
    before_reset(case, rng, read=True)
    case.core_reset(8, 500, {j: fm.clear_lane(fm.ALL_COUNTERS) if j % 2 else fm.op_lane(fm.OP_COUNTER_CLEAR)
                             for j in all_tiles()}, config=True)

    # first beat after reset is an op-5 clear beside a status read and template writes
    case.config({0: fm.clear_lane(0x3C), 7: fm.op_lane(fm.OP_STATUS_READ)}
                | {j: fm.template_lane(j, True, j, 2) for j in range(1, 7)})
    case.ready(READY_ALWAYS)
    for bank, row, column in COUNTER_RECORDS:
        case.records({j: (bank, row, column, 1 << j) for j in all_tiles()})
    case.status()
    case.counter_clear(lane=5, mask=0x3C)
    case.status()
    case.end()
    return case


def build_test_reset(entries):
    case = Case("test_reset", entries)
    rng = case.rng
    pool = [(b, 0x0900 + r, 0x090 + c) for b in range(2) for r in range(5) for c in range(5)]
    observers(case, all_tiles())
    for _ in range(100):
        traffic_beat(case, rng, pool)
    case.test_mode(5)
    for _ in range(100):
        traffic_beat(case, rng, pool)
    case.ready(READY_BURST, low=10, every=12)
    for _ in range(30):
        traffic_beat(case, rng, pool)
    case.test_mode(12)
    for _ in range(60):
        traffic_beat(case, rng, pool)
    case.ready(READY_ALWAYS)
    case.drain()
    case.test_mode(3)
    case.config({0: fm.op_lane(fm.OP_STATUS_READ)})
    case.drain()

    # scan_clk running in test mode once every result is in
    case.end(scan_cycles=24)
    return case


def build_random(entries, seed):
    case = Case(f"random_{seed}", entries, seed)
    rng = case.rng
    pool = [(rng.randrange(3), rng.randrange(0x10000), rng.randrange(0x1000)) for _ in range(6)]
    rows = sorted({p[1] for p in pool})
    columns = sorted({p[2] for p in pool})
    for _ in range(10):
        row = rng.choice(rows)
        rows.append(row ^ 1 << rng.randrange(16))
        column = rng.choice(columns)
        columns.append(column ^ 1)
    pool = [(rng.randrange(3), rng.choice(rows), rng.choice(columns)) for _ in range(40)]
    for t in range(8):
        case.template(all_tiles(), t, True, t % 7, rng.randrange(2, 8), rng.choice((0, 0, 1, 2)))
    case.gap(20)
    case.ready(READY_RANDOM, high=70)
    for block in range(8):
        for _ in range(rng.randrange(60, 120)):
            traffic_beat(case, rng, pool)
        pick = rng.random()
        if pick < 0.3:
            case.table_clear([j for j in all_tiles() if rng.random() < 0.5])
        elif pick < 0.7:
            # rewrite a template, settling only when the write leaves shapes to sweep
            tiles = [j for j in all_tiles() if rng.random() < 0.6]
            index = rng.randrange(16)
            shape = rng.randrange(8)
            threshold = rng.randrange(2, 12)
            trial = copy.deepcopy(case.block)
            word = fm.template_lane(index, rng.random() < 0.8, shape, threshold, rng.choice((0, 1)))
            for j in tiles:
                trial.tiles[j].configure(word)
            try:
                for j in tiles:
                    trial.tiles[j].settle()
            except ValueError:
                continue
            case.config({j: word for j in tiles})
            if any(case.dirty[j] for j in tiles):
                case.settle()
        else:
            case.status(clear=rng.random() < 0.5)

    # selective clears among the records, one with words in flight and one after a drain
    for block in range(3):
        for _ in range(rng.randrange(40, 80)):
            traffic_beat(case, rng, pool)
        case.config({rng.randrange(fm.TILES): fm.clear_lane(rng.getrandbits(8))})
        for _ in range(rng.randrange(10, 30)):
            traffic_beat(case, rng, pool)
        case.status(clear=True, lane=rng.randrange(fm.TILES), mask=rng.getrandbits(8))
    case.gap(0)
    case.ready(READY_ALWAYS)
    case.end()
    return case


def build_all(entries):
    return [
        build_workload(entries),
        build_latency(entries),
        build_directed(entries),
        build_sweep(entries),
        build_config(entries),
        build_status(entries),
        build_overflow(entries),
        build_stalls(entries, 1),
        build_core_reset(entries),
        build_test_reset(entries),
        build_random(entries, 1),
        build_random(entries, 2),
    ]


def main():
    parser = argparse.ArgumentParser(description="Write the testbench cases.")
    parser.add_argument("--root", default=".", help="repository root")
    parser.add_argument("--out", default="tests/cases", help="case folder")
    parser.add_argument("folder", nargs="?", help="case folder, in place of --out")
    args = parser.parse_args()
    if args.folder:
        args.out = args.folder
    entries = fm.package_entries(args.root)
    out = Path(args.root) / args.out
    out.mkdir(parents=True, exist_ok=True)
    print(f"ENTRIES {entries}")
    for case in build_all(entries):
        lines, words, keys, watchdog = case.write(out)
        print(f"{case.name}: {lines} lines, {words} words, {keys} keys, watchdog {watchdog} cycles")


if __name__ == "__main__":
    main()
