import random

import pytest

from lue_model.block import (
    BATCH, COUNT, FINAL, INVERT_QUERIES, INVERT_TABLE, QUERY_SUM, ROUND_A, ROUND_B,
    SUMCHECK, VALID, Block, command, pack_slots, table_row,
)
from lue_model.field import HALF, P, Ext

rng = random.Random(11)


def random_ext():
    return Ext(*(rng.randrange(P) for _ in range(4)))


def halves(data):
    return Ext.unpack(data & ((1 << 128) - 1)), Ext.unpack(data >> 128)


def interpolate(g0, g1, g2, r):
    # the degree-2 polynomial through (0, g0), (1, g1) and (2, g2)
    return (g0 * (r - 1) * (r - 2) * HALF - g1 * r * (r - 2) + g2 * r * (r - 1) * HALF)


def bit_challenges(challenges, k):
    # rounds bind row bits 3..k-1, then 0, 1, 2
    order = list(range(3, k)) + [0, 1, 2]
    by_bit = [None] * k
    for bit, r in zip(order, challenges):
        by_bit[bit] = r
    return by_bit


def evaluate(column, by_bit):
    weights = [Ext(1)]
    for r in by_bit:
        weights = [w * (1 - r) for w in weights] + [w * r for w in weights]
    total = Ext()
    for w, value in zip(weights, column):
        total += w * value
    return total


def run(block, k, challenges):
    block.send(1, command(SUMCHECK, k))
    rounds = []
    for r in challenges:
        out = block.take()
        assert [beat.kind for beat in out] == [ROUND_A, ROUND_B]
        g0, g1 = halves(out[0].data)
        g2, _ = halves(out[1].data)
        rounds.append((g0, g1, g2))
        block.challenge(r.pack())
    final = block.take()
    assert [beat.kind for beat in final] == [FINAL]
    return rounds, halves(final[0].data)


def random_block(k):
    block = Block()
    for row in range(1 << k):
        block.counters[row] = rng.choice([0, 1, 2, rng.randrange(100), P - 1])
        block.t_column[row] = random_ext()
    return block


@pytest.mark.parametrize("k", [9, 10, 11, 12])
def test_rounds_are_consistent(k):
    block = random_block(k)
    m = [Ext(count) for count in block.counters[:1 << k]]
    t = block.t_column[:1 << k]
    challenges = [random_ext() for _ in range(k)]
    rounds, (m_final, t_final) = run(block, k, challenges)

    total = Ext()
    for a, b in zip(m, t):
        total += a * b
    g0, g1, _ = rounds[0]
    assert g0 + g1 == total

    for (g0, g1, _), (p0, p1, p2), r in zip(rounds[1:], rounds, challenges):
        assert g0 + g1 == interpolate(p0, p1, p2, r)

    assert m_final * t_final == interpolate(*rounds[-1], challenges[-1])

    by_bit = bit_challenges(challenges, k)
    assert m_final == evaluate(m, by_bit)
    assert t_final == evaluate(t, by_bit)


def test_round_one_sums():
    # with m and t depending on row bit 3 alone, round 1 carries all of the sum
    k = 9
    block = Block()
    for row in range(1 << k):
        block.counters[row] = 1 + (row >> 3 & 1)
        block.t_column[row] = Ext(5 + (row >> 3 & 1))
    rounds, _ = run(block, k, [random_ext() for _ in range(k)])
    g0, g1, g2 = rounds[0]
    assert (g0, g1, g2) == (Ext(5 * 256), Ext(12 * 256), Ext(21 * 256))


def test_logup_identity():
    k = 12
    block = Block()
    alpha = random_ext()
    table = [rng.randrange(P) for _ in range(1 << k)]
    rows = [rng.randrange(1 << k) for _ in range(20 * BATCH - 100)]

    beats = -(-len(rows) // 8)
    padded = [VALID | row for row in rows] + [0] * (8 * beats - len(rows))
    block.send(1, command(COUNT, k, beats))
    for start in range(0, len(padded), 8):
        block.send(0, pack_slots(padded[start:start + 8]))
    assert block.queries == len(rows)

    block.send(1, command(INVERT_TABLE, k, alpha=alpha))
    for batch in range((1 << k) // BATCH):
        for beat in range(8):
            block.send(0, pack_slots([table[table_row(batch, 8 * beat + s)] for s in range(8)]))

    # counted queries, and uncounted values that must stay out of the sum
    slots = [VALID | table[row] for row in rows] + [rng.randrange(P) for _ in range(100)]
    rng.shuffle(slots)
    block.send(1, command(INVERT_QUERIES, 0, len(slots) // BATCH, alpha))
    for start in range(0, len(slots), 8):
        block.send(0, pack_slots(slots[start:start + 8]))
    out = block.take()
    assert out[-1].kind == QUERY_SUM
    query_sum = Ext.unpack(out[-1].data)

    m = [Ext(count) for count in block.counters]
    identity = Ext()
    for a, b in zip(m, block.t_column):
        identity += a * b
    assert query_sum == identity

    rounds, _ = run(block, k, [random_ext() for _ in range(k)])
    g0, g1, _ = rounds[0]
    assert g0 + g1 == query_sum


def test_columns_after_a_sumcheck():
    k = 10
    local_rows = 1 << (k - 3)
    block = random_block(k)
    t = list(block.t_column)
    challenges = [random_ext() for _ in range(k)]
    run(block, k, challenges)

    for lane in range(8):
        lane_rows = [t[8 * local + lane] for local in range(local_rows)]

        # the lane's last fold sits at local row 0
        folded = evaluate(lane_rows, challenges[:k - 3])
        assert block.t_column[lane] == folded

        # round 1 wrote local rows below half the lane's size
        r = challenges[0]
        for local in range(local_rows // 4, local_rows // 2):
            low, high = lane_rows[2 * local], lane_rows[2 * local + 1]
            assert block.t_column[8 * local + lane] == low + r * (high - low)

        # the upper half was only read
        for local in range(local_rows // 2, local_rows):
            assert block.t_column[8 * local + lane] == lane_rows[local]

    # rows beyond 2^k are untouched
    assert block.t_column[1 << k:] == t[1 << k:]


def test_sumcheck_after_reset_is_zero():
    block = Block()
    block.counters[3] = 4
    rounds, final = run(block, 9, [random_ext() for _ in range(9)])
    assert all(not any(g) for g in rounds)
    assert final[0] and not final[1]
