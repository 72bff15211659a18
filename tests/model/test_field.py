import random

import pytest

from lue_model.field import (
    P, Ext, NonCanonical, inv, mul2, mul2_schoolbook, mul4_schoolbook, reduce,
)

rng = random.Random(31)


def random_ext():
    return Ext(*(rng.randrange(P) for _ in range(4)))


EDGES = [Ext(), Ext(1), Ext(P - 1), Ext(0, 1), Ext(0, 0, 1), Ext(0, 0, 0, 1),
         Ext(P - 1, P - 1, P - 1, P - 1), Ext(1, 1, 1, 1)]


def test_reduce_matches_modulo():
    cases = [(0, 0), (P - 1, P - 1), (P - 1, 1), (1 << 30, 2), (2, 1 << 30)]
    cases += [(rng.randrange(P), rng.randrange(P)) for _ in range(20000)]
    for a, b in cases:
        assert reduce(a * b) == a * b % P


def test_base_inverse():
    assert inv(0) == 0
    for _ in range(1000):
        a = rng.randrange(1, P)
        assert a * inv(a) % P == 1


def test_gf2_karatsuba_matches_schoolbook():
    for _ in range(5000):
        x = (rng.randrange(P), rng.randrange(P))
        y = (rng.randrange(P), rng.randrange(P))
        assert mul2(x, y) == mul2_schoolbook(x, y)


def test_generators():
    i = Ext(0, 1)
    u = Ext(0, 0, 1)
    assert i * i == Ext(P - 1)
    assert u * u == Ext(2, 1)
    assert i * u == Ext(0, 0, 0, 1)


def test_karatsuba_matches_schoolbook():
    pairs = [(x, y) for x in EDGES for y in EDGES]
    pairs += [(random_ext(), random_ext()) for _ in range(5000)]
    for x, y in pairs:
        assert x * y == mul4_schoolbook(x, y)


def test_ring_laws():
    for _ in range(500):
        x, y, z = random_ext(), random_ext(), random_ext()
        assert (x * y) * z == x * (y * z)
        assert x * (y + z) == x * y + x * z
        assert x * y == y * x
        assert (x - y) + y == x
        assert 2 * x == x + x


def power(x, exponent):
    result = Ext(1)
    while exponent:
        if exponent & 1:
            result = mul4_schoolbook(result, x)
        x = mul4_schoolbook(x, x)
        exponent >>= 1
    return result


def test_inverse():
    assert Ext().inverse() == Ext()
    for x in EDGES[1:] + [random_ext() for _ in range(2000)]:
        assert x * x.inverse() == Ext(1)
        assert x.inverse().inverse() == x
    for a in [1, 2, P - 1] + [rng.randrange(1, P) for _ in range(100)]:
        assert Ext(a).inverse() == Ext(inv(a))


def test_inverse_matches_group_order():
    for _ in range(20):
        x = random_ext()
        assert x.inverse() == power(x, P ** 4 - 2)


def test_packing():
    x = Ext(0x11111111, 0x22222222, 0x33333333, 0x44444444)
    assert x.pack() == 0x44444444_33333333_22222222_11111111
    for _ in range(1000):
        x = random_ext()
        assert Ext.unpack(x.pack()) == x


@pytest.mark.parametrize("word", [P, 0x80000000, 0xFFFFFFFF])
@pytest.mark.parametrize("place", range(4))
def test_unpack_refuses_non_canonical(word, place):
    with pytest.raises(NonCanonical):
        Ext.unpack(word << (32 * place))
