"""Transaction-level model of lue_top, from ingress beats and challenges to egress contents."""

from collections import deque
from dataclasses import dataclass

from .field import P, Ext, canonical

ROWS = 4096
LANES = 8
BATCH = 64
BEATS = 8
ID = 0x4C554501
MASK32 = 0xFFFFFFFF
VALID = 1 << 31

# opcodes
COUNT = 0x01
INVERT_TABLE = 0x02
INVERT_QUERIES = 0x03
SUMCHECK = 0x04

# egress kinds
TABLE_INV = 1
QUERY_INV = 2
QUERY_SUM = 3
ROUND_A = 4
ROUND_B = 5
FINAL = 6

# ERRORS bits
INDEX_RANGE = 1 << 0
UNDERRUN = 1 << 1
CHALLENGE = 1 << 2
BAD_BEAT = 1 << 3
BAD_CMD = 1 << 4


@dataclass(frozen=True)
class Inverse:
    kind: int
    batch: int
    value: int
    lane: int
    element: Ext


@dataclass(frozen=True)
class Beat:
    kind: int
    tag: int
    data: int


def command(opcode, k=0, length=0, alpha=None):
    """Command beat payload; length is N for COUNT and B for INVERT_QUERIES."""
    data = opcode | k << 8 | length << 32
    if alpha is not None:
        data |= alpha.pack() << 128
    return data


def pack_slots(words):
    assert len(words) == 8
    return sum(word << (32 * s) for s, word in enumerate(words))


def unpack_slots(data):
    return [(data >> (32 * s)) & MASK32 for s in range(8)]


def table_row(batch, value):
    return 8 * (BATCH * (batch // LANES) + value) + batch % LANES


def sumcheck_position(row, k):
    # position bit 0 is the next bit to bind (row bits 3 to k - 1, then 0, 1, 2)
    return (row >> 3) | (row & 7) << (k - 3)


_BEAT = "beat"
_CHALLENGE = "challenge"


class Block:
    def __init__(self):
        self.reset()

    def reset(self):
        self.counters = [0] * ROWS
        self.m_column = [Ext()] * ROWS
        self.t_column = [Ext()] * ROWS
        self.errors = 0
        self.queries = 0
        self.batches = 0
        self.egress = []
        self._pending = deque()
        self._operation = None
        self._need = None

    @property
    def busy(self):
        return self._operation is not None

    @property
    def waiting_for_challenge(self):
        return self._need == _CHALLENGE

    def send(self, cmd, data, late=False):
        """Take one ingress beat; late marks a batch beat taken after its deadline."""
        if data >> 256:
            raise ValueError("beat wider than 256 bits")
        self._pending.append((bool(cmd), data, late))
        self._drain()

    def challenge(self, word):
        if self._need != _CHALLENGE:
            self.errors |= CHALLENGE
            return
        self._resume(Ext.unpack(word))
        self._drain()

    def stray_challenge(self):
        # a challenge the bench sent while the block was still working on a round
        self.errors |= CHALLENGE

    def clear_errors(self, mask):
        self.errors &= ~mask

    def take(self):
        out, self.egress = self.egress, []
        return out

    # beats wait behind an operation that waits for a challenge, as in_ready does

    def _drain(self):
        while self._pending and self._need != _CHALLENGE:
            cmd, data, late = self._pending.popleft()
            if late and (cmd or self._need != _BEAT):
                raise ValueError("only a data beat of a batch can be late")
            if self._need == _BEAT and not cmd:
                self._resume((data, late))
            elif self._need == _BEAT or not cmd:
                self.errors |= BAD_BEAT
            else:
                self._start(data)

    def _start(self, data):
        opcode = data & 0xFF
        k = (data >> 8) & 0xF
        if opcode in (COUNT, INVERT_TABLE, SUMCHECK) and not 9 <= k <= 12:
            self.errors |= BAD_CMD
            return
        if opcode in (INVERT_TABLE, INVERT_QUERIES):
            alpha = Ext.unpack(data >> 128)

        if opcode == COUNT:
            operation = self._count(k, (data >> 32) & MASK32)
        elif opcode == INVERT_TABLE:
            operation = self._invert(TABLE_INV, alpha, (1 << k) // BATCH)
        elif opcode == INVERT_QUERIES:
            operation = self._invert(QUERY_INV, alpha, (data >> 32) & 0xFFFF)
        elif opcode == SUMCHECK:
            operation = self._sumcheck(k)
        else:
            self.errors |= BAD_CMD
            return

        self._operation = operation
        self._resume(None)

    def _resume(self, value):
        try:
            self._need = self._operation.send(value)
        except StopIteration:
            self._operation = None
            self._need = None

    # operations

    def _count(self, k, beats):
        for _ in range(beats):
            data, late = yield _BEAT
            if late:
                raise ValueError("a COUNT beat has no deadline")
            for slot in unpack_slots(data):
                if not slot & VALID:
                    continue
                row = slot & 0xFFF
                if row >> k:
                    self.errors |= INDEX_RANGE
                    continue
                self.counters[row] = (self.counters[row] + 1) % P
                self.queries = (self.queries + 1) & MASK32

    def _invert(self, kind, alpha, batches):
        query_sum = Ext()
        kept = 0
        for batch in range(batches):
            slots = []
            dropped = False
            for beat in range(BEATS):
                data, late = yield _BEAT
                if late and beat == 0:
                    raise ValueError("beat 0 of a batch has no deadline")
                if late and not dropped:
                    self.errors |= UNDERRUN
                    dropped = True
                slots += unpack_slots(data)
            if dropped:
                continue

            lane = batch % LANES
            for value in reversed(range(BATCH)):
                slot = slots[value]
                inverse = (alpha - canonical(slot & P)).inverse()
                self.egress.append(Inverse(kind, batch % 64, value, lane, inverse))
                if kind == TABLE_INV:
                    self.t_column[table_row(batch, value)] = inverse
                elif slot & VALID:
                    query_sum += inverse
            kept += 1
            self.batches = (self.batches + 1) & MASK32

        if kind == QUERY_INV and batches:
            self.egress.append(Beat(QUERY_SUM, kept, query_sum.pack()))

    def _sumcheck(self, k):
        self.m_column = [Ext(count) for count in self.counters]
        self.counters = [0] * ROWS

        m = [None] * (1 << k)
        t = [None] * (1 << k)
        for row in range(1 << k):
            m[sumcheck_position(row, k)] = self.m_column[row]
            t[sumcheck_position(row, k)] = self.t_column[row]

        for round_ in range(1, k + 1):
            g0 = g1 = g2 = Ext()
            for a in range(0, len(m), 2):
                m0, m1, t0, t1 = m[a], m[a + 1], t[a], t[a + 1]
                g0 += m0 * t0
                g1 += m1 * t1
                g2 += (2 * m1 - m0) * (2 * t1 - t0)
            self.egress.append(Beat(ROUND_A, round_, g0.pack() | g1.pack() << 128))
            self.egress.append(Beat(ROUND_B, round_, g2.pack()))

            r = yield _CHALLENGE
            m = [m[a] + r * (m[a + 1] - m[a]) for a in range(0, len(m), 2)]
            t = [t[a] + r * (t[a + 1] - t[a]) for a in range(0, len(t), 2)]
            if round_ <= k - 3:
                self._write_back(m, t, k, round_)

        self.egress.append(Beat(FINAL, 0, m[0].pack() | t[0].pack() << 128))

    def _write_back(self, m, t, k, round_):
        # The lanes fold in place, so a column keeps a mix of the rounds'
        # values after a sumcheck. We keep it too, because the next SUMCHECK
        # without an INVERT_TABLE works on what is left.
        local_rows = 1 << (k - 3 - round_)
        for lane in range(LANES):
            for local in range(local_rows):
                row = 8 * local + lane
                self.m_column[row] = m[lane * local_rows + local]
                self.t_column[row] = t[lane * local_rows + local]
