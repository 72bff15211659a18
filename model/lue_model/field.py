"""Mersenne-31 field and its degree-4 extension, computed the way the block does."""

P = (1 << 31) - 1
HALF = (P + 1) // 2


class NonCanonical(ValueError):
    pass


# base field

def reduce(x):
    """Reduce a product of two canonical values as lue_m31_mul does."""
    x = (x & P) + (x >> 31)
    x = (x & P) + (x >> 31)
    return 0 if x == P else x


def mul(a, b):
    return reduce(a * b)


def inv(a):
    # pow gives 0 for a = 0, which is the block's inverse of zero
    return pow(a, P - 2, P)


def canonical(word):
    if word >= P:
        raise NonCanonical(f"{word:08x} is not a canonical base element")
    return word


# GF(p^2), pairs (x0, x1) for x0 + x1 i

def add2(x, y):
    return ((x[0] + y[0]) % P, (x[1] + y[1]) % P)


def sub2(x, y):
    return ((x[0] - y[0]) % P, (x[1] - y[1]) % P)


def mul2(x, y):
    low = mul(x[0], y[0])
    high = mul(x[1], y[1])
    cross = mul((x[0] + x[1]) % P, (y[0] + y[1]) % P)
    return ((low - high) % P, (cross - low - high) % P)


def mul2_schoolbook(x, y):
    return ((x[0] * y[0] - x[1] * y[1]) % P, (x[0] * y[1] + x[1] * y[0]) % P)


def times_2_plus_i(z):
    return ((2 * z[0] - z[1]) % P, (z[0] + 2 * z[1]) % P)


# GF(p^4), A + B u with u^2 = 2 + i

class Ext:
    __slots__ = ("a0", "a1", "b0", "b1")

    def __init__(self, a0=0, a1=0, b0=0, b1=0):
        self.a0 = a0 % P
        self.a1 = a1 % P
        self.b0 = b0 % P
        self.b1 = b1 % P

    @classmethod
    def from_pairs(cls, a, b):
        return cls(a[0], a[1], b[0], b[1])

    @classmethod
    def unpack(cls, word):
        if word >> 128:
            raise ValueError(f"{word:x} is wider than 128 bits")
        return cls(*(canonical((word >> (32 * n)) & 0xFFFFFFFF) for n in range(4)))

    def pack(self):
        return self.a0 | self.a1 << 32 | self.b0 << 64 | self.b1 << 96

    def coefficients(self):
        return (self.a0, self.a1, self.b0, self.b1)

    def pairs(self):
        return (self.a0, self.a1), (self.b0, self.b1)

    def __eq__(self, other):
        return isinstance(other, Ext) and self.coefficients() == other.coefficients()

    def __hash__(self):
        return hash(self.coefficients())

    def __repr__(self):
        return "Ext(%d, %d, %d, %d)" % self.coefficients()

    def __bool__(self):
        return any(self.coefficients())

    def __add__(self, other):
        other = _lift(other)
        return Ext(self.a0 + other.a0, self.a1 + other.a1,
                   self.b0 + other.b0, self.b1 + other.b1)

    __radd__ = __add__

    def __neg__(self):
        return Ext(-self.a0, -self.a1, -self.b0, -self.b1)

    def __sub__(self, other):
        return self + (-_lift(other))

    def __rsub__(self, other):
        return _lift(other) - self

    def __mul__(self, other):
        if isinstance(other, int):
            return Ext(self.a0 * other, self.a1 * other, self.b0 * other, self.b1 * other)
        return mul4(self, other)

    __rmul__ = __mul__

    def inverse(self):
        return inv4(self)


def _lift(x):
    return Ext(x) if isinstance(x, int) else x


def mul4(x, y):
    a, b = x.pairs()
    c, d = y.pairs()

    # three GF(p^2) products
    ac = mul2(a, c)
    bd = mul2(b, d)
    cross = mul2(add2(a, b), add2(c, d))

    # post-adds
    low = add2(ac, times_2_plus_i(bd))
    high = sub2(sub2(cross, ac), bd)
    return Ext.from_pairs(low, high)


# products of the basis 1, i, u, iu, as coefficients in that basis
_BASIS_PRODUCTS = {
    (0, 0): (1, 0, 0, 0), (0, 1): (0, 1, 0, 0), (0, 2): (0, 0, 1, 0), (0, 3): (0, 0, 0, 1),
    (1, 1): (-1, 0, 0, 0), (1, 2): (0, 0, 0, 1), (1, 3): (0, 0, -1, 0),
    (2, 2): (2, 1, 0, 0), (2, 3): (-1, 2, 0, 0),
    (3, 3): (-2, -1, 0, 0),
}


def mul4_schoolbook(x, y):
    result = [0, 0, 0, 0]
    for m, xm in enumerate(x.coefficients()):
        for n, yn in enumerate(y.coefficients()):
            basis = _BASIS_PRODUCTS[min(m, n), max(m, n)]
            for q in range(4):
                result[q] += basis[q] * xm * yn
    return Ext(*result)


def inv4(x):
    a, b = x.pairs()

    # N = A^2 - (2 + i) B^2, then n = N0^2 + N1^2
    norm = sub2(mul2(a, a), times_2_plus_i(mul2(b, b)))
    n = (mul(norm[0], norm[0]) + mul(norm[1], norm[1])) % P
    n_inv = inv(n)

    # lift back: (A - B u)(N0 - N1 i) / n
    lift = (mul(norm[0], n_inv), mul(-norm[1] % P, n_inv))
    return Ext.from_pairs(mul2(a, lift), mul2(sub2((0, 0), b), lift))
