Specification
=============

Niteroia-LUE is the LogUp engine of the prover chip. It counts how often each
row of a table of up to 4,096 rows is looked up, inverts challenge minus value
for the table and for the queries, and proves the sum of multiplicity times
table inverse with a sumcheck. Arithmetic is over the Mersenne-31 field
(p = 2^31 - 1) with challenges in its degree-4 extension. The block is built on
ASAP7 at 1.11 GHz, in two levels: the top ``lue_top`` and eight copies
``u_lane_0`` to ``u_lane_7`` of one hardened lane ``lue_lane``. It ships in two
revisions, A and B, from the same RTL.

What is seen at the ports is given in the interface document. This page gives
how the block is built and the figures that follow from it.

Sizing
------

The lane's pool holds M base multipliers, set by ``LANE_MULTIPLIERS`` in the
package ``lue_pkg``. A frame is F = ceil(27 / M) cycles, since a frame needs 27
base products. The slot spacing is 8F and the slot period 64F.

===  ===  ===========  ============  ===================================
M    F    Spacing 8F   Period 64F    Multiplier stages
===  ===  ===========  ============  ===================================
2    14   112          896           3
3    9    72           576           3
4    7    56           448           3
5    6    48           384           2
6    5    40           320           2
===  ===  ===========  ============  ===================================

The design is built and verified at M = 4. The latency bound of 590 cycles is
the one at M = 4, and at another M it moves by 64 (F - 7).

Field arithmetic
----------------

The base multiplier ``lue_m31_mul`` forms a 31 x 31 product and reduces it
modulo p by adding the high and low 31 bits and folding the carry back in. It
has a parameter for its number of pipeline stages (2 or 3). Additions and
subtractions are single-cycle functions in ``lue_pkg`` that return canonical
values.

An extension product (A + B u)(C + D u), with A, B, C, D in GF(p^2), uses
Karatsuba at both levels:

* AC, BD and (A + B)(C + D) are three GF(p^2) products;
* each GF(p^2) product (x0 + x1 i)(y0 + y1 i) is x0 y0, x1 y1 and
  (x0 + x1)(y0 + y1), three base products;
* the result is (AC + (2 + i) BD) + ((A + B)(C + D) - AC - BD) u, where
  (2 + i)(z0 + z1 i) = (2 z0 - z1) + (z0 + 2 z1) i.

That is nine base products with fixed pre-adds and post-adds. The pre-adds of
an operand that is known a frame ahead are formed once. The pre-adds of a
result that feeds the next product are formed in the last post-add stage, so
a dependent product can issue in the cycle after its operand is complete.

An extension inverse is reduced to one base inverse. For x = A + B u,
N = A^2 - (2 + i) B^2 lies in GF(p^2), n = N0^2 + N1^2 lies in GF(p), and
x^-1 = (A - B u)(N0 - N1 i) n^-1. The base inverse is n^(p - 2).

Counting
--------

The ingress register holds a COUNT beat while the crossbar hands out its valid
indices, one a lane a cycle. The crossbar is a set of eight per-lane first-one
pickers over the beat's still pending slots. A beat is released in the cycle
in which its last pending slot is handed out, and the next beat is taken in
the same cycle.

Each lane has two counter banks, one ``fakeregfile_128x64`` each. The bank is
the local row's bit 0, the word is bits 8:2 and the half of the word is bit 1.
A word holds two 31-bit counters in bits 30:0 and 62:32. The loop is:

* cycle c: the index is in the lane's input register, and drives the bank's
  read address;
* cycle c + 1: the word is read out of the macro (218 ps after the edge in the
  kit's view), one half is incremented modulo p and the word is presented on
  the write pins, together with its address from a pipeline register. The
  write happens at the end of cycle c + 1;
* the written word is also kept in a forwarding register. If the index in
  cycle c + 1 names the same word, its read in cycle c + 2 would meet the
  write at the same edge, which the macro does not define, so the increment
  in cycle c + 2 takes the forwarding register instead of the read data.

A bank therefore takes an increment every cycle, including repeats of one
counter. The path from the macro's read data through the increment and the
forwarding mux to its write pins is the counter loop, which must close in one
cycle. With the macro's 218 ps clock-to-output, 50 ps setup and 27 ps of
uncertainty, it leaves about 600 ps for a 31-bit increment, the half select
and the mux.

After every core reset each lane writes zero to every word of both banks
(128 cycles) and to every word of its four sumcheck macros (256 cycles), with
``up_busy`` high, and the top holds ``in_ready`` low until every lane is idle.
The SUMCHECK command copies every counter into the multiplicity column and
writes zero back to the bank.

Batch inversion
---------------

**Slots.** A batch is 64 values. The top's slot counter runs through one period
of 64F cycles, and lane L's slot opens at 8F L + floor(L / 2). The offset
floor(L / 2) places lanes 2n and 2n + 1 in the same cycle of the frame and
lane pairs in successive cycles, so that the four pairs' inverses reach the
egress in four successive cycles with equal latency.

**Forward pass.** The lane holds the batch's 64 values in an input buffer of
flip-flops, which is filled by BEAT transfers. The forward pass runs 64 frames.
In frame i it forms d_i = alpha - v_i and the prefix product
P_i = P_(i-1) d_i, with P_(-1) = 1, and writes the word {P_(i-1), d_i} into a
prefix macro, P_(i-1) in bits 255:128 and d_i in bits 127:0. After frame 63,
P_63 is the batch total, which the lane sends to the top. Alpha is latched
from the operation's ALPHA transfer into the batch when its beat 0 arrives,
and the backward pass needs no alpha, because each word holds d_i.

**Backward pass.** When the total's inverse R = 1 / P_63 comes back, the lane
starts the backward pass at its next frame boundary. In each frame it reads
word i for i = 63 down to 0, forms the inverse 1 / d_i = R P_(i-1) and updates
R to R d_i = 1 / P_(i-1), and sends the inverse up. Query inverses of counted
slots are added into the lane's query sum.

**Prefix ping-pong.** Batches of a lane alternate between its two
``fakeram7_64x256`` macros. A macro is written by batch n + 2 while batch n's
backward pass still reads it, so the address order is reversed on each reuse:
a batch that writes value i at address i is followed in that macro by one that
writes it at address 63 - i. Batch n's backward pass reads address a in frame
63 - a of its pass, and batch n + 2 writes it 2 x 64F cycles after batch n did,
which is later than that read by 2 x 64F minus the start of the backward pass.
Without reversal the first eight words would be overwritten before they are
read.

**Frame schedule.** A frame has 27 base products: the forward chain product,
the backward chain product R d_i and the independent inverse R P_(i-1). The
two chain products must each complete within one frame, pre-adds and
post-adds included. At M = 4 with a three-stage multiplier the schedule
issues the forward chain in cycles 0 to 2 of the frame and the backward chain
in cycles 3 to 5 of a frame that is offset by three cycles, and fills the spare
issue slots with the inverse. Each chain product then has two cycles of
post-adds and is ready for the next frame.

**Top inverter.** The top inverts each batch total. The exponent p - 2 is taken
right to left: a squaring chain forms n^(2^j) while an accumulating chain
multiplies in the powers whose bit of p - 2 is set. Both chains run on two
two-stage base multipliers, so the 31 dependent steps take about 62 cycles,
and the norms and the lift back add a few more. The inverter's latency is
fixed and below 100 cycles. Totals arrive about every 8F = 56 cycles, so two
are in flight at once and are interleaved cycle by cycle in the same
multipliers.

**Underrun.** The top checks that beat j of a batch is taken by T0 + 8F j,
where T0 is the cycle in which beat 0 was taken. A beat taken then reaches the
lane's buffer just before frame 8j reads it. A miss sends ABORT to the lane,
which drops the batch without sending its total, and the top drops the rest
of the batch's beats.

Latency of a batch's first inverse
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The plan budgeted the steps below, 573 cycles at most against the limit of
590. The built design takes 570, which the bench measures for every batch.

=====================================================  =========  =====
Step                                                   Plan       Built
=====================================================  =========  =====
Ingress register and down bus to the lane's register   3          3
Lane register to the start of the forward pass         in next    1
Forward pass, 64 frames, and the TOTAL register        448        449
Lane to top, total inverse, phase hold, top to lane    104        99
Wait for the backward frame boundary                   6 at most  0
First backward product with its post-adds              7          14
Up bus to the egress output register                   5          4
Total                                                  573        570
=====================================================  =========  =====

The first backward product takes two frames' worth of cycles because its
post-add tree is four levels deep. Every step is fixed. The total's inverse
is ready 541 cycles after the ingress takes beat 0, and the top holds it
until its lane's phase, so that TOTAL_INV reaches the lane 551 cycles after
beat 0. That is the last cycle from which the lane still starts its backward
pass on the next frame boundary, so the lane never waits and every batch has
the same latency.

**Zero differences.** A value equal to alpha, possible only for an alpha in
the base field, gives a difference of zero. The forward pass enters it into
the chain as 1 and keeps a zero flag with it in the prefix word, in bit 31 of
a difference coefficient, which is otherwise always clear. The backward pass
then gives zero for that value alone, and 1 / (alpha - v) for the others, as
a batch without the value would.

Sumcheck
--------

The multiplicity and inverse columns sit in four ``fakeram_256x128`` macros
in each lane: even and odd local rows apart, each row's value at address
local row div 2. Values are extension elements, a multiplicity m being
(m, 0, 0, 0).

Rounds 1 to k - 3 bind the local row bits from bit 0 up. In a round each lane
reads its pairs (even[a], odd[a]) for a below half its current size, forms its
part of g(0), g(1) and g(2) with three extension products a pair, and sends
them up. The top adds the eight parts, sends the round's two egress beats and
waits for the challenge, which it broadcasts. Each lane then folds every pair
with two extension products and writes the result for pair a to
(a odd ? odd : even)[a div 2]. That address has already been read, so the fold
works in place. The macros are single-port, so reads and writes take turns.

After round k - 3 each lane's columns hold one pair (m, t) at even[0], which
the lane sends up as FINAL. The top holds the eight pairs and runs rounds
k - 2 to k over lane bits 0, 1 and 2 with its own multipliers, then sends the
FINAL beat.

Clocks, resets and test
-----------------------

The core clock ``clk`` runs at 901 ps, with 27 ps of setup and 8 ps of hold
uncertainty. The ring clock ``clk_ring`` runs at 10 ns and is asynchronous to
``clk``. In the ``shift`` mode both clocks run at 10 ns with ``scan_en`` high.

ASAP7 has no scan flip-flop with an asynchronous reset. Each reset pin
therefore goes through a two-stage synchronizer in its own domain, and every
register is reset synchronously. ``test_mode`` takes the pin past the
synchronizer, so that scan capture controls the reset. The top drives the
lanes' ``rst`` from a register, and each lane registers it once more. Each
test-mode select of a reset is an inverter and an AND-OR cell of the kit,
instantiated in the RTL and kept through synthesis and repair. Left to
synthesis, the select was written as an OA222 that also held the consensus
term of both inputs, so the reset pin still reached the registers
structurally with ``test_mode`` low.

The register ring's copies cross between the domains by four-phase handshakes.
The core holds a snapshot of STATUS, ERRORS, QUERIES and BATCHES stable while
its request is high, and the ring domain takes it when the synchronized request
rises. A clear of ERRORS is held stable in the ring domain while its request is
high. Either side's reset returns its half of a handshake to idle, and the
four-phase protocol then settles without a false transfer of data.

Clock gates are the kit's ICG cells behind the wrapper ``lue_clock_gate``. The
test enable is ``scan_en``, and the wrapper also enables the clock while the
domain's reset is asserted, so that every gated register sees the synchronous
reset.

Cells and threshold voltages
----------------------------

Synthesis maps flip-flops and clock gates to LVT, and the clock tree is built
of LVT buffers. The setup repair after detailed placement then changes the
thresholds of flip-flops as of other cells, so about three quarters of
the scan flip-flops in the released layouts are RVT (revision A's lane: 2,087
LVT, 7,569 RVT and 348 SLVT; its top: 2,738, 13,694 and 745), and the top's
timing ECO swaps some capture registers to SLVT (see Clock tree). Clock gates
stay LVT. The clock buffers are LVT, but for the four RVT BUFx2 delay cells of
the top, two in the clock path of each of the ingress's ready registers. Logic
may use LVT, RVT and SLVT cells, with SLVT at most 28% of the standard cells
of each level and of the whole block (eight lanes and the top), taps and fill
left out. Scan flip-flops are the kit's SDFH cells, which have only an
inverted output, so a chain inverts its data at every stage.

Memories
--------

===================================  ======================  ========  =============
Use                                  Macro                   Per lane  Size (um)
===================================  ======================  ========  =============
Counter banks                        ``fakeregfile_128x64``  2         8.36 x 33.6
Prefix products, ping-pong           ``fakeram7_64x256``     2         33.25 x 46.8
Multiplicity and inverse columns     ``fakeram_256x128``     4         16.72 x 84.0
===================================  ======================  ========  =============

Every macro is used only through its wrapper, and simulated by a behavioural
model of our own with the LEF's pins. The kit ships one Liberty view of each
macro for every corner, so timing at the macro pins, and every figure that
rests on it, is an estimate.

Floorplan
---------

The outline is a rectangle, 1.6:1 wide. The lanes stand in two rows of four,
lanes 0, 2, 4 and 6 in the north row from west to east and lanes 1, 3, 5 and 7
in the south row, so that lane pair n is one column. The south row is mirrored
about the horizontal axis, so every lane's pins face the spine between the
rows, which holds the top's logic. The ingress enters at the spine's west end
and the egress and challenge leave at its east end. The channels between
neighbouring lanes carry only routing and repeaters, under soft placement
blockages. ``clk``, the resets and scan come down the north row's central
channel, and the ring comes up the south row's.

The sizes follow from the synthesized lane. At the floorplan the lane holds
8,520 um2 of standard cells, scan flip-flops and taps included, and 9,292 um2
of memories, so a lane width w gives each revision's lane height from its
utilization (58% in A, 64% in B), with a core inset of 0.864 um at the sides
and 0.81 um at the top and bottom:

* A: (w - 1.728)(h_A - 1.62) = 17,812 / 0.58
* B: (w - 1.728)(h_B - 1.62) = 17,812 / 0.64

The outline is 4w + 3 x 8.016 + 2 x 1.728 wide and 2 h_A + s_A + 1.08 high,
where s is the spine's height, and its ratio fixes w. Revision B must give up
the southern tenth of A's height (44.01 um). The two outlines differ in height
by a multiple of 8.64 um, the smallest step on which the M4 and M6 tracks and
the rows of both revisions line up, so that the side pins keep their tracks,
and the smallest such multiple that covers the tenth is 6 x 8.64 = 51.84 um.
The B lane at 64% takes 2 x 19.71 um of it and the spine the other 12.42 um.

The west and east pins lie in a band, counted from the north edge, that both
revisions' spines cover: from the lower edge of A's north row to the lower
edge of B's spine, which is s_B - (h_A - h_B) = 33.21 um high. The east edge
has the most pins (422), which take about 13.5 um on M6 and 10.1 um on M4 at
the tracks' pitch, so the band holds them at more than twice that pitch.

==================  ==================  ==================
Figure              Revision A          Revision B
==================  ==================  ==================
Lane                169.248 x 186.84    169.248 x 167.13
Lane utilization    57.4%               64.2%
Spine               65.34               52.92
Channel             8.016               8.016
Outline             704.496 x 440.10    704.496 x 388.26
Outline ratio       1.601               1.815
Side pin band       33.21 below         33.21 below
                    187.38 from the     187.38 from the
                    north edge          north edge
==================  ==================  ==================

All sizes are in um. B's spine is 12.42 um lower than A's, so the top's logic
has 19% less room there, and its routing along the spine is tighter. The
global router normally holds a quarter of every layer's tracks back for the
detailed router. No cell pin needs access above M3, so in B only M2 and M3
keep that share, and M4 to M7 keep 10%. With the platform's share the
spine's horizontal layers had over 57,000 gcell edges over capacity, and
with 10% about 4,000, fewer than revision A's 7,000.
No west or east pin of the top lies in the southern tenth of either outline.

Inside a lane the eight memories sit along the far edge and the sides with
their pin edges toward the logic: a column memory and a prefix memory down
each side (mirrored on the west side), the other two column memories back to
back in the middle of the far edge, and the two counter banks below them.
Revision B's shorter lane takes the same placement.

Up path along the spine
-----------------------

Each lane's up bus ends in registers of its own beside the lane's pins. From
there two chains run east along the spine, with one register stage a column,
so that only one set of wires crosses each column boundary:

* the inverse chain carries the egress beats. Column n's pair beat enters it
  after a delay that makes every lane's inverse take 4 cycles from its up bus
  to the output register, and the four pairs still leave in successive
  cycles;
* the sum chain carries round parts, query sums, batch totals and FINAL pairs.
  Each column adds its two lanes' parts to the sum from the west and passes
  it on, so the sums are complete at the east end. Totals of different lanes
  never meet on it, because their slots are 56 cycles apart, and reach the
  inverter 0 to 3 cycles later than a direct bus would, inside the 9 cycles
  of slack before the TOTAL_INV phase.

About 550 wires cross each column boundary for the up path, against more
than 2,000 at the middle of the spine when every lane's bus ran to central
registers.

The challenge passes two registers, one at the east edge and one on the way
west, so its broadcast to the lanes comes a cycle after the capture. The
capture registers are held by the east pins. The second register is written
in the cycle that ``taken`` rises, and the sumcheck sequencer offers the
CHALLENGE message from the next cycle on, so the down bus never takes the
register's value in the cycle after it changes. Its path through the down bus's
shared mux, which sits at the west end beside the ingress, to the column
registers is therefore a two-cycle path. An assertion in the top checks the
condition on every message that the sequencer sends.

At sign-off's slow corner the top's twenty worst setup endpoints are not the
down bus's. They are single-cycle logic of 21 to 32 cells (the sum chain's
column adds in revision A and the final rounds' accumulation in B) and a few
input paths. On the worst path the launching register's clock trails the
capturing one's by 49 ps in A and 60 ps in B. The delay of these paths sits
in the cells. On A's worst path (784.7 ps from the launching clock pin) the
cell arcs take 769.4 ps and the wire arcs 15.3 ps, and over the twenty paths
the wire arcs are 1.8% of the delay in A and 4.2% in B. A faster corner of
the cells would therefore shorten almost the whole path. SLVT cells
throughout would change little, because every register path among them is
already SLVT in all but at most five of its cells. A faster wire corner would
shorten the wire arcs and the part of each cell delay spent on wire, which
is 35% of the load on A's worst path and 52% on B's. The down bus's paths to
the column registers run 320 to 480 um through 9 to 15 buffers, with 12 to
26% of their delay in wire arcs and about 80% of their load in wire, so the
wire corner matters most there. They have 44 ps (A) and 49 ps (B) to spare.

Routing and power
-----------------

Lanes route on M2 to M6, with their pins on M3 and M5 on the edge toward the
spine and their supply pins on M6. The top routes on M2 to M7. M7 is the only
signal layer over the lanes and runs vertically, so horizontal top wiring stays
in the spine and the channels. M8 and M9 carry power, fed at a regular array of
bump sites on M9. The sites lie on a 20 um grid centred on the die. VDD takes
the even columns of the odd rows and VSS the odd columns of the even rows, so
each rail has a bump every 40 um in x and y and the other rail's array is
offset by 20 um in both. Revision A has 198 VDD and 187 VSS bumps, and
revision B 162 and 170. A bump sits midway between two M9 straps of its rail,
and for the drop analysis it is taken as a 16 um pad that feeds both straps at
three points each.

The static drop budget of 2% of the supply on each rail is shared: 0.5% inside
a lane and 1.5% in the top, because the drops of the two levels add. For the
drop, each ``fakeram_256x128`` is taken at 3.5 mW, each ``fakeram7_64x256`` at
3 mW and each ``fakeregfile_128x64`` at 2 mW, 24 mW a lane. The memories'
Liberty views give 55 mW a lane in the bench's workload, so the analysis,
which takes Liberty's figure, covers the specification's.

Both levels have rails on M1 and M2, M5 straps every 2.7 um and M6 straps
every 5.4 um. The M2 rails are only 18 nm wide, and with M5 straps every
5.4 um a clock buffer at the end of a row beside a memory, fed from one side,
dropped 0.51% in the lane and 1.59% at the edge of the top's spine. The top
adds M7 straps every 10.8 um, which meet the lanes' M6 supply pins. Its M8
and M9 straps are 1.6 um wide, with the two rails alternating every 4 um. With
a pair every 20 um a bump's pad met a single strap of its rail, and the drop at
the outer lanes' supply pins reached 2.8% (top-a-38). The denser straps take
40% of each layer and cost no signal track, since the top routes no signal
above M7.

Clock tree
----------

The core clock enters on the north edge above the north row's central channel
and runs down it to the centre of the spine, from where the top's tree is built.
The lanes' own trees start at their clock pins. The top's tree is balanced
against the registers inside the lanes, not against the lanes' clock pins, by
taking each lane's insertion delay from its timing views at each corner. The
lane's port budgets then hold at both levels, half a period each way
(450 ps of input and output delay on ``dn_*``, ``rst`` and ``up_*``), and flat
timing across the levels shows what is left. The ring clock enters on the
north edge beside ``clk`` and feeds only the ring node in the south row's
central channel.

Each clock's wire down the channel has a BUFx12 two microns inside the
port and repeaters every 100 um or less, fixed on the channel's rows, so
that no stage drives more than 100 um; the port's driving cell alone had
left 118 and 189 ps of slew at the roots. The two registers of the
ingress's ready flag (``u_ingress.ready_q`` and ``u_ingress.in_ready``) take
their clock through two small buffers after their leaf, since the input bus
reaches them through about fifteen levels of logic within the west ports'
405 ps, whose budget counts from the register nearest the mean clock
arrival; the on-chip derates take that reference late and the capture early.
That puts them about 55 ps after the mean, beyond the 5% of the period that
sign-off allows registers at ports, so sign-off lists them as registers
clocked apart for pin timing, and every port budget is still met against
the mean arrival. The kit allows 60 ps of slew anywhere in a clock network.
The tree builder drives each branch of the root over one wire, 116 um long
on the west side, so the timing ECO puts a repeater halfway along each
branch (a BUFx12 on the long one and a BUFx8 on the short one, which add
about the same delay). After the ECO's timing repair, a clock buffer whose
loads see more than 59 ps takes the next size up, since the tree builder can
leave a BUFx4 driving nine BUFx8 leaves. After the ECO's route, cells on the
paths that still miss are swapped to SLVT, and so are their capture
registers, since a swap keeps the footprint and the routes.

Revision B's lane packs the same tree into a shorter outline, where the
builder's upper levels reached 90 um from one buffer. Its tree builder puts
a repeater on every tree wire longer than 50 um, which keeps the slew under
60 ps and adds about 30 ps of insertion delay. Revision A's lane needs none.
