# Reference model directed checks

import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import fpc_model as fm  # noqa: E402


def make_tile(templates=()):
    tile = fm.Tile(3, 24)
    for index, shape, threshold, width in templates:
        tile.configure(fm.template_lane(index, True, shape, threshold, width))
    return tile


def live(table):
    return [entry for entry in table if entry is not None]


def test_back_to_back_row_burst():
    tile = make_tile([(2, fm.ROW, 4, 0)])
    words = [tile.record(0, 5, column, 1)[0] for column in range(4)]
    assert words[:3] == [None, None, None]
    assert words[3] == fm.result_word(fm.KIND_RECORD, 3, 0, 5, 3, 0, 1 << fm.ROW, 1 << 2)
    rows = live(tile.rows)
    assert [(r.bank, r.row, r.count) for r in rows] == [(0, 5, 4)]
    assert live(tile.singles) == []


def test_back_to_back_column_burst():
    tile = make_tile()
    for row in range(4):
        tile.record(0, row, 7, 1)
    assert [(c.bank, c.column, c.count) for c in live(tile.columns)] == [(0, 7, 4)]
    assert live(tile.singles) == []


def test_single_bit_then_row_and_column_neighbours():
    tile = make_tile()
    tile.record(1, 0x100, 0x010, 1)
    tile.record(1, 0x100, 0x020, 2)
    tile.record(1, 0x200, 0x010, 4)
    assert [(r.row, r.count, r.mask) for r in live(tile.rows)] == [(0x100, 2, 3)]
    assert live(tile.columns) == []
    singles = live(tile.singles)
    assert [(s.row, s.column, s.count) for s in singles] == [(0x200, 0x010, 1)]
    assert tile.singles[0] is singles[0]


def test_promotion_racing_column_hit():
    tile = make_tile()
    tile.record(2, 0x10, 0x70, 1)
    tile.record(2, 0x11, 0x70, 1)
    tile.record(2, 0x90, 0x30, 1)
    tile.record(2, 0x90, 0x70, 2)
    assert [(c.column, c.count) for c in live(tile.columns)] == [(0x70, 3)]
    assert [(r.row, r.count, r.mask) for r in live(tile.rows)] == [(0x90, 2, 3)]
    assert live(tile.singles) == []
    tile.record(2, 0x90, 0x30, 4)
    assert [(r.row, r.count, r.mask) for r in live(tile.rows)] == [(0x90, 3, 7)]
    assert live(tile.singles) == []


def test_both_promotions_by_one_record():
    tile = make_tile()
    tile.record(3, 0x301, 0xC1, 1)
    tile.record(3, 0x302, 0xC2, 1)
    tile.record(3, 0x301, 0xC2, 2)
    assert [(r.row, r.count) for r in live(tile.rows)] == [(0x301, 2)]
    assert [(c.column, c.count) for c in live(tile.columns)] == [(0xC2, 2)]
    assert live(tile.singles) == []


def test_cross_completed_at_intersection_reports_once():
    tile = make_tile([(7, fm.CROSS, 3, 0)])
    for column in (1, 2):
        assert tile.record(0, 0x7777, column, 1)[0] is None
    for row in (0x7000, 0x7001):
        assert tile.record(0, row, 0x777, 1)[0] is None
    word, fired = tile.record(0, 0x7777, 0x777, 1)
    assert word == fm.result_word(fm.KIND_RECORD, 3, 0, 0x7777, 0x777, 0, 1 << fm.CROSS, 1 << 7)
    assert len(fired) == 1
    assert tile.record(0, 0x7777, 0x778, 1)[0] is None
    assert tile.record(0, 0x7002, 0x777, 1)[0] is None


def test_width_reached_after_count():
    tile = make_tile([(0, fm.ROW, 8, 2)])
    for column in range(8):
        assert tile.record(5, 0x5555, column, 1)[0] is None
    assert tile.rows[0].count == 8
    word = tile.record(5, 0x5555, 0x10, 2)[0]
    assert word == fm.result_word(fm.KIND_RECORD, 3, 5, 0x5555, 0x10, 0, 1 << fm.ROW, 1)
    assert tile.record(5, 0x5555, 0x11, 4)[0] is None


def test_two_row_templates_each_once():
    tile = make_tile([(2, fm.ROW, 4, 0), (3, fm.ROW, 8, 0)])
    masks = []
    for column in range(10):
        word = tile.record(6, 0x660, column, 1)[0]
        masks.append(None if word is None else word & 0xFFFF)
    assert masks == [None, None, None, 1 << 2, None, None, None, 1 << 3, None, None]


def test_failing_row_and_column_give_no_block():
    tile = make_tile([(6, fm.ROW, 8, 0), (7, fm.COLUMN, 8, 0), (8, fm.BLOCK, 16, 0)])
    for step in range(64):
        word = tile.record(7, 0x2345, 64 * step, 1)[0]
        assert word is None or not word >> 16 & 1 << fm.BLOCK
        word = tile.record(7, 1024 * step, 0x345, 1)[0]
        assert word is None or not word >> 16 & 1 << fm.BLOCK
    # eight records of each line reached the bins before the line stopped them
    assert sum(b.count for b in tile.bins) == 16


def test_cluster_gives_block():
    tile = make_tile([(6, fm.ROW, 8, 0), (7, fm.COLUMN, 8, 0), (8, fm.BLOCK, 16, 0)])
    words = []
    for r in range(4):
        for c in range(4):
            words.append(tile.record(7, 2 << 13 | 40 + r, 6 << 9 | 20 + c, 1)[0])
    assert words[:15] == [None] * 15
    assert words[15] == fm.result_word(fm.KIND_RECORD, 3, 7, 2 << 13 | 43, 6 << 9 | 23, 0,
                                       1 << fm.BLOCK, 1 << 8)
    assert tile.bins[8 * 2 + 6].count == 16


def test_overflow_reported_once():
    tile = make_tile()
    for i in range(24):
        assert tile.record(0, 0x1000 + i, 0x10 + 3 * i, 1)[0] is None
    word = tile.record(0, 0x2000, 0x900, 1)[0]
    assert word == fm.result_word(fm.KIND_RECORD, 3, 0, 0x2000, 0x900, fm.OVERFLOW_SINGLE, 0, 0)
    assert tile.record(0, 0x2001, 0x901, 1)[0] is None
    tile.configure(fm.op_lane(fm.OP_TABLE_CLEAR))
    assert tile.overflow == 0


def test_template_write_clears_reported_bits():
    tile = make_tile([(1, fm.ROW, 2, 0)])
    tile.record(0, 0x40, 1, 1)
    assert tile.record(0, 0x40, 2, 1)[0] is not None
    assert tile.fireable() == []
    tile.configure(fm.template_lane(1, True, fm.ROW, 2))
    shapes = tile.settle()
    assert [(s.template, s.items) for s in shapes] == [(1, [(fm.KIND_ROW, 0, 0x40)])]
    assert tile.settle() == []


def test_new_entries_take_the_lowest_free_entry():
    tile = make_tile()
    for i in range(24):
        tile.record(1, 0x100 + i, 0x200 + i, 1)
    tile.record(1, 0x109, 0x300, 1)
    tile.record(1, 0x103, 0x301, 1)
    assert tile.singles[3] is None and tile.singles[9] is None
    tile.record(1, 0x400, 0x400, 1)
    tile.record(1, 0x401, 0x401, 1)
    assert (tile.singles[3].row, tile.singles[9].row) == (0x400, 0x401)
    word = tile.record(1, 0x402, 0x402, 1)[0]
    assert word == fm.result_word(fm.KIND_RECORD, 3, 1, 0x402, 0x402, fm.OVERFLOW_SINGLE, 0, 0)


def test_block_threshold_zero_needs_a_fail():
    tile = make_tile([(4, fm.BLOCK, 0, 0), (5, fm.BLOCK, 1, 0)])
    assert tile.fireable() == []
    word = tile.record(2, 3 << 13 | 0x40, 5 << 9 | 0x10, 1)[0]
    assert word == fm.result_word(fm.KIND_RECORD, 3, 2, 3 << 13 | 0x40, 5 << 9 | 0x10, 0,
                                  1 << fm.BLOCK, 1 << 4 | 1 << 5)
    assert tile.record(2, 3 << 13 | 0x41, 5 << 9 | 0x11, 1)[0] is None
    tile.configure(fm.template_lane(4, True, fm.BLOCK, 0))
    assert [(s.template, s.items) for s in tile.settle()] == [(4, [(fm.KIND_BIN, 29)])]
    tile.configure(fm.op_lane(fm.OP_TABLE_CLEAR))
    assert tile.fireable() == []


def test_disabled_template_never_fires():
    tile = make_tile()
    tile.configure(fm.template_lane(5, False, fm.SINGLE, 1))
    tile.configure(fm.template_lane(6, False, fm.BLOCK, 1))
    assert tile.record(0, 0x10, 0x20, 1)[0] is None
    assert tile.fireable() == []


def test_status_read_before_clear():
    block = fm.Block(24)
    block.count(fm.result_word(0, 1, 0, 0, 0, 3, 1 << fm.ROW | 1 << fm.CROSS, 3))
    lanes = [0] * 8
    lanes[2] = fm.op_lane(fm.OP_STATUS_READ)
    lanes[3] = fm.op_lane(fm.OP_COUNTER_CLEAR)
    _, status = block.beat(1 << 8 | 0b1100, lanes)
    assert [w & 0xFFFFFFFF for w in status] == [0, 1, 0, 1, 0, 0, 0, 2]
    assert [w >> 58 & 7 for w in status] == list(range(8))
    assert block.counters == [0] * 8


def test_cases_match_generator(tmp_path):
    import gen_cases

    root = Path(__file__).resolve().parent.parent
    entries = fm.package_entries(root)
    for case in gen_cases.build_all(entries):
        case.write(tmp_path)
    written = sorted(p.name for p in tmp_path.iterdir())
    committed = sorted(p.name for p in (root / "tests" / "cases").glob("*.hex"))
    assert written == committed
    for name in written:
        assert (tmp_path / name).read_text() == (root / "tests" / "cases" / name).read_text(), name
