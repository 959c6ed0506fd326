# Reference model checks of the counter clear by mask (op 5)

import sys
from pathlib import Path


sys.path.insert(0, str(Path(__file__).resolve().parent.parent / "model"))

import fpc_model as fm  # noqa: E402


CLASS_WORD = fm.result_word(fm.KIND_RECORD, 2, 0, 0, 0, fm.OVERFLOW_ROW | fm.OVERFLOW_COLUMN,
                            0x7F, 1)


def loaded_block(words=3):
    block = fm.Block(16)
    for _ in range(words):
        block.count(CLASS_WORD)
    assert block.counters == [words] * 7 + [2 * words]
    return block


def config_beat(block, words, tuser=None):
    """Take a configuration beat of {lane: word}, with every other lane holding noise."""
    lanes = [0x5A5A_5A5A_5A5A_5A5A] * fm.TILES
    flags = 1 << 8
    for lane, word in words.items():
        lanes[lane] = word
        flags |= 1 << lane
    return block.beat(flags if tuser is None else tuser, lanes)


def test_each_mask_bit_clears_its_own_counter():
    for k in range(8):
        block = loaded_block()
        before = list(block.counters)
        config_beat(block, {k: fm.clear_lane(1 << k)})
        expected = list(before)
        expected[k] = 0
        assert block.counters == expected, k


def test_zero_mask_clears_nothing():
    block = loaded_block()
    config_beat(block, {0: fm.clear_lane(0)})
    assert block.counters == [3] * 7 + [6]


def test_all_bits_clear_every_counter():
    block = loaded_block()
    config_beat(block, {7: fm.clear_lane(fm.ALL_COUNTERS)})
    assert block.counters == [0] * 8


def test_other_bits_of_op5_are_ignored():
    block = loaded_block()
    config_beat(block, {3: fm.clear_lane(0x02) | 0x0FFF_FFFF_FFFF_FF00})
    assert block.counters == [3, 0, 3, 3, 3, 3, 3, 6]


def test_op4_clears_all_whatever_its_low_bits():
    for low in (0x000, 0x100, 0x001, 0x080, 0x1FF, 0x0FFF_FFFF_FFFF_FFFF):
        block = loaded_block()
        config_beat(block, {1: fm.op_lane(fm.OP_COUNTER_CLEAR) | low})
        assert block.counters == [0] * 8, hex(low)


def test_masks_of_one_beat_add_up():
    block = loaded_block()
    config_beat(block, {0: fm.clear_lane(0x11), 5: fm.clear_lane(0x84), 6: fm.clear_lane(0)})
    assert block.counters == [0, 3, 0, 3, 0, 3, 3, 0]
    block = loaded_block()
    config_beat(block, {2: fm.clear_lane(0x01), 4: fm.op_lane(fm.OP_COUNTER_CLEAR)})
    assert block.counters == [0] * 8


def test_read_in_the_same_beat_shows_the_counts_before_the_clear():
    block = loaded_block()
    _, status = config_beat(block, {2: fm.op_lane(fm.OP_STATUS_READ), 3: fm.clear_lane(0xF0)})
    assert [w & 0xFFFFFFFF for w in status] == [3] * 7 + [6]
    assert block.counters == [3, 3, 3, 3, 0, 0, 0, 0]


def test_unflagged_lanes_and_record_beats_clear_nothing():
    block = loaded_block()
    lanes = [fm.clear_lane(fm.ALL_COUNTERS)] * fm.TILES
    lanes[6] = fm.op_lane(fm.OP_STATUS_READ)
    block.beat(1 << 8 | 1 << 6, lanes)
    assert block.counters == [3] * 7 + [6]

    # a record of bank 5 has the op-5 code in its top nibble
    record = fm.record_lane(5, 0x0555, 0x055, 0xFF)
    assert record >> 60 == fm.OP_SELECTIVE_CLEAR
    block.beat(0xFF, [record] * fm.TILES)
    assert block.counters == [3] * 7 + [6]


def test_clear_mask_of_each_op():
    lanes = [fm.op_lane(op) | 0x3C for op in range(8)]
    assert fm.clear_mask(1 << 8 | 0xFF, lanes) == fm.ALL_COUNTERS
    assert fm.clear_mask(1 << 8 | 1 << 5, lanes) == 0x3C
    assert fm.clear_mask(1 << 8 | 0xEF, lanes) == 0x3C
    assert fm.clear_mask(1 << 8 | 0xCF, lanes) == 0
    assert fm.clear_mask(0xFF, lanes) == 0


def test_op5_leaves_the_tiles_alone():
    block = fm.Block(16)
    block.beat(1 << 8 | 1, [fm.template_lane(0, True, fm.SINGLE, 1)] + [0] * 7)
    assert block.beat(1, [fm.record_lane(1, 0x10, 0x20, 1)] + [0] * 7)[0]
    config_beat(block, {0: fm.clear_lane(fm.ALL_COUNTERS)})
    tile = block.tiles[0]
    assert tile.templates[0].enable and tile.templates[0].shape == fm.SINGLE
    assert [s.count for s in tile.singles if s is not None] == [1]
    assert block.beat(1, [fm.record_lane(1, 0x10, 0x20, 1)] + [0] * 7)[0] == []
