Interface
=========

Niteroia-LUE is driven over one 256-bit ingress stream. A command beat starts
an operation, and the data beats that the command announces follow it. Results
leave on a 256-bit egress stream that never waits. Sumcheck challenges come in
on a 128-bit port, and a register ring on its own clock carries status and
error flags. This page gives what is seen at the ports of ``lue_top`` and of
the hardened ``lue_lane``, fully enough to build a testbench from it.

All figures assume ``LANE_MULTIPLIERS`` = 4, which gives a frame of F = 7
cycles, a slot spacing of 8F = 56 cycles and a slot period of 64F = 448
cycles.

Field elements
--------------

A base element is a value of GF(p), p = 2^31 - 1, held in canonical form
(0 to p - 1) in a 32-bit word with bit 31 clear.

An extension element is ((a0 + a1 i) + (b0 + b1 i) u) with i^2 = -1 and
u^2 = 2 + i. It is carried in 128 bits as four canonical words:

========  ==========
Bits      Coefficient
========  ==========
31:0      a0
63:32     a1
95:64     b0
127:96    b1
========  ==========

The inverse of zero is taken as zero, everywhere in the block.

Ports of lue_top
----------------

Clocks, resets and test (north edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =====  =====  ==================================================
Port            Dir    Width  Meaning
==============  =====  =====  ==================================================
clk             in     1      core clock, 1.11 GHz (901 ps)
clk_ring        in     1      register ring clock, 100 MHz, asynchronous to clk
rst_n           in     1      core reset, active low
rst_ring_n      in     1      ring reset, active low
scan_en         in     1      scan shift enable, 0 in functional use
test_mode       in     1      reset synchronizer bypass, 0 in functional use
scan_in         in     56     scan chain inputs
scan_out        out    56     scan chain outputs
==============  =====  =====  ==================================================

Scan chain n with n = 6L + c (c = 0 to 5) runs through lane L. Chains 48 to 54
run through the top's core registers and chain 55 through its ring registers.

Ingress (west edge)
^^^^^^^^^^^^^^^^^^^

==============  =====  =====  ==================================================
Port            Dir    Width  Meaning
==============  =====  =====  ==================================================
in_valid        in     1      a beat is offered
in_ready        out    1      the block takes the beat offered in this cycle
in_cmd          in     1      the beat is a command beat
in_data         in     256    beat payload
==============  =====  =====  ==================================================

A beat is transferred in each cycle in which ``in_valid`` and ``in_ready`` are
both high at the rising edge of ``clk``. ``in_ready`` depends only on the
block's state, never on ``in_valid``, ``in_cmd`` or ``in_data`` in the same
cycle.

Egress and challenge (east edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =====  =====  ==================================================
Port            Dir    Width  Meaning
==============  =====  =====  ==================================================
out_valid       out    1      a beat is sent in this cycle
out_kind        out    4      what the beat carries
out_tag         out    32     beat index information, by kind
out_data        out    256    beat payload
chal_valid      in     1      a sumcheck challenge is offered in this cycle
chal_data       in     128    the challenge, an extension element
==============  =====  =====  ==================================================

The egress has no ready signal. The receiver must take every beat in the cycle
in which ``out_valid`` is high. ``out_kind``, ``out_tag`` and ``out_data`` are
zero when ``out_valid`` is low. A challenge is a single-cycle pulse with no
ready.

Register ring (south edge, on clk_ring)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

==============  =====  =====  ==================================================
Port            Dir    Width  Meaning
==============  =====  =====  ==================================================
ring_in_valid   in     1      a packet is offered
ring_in_write   in     1      1 for a write, 0 for a read
ring_in_done    in     1      the packet has already been served
ring_in_hop     in     4      nodes still to pass before the target
ring_in_addr    in     8      register address
ring_in_data    in     32     write data, or read data once served
ring_out_valid  out    1      a packet is forwarded
ring_out_write  out    1      as ring_in_write
ring_out_done   out    1      as ring_in_done, or 1 if this node served it
ring_out_hop    out    4      as described below
ring_out_addr   out    8      as ring_in_addr
ring_out_data   out    32     as described below
==============  =====  =====  ==================================================

Ingress commands
----------------

A command beat has ``in_cmd`` high. Its opcode is ``in_data[7:0]``:

======  ==============  ====================================================
Code    Command         Fields
======  ==============  ====================================================
0x01    COUNT           ``[11:8]`` k, ``[63:32]`` number of data beats N
0x02    INVERT_TABLE    ``[11:8]`` k, ``[255:128]`` alpha
0x03    INVERT_QUERIES  ``[47:32]`` number of batches B, ``[255:128]`` alpha
0x04    SUMCHECK        ``[11:8]`` k
======  ==============  ====================================================

k is log2 of the table's rows and must lie in 9 to 12. Fields not listed are
ignored. N and B may be zero, in which case the command sends nothing and
completes at once.

Commands run one at a time, in order of arrival. While an operation is under
way, ``in_ready`` is high only when the operation can take one of its own data
beats. The next command is accepted once the previous operation has completed,
which includes its last egress beat.

``in_ready`` is low in the cycle after every command beat taken while no
operation expects data, and a COUNT's first data beat can be taken from the
second cycle after its command. After the data beat, egress beat or command
that completes an operation, ``in_ready`` is high again by the third cycle, or
by the sixth after the eighth beat of a dropped batch that ends an
INVERT_TABLE.

COUNT
^^^^^

Each of the N data beats holds eight slots, slot s in ``in_data[32s+31:32s]``.
Bit 31 of a slot marks it valid and bits 11:0 hold a row index r. Bits 30:12
are ignored. Every valid
slot whose index is below 2^k increments the multiplicity of row r by one,
modulo p. A valid slot with r >= 2^k sets the error flag INDEX_RANGE and is
dropped. Invalid slots are ignored.

Row r belongs to lane r[2:0] at local row r[11:3]. A beat whose valid indices
name each lane at most once is taken in one cycle. A beat in which the most
used lane is named n times by indices below 2^k is taken in n cycles, and at
least one, during which ``in_ready`` is low. Evenly spread indices, one per
lane in each beat, are therefore counted at eight per cycle. The order in
which increments of one counter are applied is free, since they add up to the
same count.

Multiplicities accumulate over COUNT commands until a SUMCHECK copies them out
and clears them, or until a core reset.

INVERT_TABLE and INVERT_QUERIES
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The data beats carry values v, eight a beat, in the slot layout above, with
bits 30:0 holding a canonical base element. For INVERT_QUERIES, bit 31 marks a
slot as counted in the query sum. For INVERT_TABLE, bit 31 is ignored. The
block returns 1 / (alpha - v) for every value. Value j of a batch is slot
j mod 8 of the batch's beat j div 8. Values, alpha and challenges must be
canonical, and the outputs for an input that is not are not defined.

Values are taken in batches of 64, eight beats each. INVERT_TABLE has 2^k / 64
batches (8 to 64) and INVERT_QUERIES has B. Batches are numbered from 0 in
each command, and batch b goes to lane b mod 8. INVERT_QUERIES has no k, so
its bits 11:8 are ignored. For
the table, batch b holds the lane's local rows 64 (b div 8) to
64 (b div 8) + 63 in order, so value j of the batch is row
8 (64 (b div 8) + j) + (b mod 8). The table's inverses are kept in the lanes
for the sumcheck.

**Slots.** Lane L takes the first beat of a batch only in its slot, the cycle
in which the block's slot counter equals 56L + floor(L / 2). The counter runs
from 0 to 447 and starts when the core reset has been released. ``in_ready``
is high in that cycle if the next batch belongs to lane L, and low in every
other cycle between batches. A slot in the first two cycles after an
INVERT_TABLE or INVERT_QUERIES command is skipped. A source that is not ready
in the slot, or whose slot is skipped, waits for the same slot in the next
period. Pauses between batches are free.

**Beats inside a batch.** Once the first beat of a batch is taken in cycle T0,
``in_ready`` stays high until the batch's eighth beat. Beat j (0 to 7) must be
taken no later than cycle T0 + 56j. A source may pause inside a batch as long
as it meets that deadline, and the latency of the batch does not change.

**Underrun.** If beat j has not been taken by cycle T0 + 56j, the block sets
the error flag UNDERRUN, sends no inverse of that batch and leaves it out of
the query sum. It goes on taking beats until the batch's eighth beat and drops
them. The next batch of the operation follows as usual.

**Latency.** A batch's first inverse leaves on the egress a fixed number of
cycles after the batch's first beat is taken, the same for every batch of
every lane and at most 590. The count runs from the ``clk`` edge that takes
beat 0 to the edge at which the receiver takes the first inverse. The
specification gives the design's figure. The inverses of a batch leave in the
order of values 63 down to 0, one every F cycles.

**Query sum.** When the last inverse of INVERT_QUERIES has left, the block sends
one QUERY_SUM beat with the sum of the inverses of all counted slots of all
batches of that command that were not dropped. Its tag is the number of
batches that were not dropped. It is sent even when every batch was dropped,
with a sum of zero, and not sent for B = 0. A dropped table batch leaves its
rows of the inverse column as they were.

SUMCHECK
^^^^^^^^

The sumcheck proves the sum over the table's rows r < 2^k of m(r) t(r), where
m is the multiplicity and t the inverse from the last INVERT_TABLE. It treats
both columns as multilinear polynomials in the row bits. The rounds bind
row bits 3, 4, and so on up to bit k - 1, and then bits 0, 1 and 2.

First the multiplicities are copied out of the counters, and every counter of
the block is cleared, whatever k is.
Then, in each round j = 1 to k, with the columns halved by the rounds so far
and bound in the pairs (m0, t0) with the current bit 0 and (m1, t1) with it 1:

* the block sends g(0) = sum m0 t0, g(1) = sum m1 t1 and
  g(2) = sum (2 m1 - m0)(2 t1 - t0) as two beats, ROUND_A and ROUND_B;
* it then waits for a challenge r_j on ``chal_valid`` and ``chal_data``;
* both columns are folded to m0 + r_j (m1 - m0) and t0 + r_j (t1 - t0).

After the last fold one FINAL beat carries m and t at the challenge point. A
SUMCHECK needs a preceding INVERT_TABLE with the same k. Without one it works
on whatever the inverse column holds, which after a core reset is zero.

The block waits for a challenge from the cycle after its ROUND_B beat has
left until the challenge comes. A challenge that arrives while the block is
not waiting for one, including in the cycle of the ROUND_B beat, sets the
error flag CHALLENGE and is ignored. A challenge that arrives while the block
waits for one is always taken, in the cycle in which it arrives.

Data beats and commands at the wrong time
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

* A data beat taken while no operation expects data sets BAD_BEAT and is
  dropped. The block takes beats in that state as it would a command.
* A command beat taken while an operation expects data sets BAD_BEAT and is
  dropped. The operation goes on as if no beat had been offered in that
  cycle, and still expects its data beats.
* A command with an unknown opcode, or with k outside 9 to 12, sets BAD_CMD
  and is dropped.

Egress beats
------------

===========  ====  ======================================  ============================
Kind         Code  out_data                                out_tag
===========  ====  ======================================  ============================
TABLE_INV    1     two inverses, see below                 two halves, see below
QUERY_INV    2     two inverses, see below                 two halves, see below
QUERY_SUM    3     ``[127:0]`` the query sum, rest zero    number of batches taken
ROUND_A      4     ``[127:0]`` g(0), ``[255:128]`` g(1)    round j
ROUND_B      5     ``[127:0]`` g(2), rest zero             round j
FINAL        6     ``[127:0]`` m(r), ``[255:128]`` t(r)    zero
===========  ====  ======================================  ============================

An inverse beat carries one inverse from each of lanes 2n and 2n + 1 (n = 0
to 3). ``out_data[127:0]`` and ``out_tag[12:0]`` belong to lane 2n, and
``out_data[255:128]`` and ``out_tag[25:13]`` to lane 2n + 1. Each 13-bit half
of the tag is ``{valid, batch[5:0], value[5:0]}``, where batch is b mod 64 and
value is the value's place in its batch. Tag bits 31:26 are zero. Every
inverse beat has at least one valid half. A half that is not valid is zero in
its tag and its data. Lanes 2n and 2n + 1 produce their inverses in the same
cycle of the frame, and the four pairs leave in successive cycles, pair 0
first. The two halves of one beat generally belong to different batches.

Register ring
-------------

The ring is a daisy chain of nodes on ``clk_ring``. A node registers every
packet and forwards it in the next cycle. For a packet that arrives with
``ring_in_valid`` high:

* If ``ring_in_done`` is high, or ``ring_in_hop`` is not zero, it is forwarded
  unchanged except that a hop count that is not zero is decremented by one.
* Otherwise this node is the target. A read places the register's value in
  ``ring_out_data``. A write updates the register and forwards the write data.
  Either way ``ring_out_done`` is set. A packet to an address that is not in
  the map is forwarded with ``ring_out_done`` set and data zero for a read.

Register map
^^^^^^^^^^^^

=======  ===========  ======  ========================================================
Address  Name         Access  Contents
=======  ===========  ======  ========================================================
0x00     ID           RO      0x4C55_4501
0x01     STATUS       RO      ``[0]`` busy, ``[3:1]`` operation (command code,
                              0 while idle), ``[4]`` clearing after reset, with
                              busy also set, ``[5]`` waiting for a challenge
0x02     ERRORS       RW1C    one sticky flag a bit, see below
0x03     QUERIES      RO      valid in-range indices counted since the core reset
0x04     BATCHES      RO      table and query batches inverted since the core
                              reset, dropped ones not
0x05     SCRATCH      RW      read as written, reset to zero
=======  ===========  ======  ========================================================

Error flags (ERRORS):

===  ===========  ==========================================================
Bit  Flag         Set when
===  ===========  ==========================================================
0    INDEX_RANGE  a COUNT index is at or beyond 2^k
1    UNDERRUN     a beat inside a batch missed its deadline
2    CHALLENGE    a challenge arrived while none was expected
3    BAD_BEAT     a data beat or command beat arrived at the wrong time
4    BAD_CMD      an unknown opcode or a k outside 9 to 12
===  ===========  ==========================================================

QUERIES and BATCHES wrap at 2^32. Writing 1 to a bit of ERRORS clears it. A
flag that the core sets in the ``clk`` cycle in which a clear reaches it, or
later, stays set.

STATUS, ERRORS, QUERIES and BATCHES are copies that the core refreshes at
least once every 16 ``clk_ring`` cycles, so a read returns a value at most
that old. A write-1-to-clear reaches the core within 8 ``clk_ring`` cycles.
A read of ERRORS taken 24 ``clk_ring`` cycles or more after a clear shows the
cleared flag only if the core has set it again.

Resets
------

Both resets are active low and asynchronous at the pin. Each is synchronized
in its own domain and acts synchronously inside the block.

========== ============================== ==================================
Reset      Minimum length                 Effect
========== ============================== ==================================
rst_n      16 clk cycles                  every core register, the lanes and
                                          the core half of each crossing
rst_ring_n 4 clk_ring cycles              every ring register and the ring
                                          half of each crossing
========== ============================== ==================================

A core reset stops any operation at once. ``in_ready`` and ``out_valid`` go
low within 4 cycles of ``rst_n`` going low, and a challenge is ignored while
the core is in reset. After ``rst_n`` rises the block clears the counters and
the sumcheck columns of every lane, with ``in_ready`` low. The first beat is
taken no earlier than 4 cycles and no later than 300 cycles after ``rst_n``
rises, and the slot counter starts at 0 in the cycle in which ``in_ready``
first rises. The ring keeps working through a core reset. The copies of
STATUS, ERRORS, QUERIES and BATCHES read zero from at most 4 ``clk_ring``
cycles after ``rst_n`` falls until the core's first refresh after it. A clear
of ERRORS under way at a core reset may still be applied as the core leaves
reset.

A ring reset alone empties the ring node. ``ring_out_valid`` goes low at the
second ``clk_ring`` edge after ``rst_ring_n`` falls, and a packet taken before
that edge is still forwarded. It stays low until 3 ``clk_ring`` cycles after
``rst_ring_n`` rises, and packets that arrive in that time are dropped.
SCRATCH and the ring's copies go to zero, and the core goes on with its
operation. A clear of ERRORS that was under way may be lost. The first packet
after the ring reset is taken in the fourth ``clk_ring`` cycle after
``rst_ring_n`` rises.

No port takes a transfer while the logic behind it is in reset.

Ports of lue_lane
-----------------

Every lane port faces the spine. A lane takes its number from ``dn_lane_id``,
which the top ties to a constant. All ``dn_*`` inputs come straight from
registers in the top and go straight into registers in the lane, and all
``up_*`` outputs come straight from registers in the lane.

==============  =====  =====  ==================================================
Port            Dir    Width  Meaning
==============  =====  =====  ==================================================
clk             in     1      core clock
rst             in     1      synchronous reset, active high
scan_en         in     1      scan shift enable
test_mode       in     1      takes ``rst`` past the lane's reset register
scan_in         in     6      scan chain inputs
scan_out        out    6      scan chain outputs
dn_lane_id      in     3      the lane's number, L
dn_valid        in     1      a transfer is on the down bus
dn_op           in     3      transfer type
dn_sel          in     8      lane select, one bit a lane
dn_info         in     16     small fields, by type
dn_data         in     256    payload, by type
up_valid        out    1      a transfer is on the up bus
up_op           out    3      transfer type
up_info         out    16     small fields, by type
up_data         out    256    payload, by type
up_busy         out    1      the lane is clearing or in a sumcheck pass
==============  =====  =====  ==================================================

The down bus is the same wiring for all eight lanes. A transfer is for lane L
when ``dn_valid`` and ``dn_sel[L]`` are high. Transfer types, down:

====  ==========  ======================================================
Op    Name        Fields
====  ==========  ======================================================
1     COUNT       slot L of ``dn_data``: ``[8:0]`` local row; ``dn_sel[L]``
                  marks the slot valid
2     ALPHA       ``dn_data[127:0]`` alpha, ``dn_info[0]`` 1 for queries;
                  for every lane. The lane's query sum is cleared.
3     BEAT        ``dn_data`` eight values as on the ingress,
                  ``dn_info[2:0]`` beat j, ``dn_info[8:3]`` batch mod 64,
                  ``dn_info[11:9]`` row block b div 8. Beat 0 starts a batch.
4     ABORT       the lane's batch that is being received is dropped
5     TOTAL_INV   ``dn_data[127:0]`` inverse of the lane's last batch total
6     SUMCHECK    ``dn_info[3:0]`` k: copy and clear counters, then round 1
7     CHALLENGE   ``dn_data[127:0]`` r: fold, then the next round
====  ==========  ======================================================

Up (one bus for each lane, into the top):

====  ==========  ======================================================
Op    Name        Fields
====  ==========  ======================================================
1     TOTAL       ``up_data[127:0]`` product of the batch's 64 differences,
                  ``up_info[5:0]`` batch mod 64
2     INVERSE     ``up_data[127:0]`` inverse, ``up_info[5:0]`` value,
                  ``up_info[11:6]`` batch mod 64, ``up_info[12]`` 1 for
                  queries, ``up_info[13]`` slot counted in the query sum
3     ROUND_A     ``up_data`` {g(1), g(0)} of the lane's part
4     ROUND_B     ``up_data[127:0]`` g(2) of the lane's part, the next cycle
5     FINAL       ``up_data`` {t, m}, the lane's last folded pair
6     QUERY_SUM   ``up_data[127:0]`` the lane's running query sum, sent
                  5 cycles after the last inverse of each query batch
====  ==========  ======================================================

``up_busy`` is high from reset until the lane has cleared its memories. After a
SUMCHECK or CHALLENGE transfer it is high from the third ``clk`` edge on, and
low again in the cycle in which ROUND_B is on the up bus, or in the cycle after
FINAL. A lane whose rounds are over (after round k - 3) answers a CHALLENGE
with nothing and stays idle, and the top completes the last three rounds.

A batch's TOTAL leaves on the up bus 64F + 3 cycles after its beat 0 transfer
(451 at M = 4), counted between the ``clk`` edges at which the two are sampled
at the lane's ports. The lane starts the backward pass on the first frame
boundary after TOTAL_INV. With D the cycles from TOTAL to TOTAL_INV, the first
INVERSE follows TOTAL_INV by 15 + ((-D) mod 7) cycles at M = 4. The top sends
every TOTAL_INV with D = 98, so the first INVERSE leaves 113 cycles after
TOTAL. The lane is used with that delay alone. At M = 3 and M = 5 the frame
schedule gives 14 + ((-D) mod 9) and 11 + ((-1 - D) mod 6) cycles.
