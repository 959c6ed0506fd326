# Elver-FPC reference model

import re
from pathlib import Path

# sizes
TEMPLATES = 16
BINS = 64
COUNT_MAX = 255
TILES = 8

# shape classes
SINGLE = 0
ROW = 1
COLUMN = 2
CROSS = 3
SENSE_AMP = 4
BLOCK = 5
DECODER = 6
NONE = 7

# configuration ops
OP_TEMPLATE = 1
OP_TABLE_CLEAR = 2
OP_STATUS_READ = 3
OP_COUNTER_CLEAR = 4
OP_SELECTIVE_CLEAR = 5

# counters that each clear names, bit k for counter k
ALL_COUNTERS = 0xFF

# result word kinds, also used for the items a sweep word names
KIND_RECORD = 0
KIND_SINGLE = 1
KIND_ROW = 2
KIND_COLUMN = 3
KIND_BIN = 4
KIND_STATUS = 7

# overflow field bits
OVERFLOW_SINGLE = 1
OVERFLOW_ROW = 2
OVERFLOW_COLUMN = 4

# table kinds that each class is tested on
CLASS_KINDS = {
    SINGLE: (KIND_SINGLE,),
    ROW: (KIND_ROW,),
    COLUMN: (KIND_COLUMN,),
    CROSS: (KIND_ROW, KIND_COLUMN),
    SENSE_AMP: (KIND_COLUMN,),
    BLOCK: (KIND_BIN,),
    DECODER: (KIND_ROW,),
    NONE: (),
}
PAIR_CLASSES = (CROSS, SENSE_AMP, DECODER)


def package_entries(root="."):
    """Read ENTRIES from the shared package."""
    text = (Path(root) / "rtl" / "fpc_pkg.sv").read_text()
    found = re.search(r"ENTRIES\s*=\s*(\d+)", text)
    return int(found.group(1))


def bin_index(row, column):
    return 8 * (row >> 13) + (column >> 9)


def record_lane(bank, row, column, dq):
    return (bank & 0xF) << 60 | (row & 0xFFFF) << 44 | (column & 0xFFF) << 32 | (dq & 0xFFFFFFFF)


def template_lane(index, enable, shape, threshold, width=0):
    return (OP_TEMPLATE << 60 | (index & 0xF) << 56 | (1 if enable else 0) << 55
            | (shape & 7) << 52 | (width & 0x3F) << 8 | (threshold & 0xFF))


def op_lane(op):
    return (op & 0xF) << 60


def clear_lane(mask):
    return OP_SELECTIVE_CLEAR << 60 | (mask & ALL_COUNTERS)


def clear_mask(tuser, lanes):
    """Counters that a beat clears, the union over its flagged op-4 and op-5 words."""
    mask = 0
    if not tuser >> 8 & 1:
        return mask
    for j in range(TILES):
        if not tuser >> j & 1:
            continue
        op = lanes[j] >> 60 & 0xF
        if op == OP_COUNTER_CLEAR:
            mask |= ALL_COUNTERS
        elif op == OP_SELECTIVE_CLEAR:
            mask |= lanes[j] & ALL_COUNTERS
    return mask


def item_fields(item):
    """Kind, bank, row and column of an item as a sweep word shows them."""
    kind = item[0]
    if kind == KIND_SINGLE:
        return kind, item[1], item[2], item[3]
    if kind == KIND_ROW:
        return kind, item[1], item[2], 0
    if kind == KIND_COLUMN:
        return kind, item[1], 0, item[2]
    return kind, 0, (item[1] >> 3) << 13, (item[1] & 7) << 9


def result_word(kind, tile, bank, row, column, overflow, classes, templates):
    return ((kind & 7) << 61 | (tile & 7) << 58 | (bank & 0xF) << 54 | (row & 0xFFFF) << 38
            | (column & 0xFFF) << 26 | (overflow & 7) << 23 | (classes & 0x7F) << 16
            | (templates & 0xFFFF))


def decode_word(word):
    return {
        "kind": word >> 61 & 7,
        "tile": word >> 58 & 7,
        "bank": word >> 54 & 0xF,
        "row": word >> 38 & 0xFFFF,
        "column": word >> 26 & 0xFFF,
        "overflow": word >> 23 & 7,
        "classes": word >> 16 & 0x7F,
        "templates": word & 0xFFFF,
    }


class Template:
    def __init__(self):
        self.enable = False
        self.shape = NONE
        self.width = 0
        self.threshold = 0


class Item:
    def __init__(self, kind, bank=0, row=0, column=0):
        self.kind = kind
        self.bank = bank
        self.row = row
        self.column = column
        self.count = 0
        self.mask = 0
        self.reported = 0

    def key(self):
        if self.kind == KIND_SINGLE:
            return (KIND_SINGLE, self.bank, self.row, self.column)
        if self.kind == KIND_ROW:
            return (KIND_ROW, self.bank, self.row)
        return (KIND_COLUMN, self.bank, self.column)


class Bin:
    def __init__(self, index):
        self.kind = KIND_BIN
        self.index = index
        self.count = 0
        self.reported = 0

    def key(self):
        return (KIND_BIN, self.index)


class Fired:
    """One (template, item) shape reported by a record or a sweep."""

    def __init__(self, template, shape, items, optional=False):
        self.template = template
        self.shape = shape
        self.items = items
        self.optional = optional

    def __repr__(self):
        return f"Fired(t={self.template}, class={self.shape}, items={self.items})"


class Tile:
    def __init__(self, index, entries):
        self.index = index
        self.entries = entries
        self.templates = [Template() for _ in range(TEMPLATES)]
        self.clear()

    def clear(self):
        self.singles = [None] * self.entries
        self.rows = [None] * self.entries
        self.columns = [None] * self.entries
        self.bins = [Bin(k) for k in range(BINS)]
        self.overflow = 0

    def reset(self):
        self.templates = [Template() for _ in range(TEMPLATES)]
        self.clear()

    # condition and partners

    def condition(self, t, item):
        template = self.templates[t]
        if not template.enable or item is None:
            return False
        if item.kind not in CLASS_KINDS[template.shape]:
            return False
        if item.kind == KIND_BIN:
            return item.count >= max(template.threshold, 1)
        if item.count < template.threshold:
            return False
        return bin(item.mask).count("1") >= template.width

    def partners(self, t, item):
        shape = self.templates[t].shape
        if shape == CROSS:
            table = self.columns if item.kind == KIND_ROW else self.rows
            return [p for p in table if p is not None and p.bank == item.bank]
        if shape == SENSE_AMP:
            return [p for p in self.columns if p is not None and p is not item
                    and p.bank == item.bank and p.column == item.column ^ 1]
        if shape == DECODER:
            return [p for p in self.rows if p is not None and p is not item
                    and p.bank == item.bank and bin(p.row ^ item.row).count("1") == 1]
        return []

    def true_partners(self, t, item):
        return [p for p in self.partners(t, item) if self.condition(t, p)]

    def items(self):
        for table in (self.singles, self.rows, self.columns):
            for item in table:
                if item is not None:
                    yield item
        yield from self.bins

    # configuration

    def configure(self, word):
        op = word >> 60 & 0xF
        if op == OP_TEMPLATE:
            t = word >> 56 & 0xF
            template = self.templates[t]
            template.enable = bool(word >> 55 & 1)
            template.shape = word >> 52 & 7
            template.width = word >> 8 & 0x3F
            template.threshold = word & 0xFF
            for item in self.items():
                item.reported &= ~(1 << t)
        elif op == OP_TABLE_CLEAR:
            self.clear()

    def fireable(self):
        """Shapes that the sweep would report now."""
        shapes = []
        for t in range(TEMPLATES):
            shape = self.templates[t].shape
            for item in self.items():
                if item.reported >> t & 1 or not self.condition(t, item):
                    continue
                if shape in PAIR_CLASSES:
                    if self.true_partners(t, item):
                        shapes.append((t, item))
                else:
                    shapes.append((t, item))
        return shapes

    def unsettled(self, t):
        """True while stored condition bits of t may differ from the live ones."""
        return any(self.condition(t, item) for item in self.items())

    # record path

    def _find(self, table, match):
        for slot, item in enumerate(table):
            if item is not None and match(item):
                return slot
        return None

    def _free(self, table):
        for slot, item in enumerate(table):
            if item is None:
                return slot
        return None

    def _promote(self, table, kind, bank, row, column, dq, candidate):
        slot = self._free(table)
        if slot is None:
            return None
        single = self.singles[candidate]
        if kind == KIND_ROW:
            entry = Item(KIND_ROW, bank, row, 0)
        else:
            entry = Item(KIND_COLUMN, bank, 0, column)
        entry.count = min(single.count + 1, COUNT_MAX)
        entry.mask = single.mask | dq
        table[slot] = entry
        self.singles[candidate] = None
        return entry

    def _stops_bin(self, entry, shape):
        if entry is None:
            return False
        for template in self.templates:
            if template.enable and template.shape == shape and entry.count >= template.threshold:
                return True
        return False

    def record(self, bank, row, column, dq):
        """Process one record. Returns (word or None, list of Fired)."""
        moved = []
        counted = False
        misses = 0

        row_slot = self._find(self.rows, lambda e: e.bank == bank and e.row == row)
        column_slot = self._find(self.columns, lambda e: e.bank == bank and e.column == column)
        stop_bin = (self._stops_bin(self.rows[row_slot] if row_slot is not None else None, ROW)
                    or self._stops_bin(self.columns[column_slot] if column_slot is not None else None,
                                       COLUMN))

        # row entry
        if row_slot is not None:
            entry = self.rows[row_slot]
            entry.count = min(entry.count + 1, COUNT_MAX)
            entry.mask |= dq
            moved.append(entry)
            counted = True
        else:
            candidate = self._find(self.singles,
                                   lambda s: s.bank == bank and s.row == row and s.column != column)
            if candidate is not None:
                entry = self._promote(self.rows, KIND_ROW, bank, row, column, dq, candidate)
                if entry is None:
                    misses |= OVERFLOW_ROW
                else:
                    moved.append(entry)
                    counted = True

        # column entry
        if column_slot is not None:
            entry = self.columns[column_slot]
            entry.count = min(entry.count + 1, COUNT_MAX)
            entry.mask |= dq
            moved.append(entry)
            counted = True
        else:
            candidate = self._find(self.singles,
                                   lambda s: s.bank == bank and s.column == column and s.row != row)
            if candidate is not None:
                entry = self._promote(self.columns, KIND_COLUMN, bank, row, column, dq, candidate)
                if entry is None:
                    misses |= OVERFLOW_COLUMN
                else:
                    moved.append(entry)
                    counted = True

        # single-bit entry
        if not counted:
            slot = self._find(self.singles,
                              lambda s: s.bank == bank and s.row == row and s.column == column)
            if slot is not None:
                single = self.singles[slot]
                single.count = min(single.count + 1, COUNT_MAX)
                single.mask |= dq
                moved.append(single)
            else:
                slot = self._free(self.singles)
                if slot is None:
                    misses |= OVERFLOW_SINGLE
                else:
                    single = Item(KIND_SINGLE, bank, row, column)
                    single.count = 1
                    single.mask = dq
                    self.singles[slot] = single
                    moved.append(single)

        # histogram bin
        if not stop_bin:
            region = self.bins[bin_index(row, column)]
            region.count = min(region.count + 1, COUNT_MAX)
            moved.append(region)

        # first misses
        overflow = misses & ~self.overflow
        self.overflow |= misses

        # classify, every moved item against its reported bits before this record
        fired = []
        marks = []
        for t in range(TEMPLATES):
            template = self.templates[t]
            if not template.enable:
                continue
            hit_items = []
            for item in moved:
                if item.reported >> t & 1 or not self.condition(t, item):
                    continue
                if template.shape in PAIR_CLASSES:
                    mates = self.true_partners(t, item)
                    if not mates:
                        continue
                    marks.extend((t, mate) for mate in mates)
                hit_items.append(item)
                marks.append((t, item))
            if hit_items:
                fired.append(Fired(t, template.shape, self._record_keys(t, bank, row, column)))
        for t, item in marks:
            item.reported |= 1 << t

        if not fired and not overflow:
            return None, fired
        classes = 0
        templates = 0
        for shape in fired:
            classes |= 1 << shape.shape
            templates |= 1 << shape.template
        word = result_word(KIND_RECORD, self.index, bank, row, column, overflow, classes, templates)
        return word, fired

    def _record_keys(self, t, bank, row, column):
        """Items that a record word's template bit can stand for."""
        shape = self.templates[t].shape
        if shape == SINGLE:
            return [(KIND_SINGLE, bank, row, column)]
        if shape in (ROW, DECODER):
            return [(KIND_ROW, bank, row)]
        if shape in (COLUMN, SENSE_AMP):
            return [(KIND_COLUMN, bank, column)]
        if shape == CROSS:
            return [(KIND_ROW, bank, row), (KIND_COLUMN, bank, column)]
        return [(KIND_BIN, bin_index(row, column))]

    # background sweep

    def settle(self):
        """Run the sweep until nothing is left to report. Returns list of Fired.

        A two-entry shape made true by a template write is reported by whichever
        of its entries the sweep reaches second, so only single pairs are allowed.
        """
        fired = []
        for t, item in self.fireable():
            if item.reported >> t & 1:
                continue
            shape = self.templates[t].shape
            if shape in PAIR_CLASSES:
                mates = self.true_partners(t, item)
                if len(mates) != 1 or len(self.true_partners(t, mates[0])) != 1:
                    raise ValueError(f"tile {self.index} template {t}: sweep outcome depends on order")
                mate = mates[0]
                item.reported |= 1 << t
                mate.reported |= 1 << t
                fired.append(Fired(t, shape, [item.key(), mate.key()]))
            else:
                item.reported |= 1 << t
                fired.append(Fired(t, shape, [item.key()]))
        return fired


class Block:
    def __init__(self, entries=24):
        self.entries = entries
        self.tiles = [Tile(j, entries) for j in range(TILES)]
        self.counters = [0] * 8

    def reset(self):
        for tile in self.tiles:
            tile.reset()
        self.counters = [0] * 8

    def count(self, word):
        """Update the shape counters for one word leaving the block."""
        fields = decode_word(word)
        if fields["kind"] == KIND_STATUS:
            return
        for k in range(7):
            if fields["classes"] >> k & 1:
                self.counters[k] = (self.counters[k] + 1) & 0xFFFFFFFF
        self.counters[7] = (self.counters[7] + bin(fields["overflow"]).count("1")) & 0xFFFFFFFF

    def status_words(self):
        return [KIND_STATUS << 61 | k << 58 | self.counters[k] for k in range(8)]

    def beat(self, tuser, lanes):
        """Take one beat. Returns (results, status).

        results holds one (tile, word, fired) for each tile that gives a word.
        status holds the eight status words of a read, or None.
        """
        results = []
        status = None
        if tuser >> 8 & 1:
            ops = [lanes[j] >> 60 & 0xF for j in range(TILES) if tuser >> j & 1]
            if OP_STATUS_READ in ops:
                status = self.status_words()
            cleared = clear_mask(tuser, lanes)
            for k in range(8):
                if cleared >> k & 1:
                    self.counters[k] = 0
            for j in range(TILES):
                if tuser >> j & 1:
                    self.tiles[j].configure(lanes[j])
            return results, status
        for j in range(TILES):
            if tuser >> j & 1:
                lane = lanes[j]
                word, fired = self.tiles[j].record(lane >> 60 & 0xF, lane >> 44 & 0xFFFF,
                                                   lane >> 32 & 0xFFF, lane & 0xFFFFFFFF)
                if word is not None:
                    results.append((j, word, fired))
        return results, status
