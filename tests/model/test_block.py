import random

import pytest

from lue_model.block import (
    BAD_BEAT, BAD_CMD, BATCH, CHALLENGE, COUNT, FINAL, INDEX_RANGE, INVERT_QUERIES,
    INVERT_TABLE, QUERY_INV, QUERY_SUM, ROUND_A, ROUND_B, SUMCHECK, TABLE_INV, UNDERRUN,
    VALID, Beat, Block, Inverse, command, pack_slots, table_row,
)
from lue_model.field import P, Ext, NonCanonical

rng = random.Random(7)


def random_ext():
    return Ext(*(rng.randrange(P) for _ in range(4)))


def count(block, k, beats):
    block.send(1, command(COUNT, k, len(beats)))
    for words in beats:
        block.send(0, pack_slots(words))


def invert(block, opcode, alpha, slots, k=0, late=()):
    length = len(slots) // BATCH if opcode == INVERT_QUERIES else 0
    block.send(1, command(opcode, k, length, alpha))
    for start in range(0, len(slots), 8):
        block.send(0, pack_slots(slots[start:start + 8]), late=start // 8 in late)


def inverses(items):
    return [item for item in items if isinstance(item, Inverse)]


# COUNT

def test_count_valid_slots():
    block = Block()
    count(block, 9, [[VALID | 5, 5, VALID | 5, VALID | 511, 0, 0, VALID | 0, 600]])
    assert block.counters[5] == 2
    assert block.counters[511] == 1
    assert block.counters[0] == 1
    assert block.queries == 4
    assert block.errors == 0
    assert not block.busy


def test_count_index_range():
    block = Block()
    count(block, 9, [[VALID | 512, VALID | 4095, VALID | 3] + [0] * 5])
    assert block.errors == INDEX_RANGE
    assert block.queries == 1
    assert block.counters[3] == 1
    assert sum(block.counters) == 1


def test_count_ignores_upper_index_bits():
    block = Block()
    count(block, 9, [[VALID | 0x7FFFF000 | 17] + [0] * 7])
    assert block.counters[17] == 1
    assert block.errors == 0


def test_count_wraps_modulo_p():
    block = Block()
    block.counters[9] = P - 1
    count(block, 12, [[VALID | 9, VALID | 9] + [0] * 6])
    assert block.counters[9] == 1


def test_counts_accumulate_until_sumcheck():
    block = Block()
    count(block, 12, [[VALID | 100] * 8])
    count(block, 9, [[VALID | 100] * 8])
    assert block.counters[100] == 16
    block.send(1, command(SUMCHECK, 9))
    assert block.m_column[100] == Ext(16)
    assert not any(block.counters)


def test_count_of_no_beats():
    block = Block()
    block.send(1, command(COUNT, 9, 0))
    assert not block.busy
    block.send(0, pack_slots([VALID | 1] * 8))
    assert block.errors == BAD_BEAT
    assert block.queries == 0


# INVERT_TABLE

def test_table_row_mapping():
    assert table_row(0, 0) == 0
    assert table_row(1, 0) == 1
    assert table_row(0, 1) == 8
    assert table_row(9, 5) == 8 * (64 + 5) + 1
    assert sorted(table_row(b, j) for b in range(64) for j in range(64)) == list(range(4096))


def test_invert_table():
    block = Block()
    alpha = random_ext()
    values = [rng.randrange(P) for _ in range(512)]
    slots = [values[table_row(b, j)] | rng.getrandbits(1) << 31 for b in range(8) for j in range(64)]
    invert(block, INVERT_TABLE, alpha, slots, k=9)
    out = block.take()
    assert not block.busy
    assert len(out) == 512
    for n, item in enumerate(out):
        batch, place = divmod(n, 64)
        assert item.kind == TABLE_INV
        assert (item.batch, item.value, item.lane) == (batch, 63 - place, batch % 8)
        row = table_row(batch, item.value)
        assert item.element == (alpha - Ext(values[row])).inverse()
        assert block.t_column[row] == item.element
    assert block.batches == 8
    assert block.errors == 0


def test_invert_table_sizes():
    for k in range(9, 13):
        block = Block()
        invert(block, INVERT_TABLE, random_ext(), [1] * (1 << k), k=k)
        assert len(block.take()) == 1 << k
        assert not block.busy


def test_inverse_of_zero_difference():
    block = Block()
    slots = [7 | VALID] + [8 | VALID] * 63
    invert(block, INVERT_QUERIES, Ext(7), slots)
    out = block.take()
    zero = [item for item in inverses(out) if item.value == 0]
    assert zero[0].element == Ext()
    assert out[-1] == Beat(QUERY_SUM, 1, (63 * Ext(-1).inverse()).pack())


# INVERT_QUERIES

def test_query_sum_counts_marked_slots():
    block = Block()
    alpha = random_ext()
    slots = [rng.randrange(P) | rng.getrandbits(1) << 31 for _ in range(3 * 64)]
    invert(block, INVERT_QUERIES, alpha, slots)
    out = block.take()
    expected = Ext()
    for slot in slots:
        if slot & VALID:
            expected += (alpha - Ext(slot & P)).inverse()
    assert out[-1] == Beat(QUERY_SUM, 3, expected.pack())
    found = inverses(out)
    assert len(found) == 192
    assert all(item.kind == QUERY_INV for item in found)
    assert [item.lane for item in found[::64]] == [0, 1, 2]
    assert block.batches == 3


def test_query_batches_wrap_and_lanes():
    block = Block()
    invert(block, INVERT_QUERIES, Ext(1, 2, 3, 4), [5] * (66 * 64))
    found = inverses(block.take())
    assert [item.batch for item in found[::64]][-3:] == [63, 0, 1]
    assert [item.lane for item in found[::64]][-3:] == [7, 0, 1]


def test_queries_of_no_batches():
    block = Block()
    block.send(1, command(INVERT_QUERIES, 0, 0, Ext(1)))
    assert not block.busy
    assert block.take() == []


def test_queries_ignore_k():
    block = Block()
    block.send(1, command(INVERT_QUERIES, 3, 1, Ext(1)))
    assert block.busy
    assert block.errors == 0


def test_query_sum_restarts_with_each_command():
    block = Block()
    invert(block, INVERT_QUERIES, Ext(9), [VALID | 1] * 64)
    first = block.take()[-1]
    invert(block, INVERT_QUERIES, Ext(9), [VALID | 1] * 64)
    assert block.take()[-1] == first


# underrun

def test_underrun_drops_the_batch():
    block = Block()
    alpha = random_ext()
    slots = [VALID | rng.randrange(P) for _ in range(3 * 64)]
    invert(block, INVERT_QUERIES, alpha, slots, late={8 + 3, 8 + 5})
    out = block.take()
    found = inverses(out)
    assert [item.batch for item in found[::64]] == [0, 2]
    expected = Ext()
    for slot in slots[:64] + slots[128:]:
        expected += (alpha - Ext(slot & P)).inverse()
    assert out[-1] == Beat(QUERY_SUM, 2, expected.pack())
    assert block.errors == UNDERRUN
    assert block.batches == 2
    assert not block.busy


def test_underrun_of_every_batch_still_sends_the_sum():
    block = Block()
    invert(block, INVERT_QUERIES, Ext(2), [VALID | 1] * 64, late={7})
    assert block.take() == [Beat(QUERY_SUM, 0, 0)]


def test_underrun_keeps_old_table_rows():
    block = Block()
    first = [rng.randrange(P) for _ in range(512)]
    invert(block, INVERT_TABLE, Ext(3), first, k=9)
    before = list(block.t_column)
    invert(block, INVERT_TABLE, Ext(4), first, k=9, late={8 * 5 + 1})
    assert block.errors == UNDERRUN
    for batch in range(8):
        for value in range(64):
            row = table_row(batch, value)
            assert (block.t_column[row] == before[row]) == (batch == 5)


def test_late_outside_a_batch_is_refused():
    block = Block()
    block.send(1, command(COUNT, 9, 1))
    with pytest.raises(ValueError):
        block.send(0, 0, late=True)
    block = Block()
    block.send(1, command(INVERT_QUERIES, 0, 1, Ext(1)))
    with pytest.raises(ValueError):
        block.send(0, 0, late=True)


# wrong beats and commands

def test_stray_data_beat():
    block = Block()
    block.send(0, pack_slots([VALID | 1] * 8))
    assert block.errors == BAD_BEAT
    assert not any(block.counters)


def test_command_inside_count_is_dropped():
    block = Block()
    block.send(1, command(COUNT, 9, 2))
    block.send(0, pack_slots([VALID | 1] * 8))
    block.send(1, command(SUMCHECK, 9))
    assert block.errors == BAD_BEAT
    assert block.busy
    block.send(0, pack_slots([VALID | 2] * 8))
    assert not block.busy
    assert block.counters[1] == block.counters[2] == 8
    assert block.take() == []


def test_command_inside_batch_is_dropped():
    block = Block()
    block.send(1, command(INVERT_TABLE, 9, alpha=Ext(5)))
    for beat in range(64):
        if beat == 20:
            block.send(1, command(COUNT, 9, 1))
        block.send(0, pack_slots([beat] * 8))
    assert block.errors == BAD_BEAT
    assert len(block.take()) == 512
    assert not block.busy


@pytest.mark.parametrize("data", [
    0x00, 0x05, 0xFF, 0x07 | 0xA << 8,
    command(COUNT, 8, 1), command(COUNT, 13, 1), command(INVERT_TABLE, 0, alpha=Ext(1)),
    command(SUMCHECK, 15),
])
def test_bad_command(data):
    block = Block()
    block.send(1, data)
    assert block.errors == BAD_CMD
    assert not block.busy
    block.send(0, pack_slots([VALID | 1] * 8))
    assert block.errors == BAD_CMD | BAD_BEAT
    assert not any(block.counters)


def test_non_canonical_values_are_refused():
    block = Block()
    with pytest.raises(NonCanonical):
        block.send(1, command(INVERT_TABLE, 9) | P << 128)
    block = Block()
    with pytest.raises(NonCanonical):
        invert(block, INVERT_QUERIES, Ext(1), [P] * 64)


# challenges

def test_unexpected_challenge():
    block = Block()
    block.challenge(Ext(1).pack())
    assert block.errors == CHALLENGE
    count(block, 9, [[VALID | 1] * 8])
    block.challenge(Ext(1).pack())
    assert block.counters[1] == 8
    assert block.take() == []


def test_sumcheck_beats_and_challenges():
    block = Block()
    block.send(1, command(SUMCHECK, 9))
    for round_ in range(1, 10):
        out = block.take()
        assert [(beat.kind, beat.tag) for beat in out] == [(ROUND_A, round_), (ROUND_B, round_)]
        assert out[1].data >> 128 == 0
        assert block.waiting_for_challenge
        block.challenge(random_ext().pack())
    out = block.take()
    assert out == [Beat(FINAL, 0, 0)]
    assert not block.busy
    block.challenge(Ext(1).pack())
    assert block.errors == CHALLENGE


def test_beats_wait_behind_a_sumcheck():
    block = Block()
    count(block, 9, [[VALID | 1] * 8])
    block.send(1, command(SUMCHECK, 9))
    count(block, 9, [[VALID | 2] * 8])
    assert block.counters[2] == 0
    for _ in range(9):
        block.challenge(Ext(3).pack())
    assert block.counters == [0, 0, 8] + [0] * 4093
    assert block.errors == 0


# registers and reset

def test_clear_errors_and_reset():
    block = Block()
    block.send(0, 0)
    block.send(1, 0xEE)
    assert block.errors == BAD_BEAT | BAD_CMD
    block.clear_errors(BAD_BEAT)
    assert block.errors == BAD_CMD
    count(block, 9, [[VALID | 1] * 8])
    invert(block, INVERT_TABLE, Ext(2), [3] * 512, k=9)
    block.reset()
    assert block.errors == block.queries == block.batches == 0
    assert not any(block.counters)
    assert not any(block.t_column)
    assert block.take() == []
