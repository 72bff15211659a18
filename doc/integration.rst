Integration notes
=================

Niteroia-LUE is delivered as one hard macro, ``lue_top``, with its eight lanes
``lue_lane`` placed and routed inside it. The prover chip carries four of
them beside its NTT and hash arrays. The block comes in two revisions with
the same function and the same pins. Revision A is 704.496 x 440.10 um, and
revision B gives the southern tenth of A's height to the chip's NTT array and
is 704.496 x 388.26 um. This page gives what the block expects of the chip
around it. The ports and the protocol are in the interface document, and how
the block is built is in the specification.

Every figure below names the layout it was measured on. Revision A was
measured on top-a-41 with lane-a-08, and revision B on top-b-08 with
lane-b-08.

Views
-----

Each level of each revision is handed off as 17 files, listed here for the
top. The lane's are the same with ``LEVEL=lue_lane`` and come from its routed
layout. The top's come from the layout after its timing ECO, so its targets
take ``ECO=1``.

=============  =================================  ==========================================  ===============================
View           File                               Written by                                  From
=============  =================================  ==========================================  ===============================
Layout         ``lue_top.def``                    ``make final ECO=1 LEVEL=lue_top``          the ECO's final stage
Stream         ``lue_top.gds``                    ``make final ECO=1 LEVEL=lue_top``          the same layout, with the
                                                                                              lanes' GDS merged
Netlist        ``lue_top.v``                      ``make final ECO=1 LEVEL=lue_top``          the ECO's final stage
Abstract       ``lue_top.lef``                    ``make final_views LEVEL=lue_top``          the ECO's final database
Timing model   ``lue_top_<corner>.lib``           ``make final_views LEVEL=lue_top``          one session a corner, with the
                                                                                              lanes' views of that corner
Parasitics     ``lue_top_<corner>.spef``          ``make final_views LEVEL=lue_top``          the same session's extraction
Constraints    ``lue_top_<mode>_<corner>.sdc``    ``make handoff_sdc ECO=1 LEVEL=lue_top``    the final database and the
                                                                                              corner's SPEF
Pin order      ``lue_top.pins``                   ``make pin_order LEVEL=lue_top``            the final DEF
=============  =================================  ==========================================  ===============================

The corners are ``slow``, ``typical`` and ``fast``, and the modes ``func``
and ``shift``. All files land in ``build/lue_top-<revision>/final/``.
``make handoff REVISION=a`` (or ``b``) writes the pin orders and SDC files
again and copies the 17 views of each level into
``build/handoff/<revision>/<level>/``. It fails on a missing or empty view
and on an SDC file that does not stand alone. For revision B it also writes
both tops' pin orders and their comparison into ``build/handoff/b/``, which
needs revision A built in the same tree.

The memories are the kit's placeholder macros. Their cells in the GDS are
empty (we found no shape in any of the three in lane-a-08's GDS), and their
timing rests on the kit's one Liberty view of each macro for every corner.
The kit has one set of extraction rules, so the three SPEF files carry the
same wires and only the cells' Liberty differs between corners.

The timing models leave out the path exceptions that name ``-through`` or
``-to`` points, so they can be tighter than the block itself. Their worst
internal slacks match the block's own runs:

=========  ===================  ===================
Corner     top-a-41, setup      top-b-08, setup
           and hold (ps)        and hold (ps)
=========  ===================  ===================
slow       +5.2, +22.9          +11.4, +22.0
typical    +138.6, +16.6        +139.7, +15.4
fast       +195.7, +10.1        +204.2, +9.8
=========  ===================  ===================

Supply
------

The block runs from one supply, VDD at 0.7 V, and VSS. It is fed from bumps
straight above it, so the chip's bump plan over the block must be the one
below. The bump sites lie on a 20 um grid centred on the die. VDD takes the
even columns of the odd rows and VSS the odd columns of the even rows, so each
rail has a bump every 40 um in x and y, and the other rail's array is offset
by 20 um in both. Each bump sits midway between two M9 straps of its own rail.
The drop analysis takes it as a 16 um pad that feeds both straps at three
points each (``signoff/lue_top_bumps_a.toml`` and ``_b.toml``, written by
``scripts/bump_sources.py`` from the floorplan).

========  ===========  ============  ==================  ===========  ============  ==================
Revision  VDD bumps    VDD array     First VDD bump      VSS bumps    VSS array     First VSS bump
========  ===========  ============  ==================  ===========  ============  ==================
A         198          18 x 11       (12.54, 30.05)      187          17 x 11       (32.54, 10.05)
B         162          18 x 9        (12.54, 34.13)      170          17 x 10       (32.54, 14.13)
========  ===========  ============  ==================  ===========  ============  ==================

Arrays are columns by rows, and coordinates are in um from the die's
south-west corner, with the next bumps 40 um on in x and y.

The M8 and M9 straps are 1.6 um wide and the two rails alternate every 4 um,
so each rail has a strap every 8 um on both layers, M8 running east to west
and M9 north to south. The abstract's supply pins are the M9 straps, 87 of VDD
and 88 of VSS, over the core's whole height. Below them the top has M7 straps
every 10.8 um, which meet the lanes' M6 supply pins.

The current is sign-off's power figure on the bench's workload at the typical
corner, divided by 0.7 V. The top's figure includes its eight lanes, and the
memories' share is only what their Liberty views state, so all of these are
estimates.

===================================  ==============  ==============
Figure                               Revision A      Revision B
===================================  ==============  ==============
Power of one lane                    80.0 mW         81.1 mW
Current of one lane                  114 mA          116 mA
Power of the top's own cells         41.4 mW         41.2 mW
Power of the block                   681.6 mW        690.2 mW
Current of the block                 974 mA          986 mA
Mean current of a VDD bump           4.9 mA          6.1 mA
===================================  ==============  ==============

The lane figures are those of lane-a-08 and lane-b-08, and the block's those
of top-a-41 and top-b-08. The top's own cells are the block's figure less
its eight lanes.

The static drop budget is 2% of the supply on each rail, counted from the
bumps. Because the drops of the two levels add, 1.5% of it is the top's and
0.5% the lane's. The chip's own drop up to the bumps comes on top of it.

=========================================  ============  ============  ==========
Check                                      VDD           VSS           Layout
=========================================  ============  ============  ==========
Lane, sign-off's analysis (worse rail)     0.26%                       lane-a-08
Lane, sign-off's analysis (worse rail)     0.29%                       lane-b-08
Top, ``make top_drop``                     0.516%        0.466%        top-a-41
Top, ``make top_drop_spread``              0.690%        0.671%        top-a-41
Top, ``make top_drop``                     0.675%        0.822%        top-b-08
Top, ``make top_drop_spread``              0.783%        0.585%        top-b-08
Top, sign-off's analysis                   2.57%         2.42%         top-a-41
Top, sign-off's analysis                   3.04%         2.80%         top-b-08
=========================================  ============  ============  ==========

Sign-off's own analysis of the top puts each lane's whole current on one node
at the lane's centre, on M1, which is no wire of the top. Its figures are the
drop at those nodes, and the item stays open under its 'tool:' row in
``signoff/pending``. The two checks of our own stand in for it.
``make top_drop`` takes the same analysis and leaves out the lanes' centre
nodes, and ``make top_drop_spread`` runs the analysis again with each lane's
current spread over its own M6 supply pins. The worst of them added to the
lane's figure gives 0.95% in revision A and 1.11% in revision B, against
the 2%.

Routing over the block
----------------------

The abstract obstructs M1 to M9 over the whole outline in both revisions, so
the chip routes no wire across the block. Inside it the lanes route signals
on M2 to M6, the top on M2 to M7, and M5 to M9 carry supply straps, with M8
and M9 carrying nothing else. The chip reaches the block only at its pins on
the die's edges and through the bumps onto the M9 straps.

Clocks
------

=========  ========  =================================================
Clock      Period    Use
=========  ========  =================================================
clk        901 ps    core
clk_ring   10 ns     register ring, asynchronous to ``clk``
=========  ========  =================================================

The block was closed with 27 ps of setup and 8 ps of hold uncertainty on both
clocks and with on-chip derates of 0.95 and 1.05, so the chip's clock jitter
must fit in that uncertainty. The chip must not stop ``clk`` while the block
is in an operation, because the batch schedule is fixed in cycles.

Both clock pins are on the north edge, 352.09 um (``clk``) and 352.33 um
(``clk_ring``) from the west corner. The block's tree starts at the pin, with
a BUFx12 two microns inside it and repeaters every 100 um or less down the
north row's central channel to the spine. The SDC files drive each input with
a BUFx4, which gives 14.2, 9.4 and 7.3 ps of transition at the clock pins of
both tops at the slow, typical and fast corners, and the block was timed with
that. The tops' timing views give each clock pin 1.41 to 1.67 fF.

The chip's tree should deliver the clock at the block's pins so that the
block's registers line up with the chip's. The insertion delay below runs
from the clock pin to every register and memory clock pin of the block,
lanes included, as the latest arrival of the rising edge without derates.
``clk`` reaches 97,092 such pins and ``clk_ring`` 181.

Revision A (top-a-41 with lane-a-08), in ps:

=========  =========================  =========================  =========================
Corner     ``clk``, every register    ``clk``, top's registers   ``clk_ring``
           (min, mean, max)           (min, mean, max)           (min, mean, max)
=========  =========================  =========================  =========================
slow       539.6, 602.3, 632.8        539.6, 555.1, 613.6        276.5, 278.1, 279.2
typical    403.7, 452.6, 483.9        403.7, 416.4, 456.5        207.6, 208.8, 209.7
fast       320.1, 365.8, 397.1        320.1, 335.9, 365.1        167.5, 168.9, 169.8
=========  =========================  =========================  =========================

Revision B (top-b-08 with lane-b-08), in ps:

=========  =========================  =========================  =========================
Corner     ``clk``, every register    ``clk``, top's registers   ``clk_ring``
           (min, mean, max)           (min, mean, max)           (min, mean, max)
=========  =========================  =========================  =========================
slow       599.5, 610.4, 669.0        601.9, 609.9, 669.0        274.8, 276.2, 277.5
typical    447.6, 455.8, 496.8        447.6, 454.5, 496.8        206.9, 208.8, 210.5
fast       358.5, 366.9, 397.6        358.5, 365.2, 397.6        167.6, 169.6, 171.8
=========  =========================  =========================  =========================

The top's registers (16,996 on ``clk``) are those of the project's clock-tree
report, run at every corner on the four final layouts (the record "Clock slew
at every corner"). We measured the columns with every register ourselves on
the hand-off netlists and SPEF with each lane linked as its netlist, one
corner a session, and the top's registers came out equal to the report's to
0.1 ps. The latest top register at every corner in both revisions is the
ingress's ready register ``u_ingress.ready_q``, which takes its clock through
two small buffers on purpose, as ``u_ingress.in_ready`` does, for the input
path of ``in_ready``. The top's Liberty views also carry the clock-tree arcs
of both clock pins against the pin's transition, for a chip's tree builder
that reads them.

The kit allows 60 ps of transition anywhere in a clock network. The
project's report holds every pin of the four clock networks to it at all
three corners, in both modes:

==========  ============  ============  ============  ===============================
Layout      Slow (ps)     Typical (ps)  Fast (ps)     Sign-off, clock pins at
                                                      typical (ps)
==========  ============  ============  ============  ===============================
top-a-41    58.9          48.1          44.6          35.1
top-b-08    52.7          40.3          37.8          38.7
lane-a-08   58.1          48.6          45.7          33.9
lane-b-08   56.5          40.8          35.0          30.8
==========  ============  ============  ============  ===============================

The first three columns are the worst pin of the whole network. The worst
pin of top-b-08 at the fast corner is on ``clk_ring``. The lanes' clock pins
inside the top see 21.1 to 26.6 ps at the slow corner on top-a-41 and 18.3
to 33.2 ps on top-b-08.

Port budgets
------------

The SDC files are plain SDC and need no procedure or file of ours. They are
written by the timer from the final layout, one file for each mode and corner
(for example ``lue_top_func_slow.sdc`` and ``lue_top_shift_fast.sdc``). Each
input and output delay counts from the clock arrival at one register of the
top, the one whose clock arrives nearest the mean over the top's registers at
that corner, and names it with ``-reference_pin``. That register differs
between corners, so the chip must time each corner with the file of that
corner.

========  ========  ====================================  ========  ===================================  ========
Revision  Corner    ``clk``                               Arrival   ``clk_ring``                         Arrival
========  ========  ====================================  ========  ===================================  ========
A         slow      ``u_total_inverter.norm0[1][22]``     555.1     ``u_ring_node.ring_out_hop[2]``      278.0
A         typical   ``u_final_rounds.t_word[4][2][23]``   416.1     ``u_ring_node.ring_out_data[6]``     208.6
A         fast      ``u_down_bus.skid_data[135]``         335.8     ``u_ring_node.ring_out_hop[3]``      169.0
B         slow      ``u_round_sum.part_b[4][117]``        609.9     ``u_ring_node.ring_out_data[2]``     276.5
B         typical   ``u_total_inverter.out_inverse[94]``  454.5     ``u_ring_crossing.ring_queries[6]``  209.0
B         fast      ``u_round_sum.part_a[3][87]``         365.1     ``u_ring_crossing.ring_queries[3]``  169.6
========  ========  ====================================  ========  ===================================  ========

Registers are named without their cell suffix (such as ``$_DFFE_PP_``), and
arrivals are in ps from the clock pin, without derates, in our own sessions
on top-a-41 and top-b-08. In revision A at the slow corner, for example, the
budget of ``in_data`` (405 ps) counts from 555.1 ps after the edge at the
``clk`` pin, not from the edge itself. A neighbour whose launching register
is clocked at the same time as that register has the whole 405 ps for its
clock-to-output and wire.

In the functional mode the budgets are these, each with a minimum delay of
0 ps:

==============================  =========  ========  ========  ==========================================
Ports                           Direction  Clock     Max (ps)  Registers inside the block
==============================  =========  ========  ========  ==========================================
``in_valid in_cmd in_data``     in         clk       405       ingress register ``u_ingress.data_q``, the
                                                               ready registers, decode and crossbar state
                                                               (442 in all)
``in_ready``                    out        clk       405       ``u_ingress.in_ready`` alone
``chal_valid chal_data``        in         clk       450       capture register ``u_challenge.captured``
                                                               and the flags ``waiting``, ``taken_edge``
                                                               and ``error``
``out_*``                       out        clk       360       output registers ``u_egress.out_*`` (293)
``ring_in_*``                   in         clk_ring  4000      ring node ``u_ring_node``, its forwarding
                                                               registers, SCRATCH and clear request (85)
``ring_out_*``                  out        clk_ring  4000      the ring node's forwarding registers
``scan_in scan_out``, 0 to 54   in, out    clk       10        first and last flop of each chain
``scan_in scan_out``, 55        in, out    clk_ring  10        first and last flop of chain 55
``rst_n``                       in         none      901       core reset synchronizer ``u_core_reset``
``rst_ring_n``                  in         none      901       ring reset synchronizer in ``u_ring_node``
==============================  =========  ========  ========  ==========================================

Every output comes from one register of the block, except ``ring_out_valid``,
which is gated by the ring's synchronized reset. The inputs reach their
registers through logic, and ``in_valid`` and ``in_data`` pass about fifteen
levels of it to the ready registers. The two resets are asynchronous. Their
901 ps is a maximum delay from the pin to the first synchronizer stage, with
no hold check. The scan ports carry data only in shift, so the functional
files give them 10 ps at the port clock and leave the rest of the period to
the wire to the far chains.

We timed each group against its budget on the hand-off files (netlist, SPEF,
the lanes' views and the functional SDC of the corner), one corner a
session. The worst slack of each group, at the slow corner for setup and at
the fast corner for hold, is what the block leaves beyond its budget.

==============================  ============  ============  ============  ============
Ports                           Setup, A      Setup, B      Hold, A       Hold, B
==============================  ============  ============  ============  ============
``in_valid in_cmd in_data``     +16.3         +19.8         +23.1         +28.5
``in_ready``                    +163.3        +117.7        +122.4        +101.0
``chal_valid chal_data``        +12.2         +26.1         +29.3         +24.2
``out_*``                       +15.9         +38.9         +67.5         +46.6
``ring_in_*``                   +4845.8       +4830.9       +48.4         +24.7
``ring_out_*``                  +5415.5       +4906.1       +98.9         +103.5
``rst_n``                       +554.6        +549.0        no check      no check
``rst_ring_n``                  +746.1        +615.1        no check      no check
==============================  ============  ============  ============  ============

Slacks are in ps, A on top-a-41 and B on top-b-08.

In the ``shift`` files both clocks run at 10 ns and every port, the resets
included, has a budget of 4 ns each way on the clock of its domain. The
functional files hold ``scan_en`` and ``test_mode`` at 0, and the shift files
hold both at 1. The files also set a BUFx4 driver and a 10 fF load on every
port, which model the neighbours for the block alone. The chip's own
environment replaces them.

Neighbours
----------

* The ingress source (west) drives ``in_*`` from registers and takes
  ``in_ready`` as a register output. It must meet the beat deadlines inside a
  batch, or the batch is dropped and flagged.
* The commitment engine (east) takes every egress beat in the cycle it is
  sent. There is no back-pressure.
* The challenge source (east) drives a one-cycle ``chal_valid`` pulse, only
  after it has received both beats of a round.
* The register ring (south) is a daisy chain on ``clk_ring``. The block is one
  node with a latency of one cycle.

Resets
------

Both resets are active low and may be asserted and released asynchronously.
Each passes a two-stage synchronizer in its own domain and then acts
synchronously, so its clock must run while it is asserted.

============== ================== ===============================================
Reset          Minimum length     Clears
============== ================== ===============================================
``rst_n``      16 ``clk`` cycles  every core register, the lanes and the core
                                  half of each crossing
``rst_ring_n`` 4 ``clk_ring``     every ring register and the ring half of each
               cycles             crossing
============== ================== ===============================================

No order is needed between the two, and either may be applied alone. The
four-phase handshakes between the domains return to idle on either side's
reset and settle without a false transfer.

* After ``rst_n`` falls, ``in_ready`` and ``out_valid`` go low within 4
  cycles, and a challenge is ignored while the core is in reset. After it
  rises, the lanes clear their memories with ``in_ready`` low, and the first
  beat is taken 4 to 300 cycles later. The ring keeps working meanwhile,
  and its copies of STATUS, ERRORS, QUERIES and BATCHES read zero until the
  core's first refresh.
* While ``rst_ring_n`` is low and for 3 ``clk_ring`` cycles after it rises,
  ``ring_out_valid`` is low and arriving packets are dropped. The first packet
  is taken in the fourth cycle after the release. The core goes on with its
  operation.

``test_mode`` and ``scan_en`` must be held low in functional use. In scan,
``test_mode`` takes each reset past its synchronizer so that the tester drives
it, and the tester holds both resets inactive while it shifts.

Scan
----

The block has 56 scan chains of the kit's SDFH flip-flops, 97,209 flops in
all. Chain n = 6L + c (c = 0 to 5) runs through lane L, chains 48 to 54
through the top's core registers and chain 55 through its ring registers.
The counts below were traced on the final netlists of both revisions
(``scripts/scan_shift_check.py --trace-only``) and equal those of the
gate-level shift run of the same layouts.

======================  ============  ========  =============  ==========
Chains                  Registers     Clock     Flops a chain  Inverting
======================  ============  ========  =============  ==========
6L + c, c = 0, 1, 3, 4  lane L        clk       1,667          yes
6L + c, c = 2, 5        lane L        clk       1,668          no
48 to 54                top, core     clk       2,428          no
55                      top, ring     clk_ring  181            yes
======================  ============  ========  =============  ==========

The SDFH cell has only an inverted output, so every stage inverts, and a chain
with an odd number of flops returns the complement of what was shifted in.
Each ``scan_out`` is driven by a buffer after its chain's last flop.

The scan ports are ``scan_in[55:0]``, ``scan_out[55:0]``, ``scan_en`` and
``test_mode``, all on the north edge. Shift holds ``scan_en`` and
``test_mode`` at 1 and runs both clocks at 10 ns (100 MHz), chains 0 to 54
on ``clk`` and chain 55 on ``clk_ring``. A full load takes 2,428 shift cycles,
24.3 us. The lengths are the same in both revisions, but the two layouts
stitch their chains in different orders, so each revision needs its own
patterns. Capture has no mode of its own in the constraints, and only the
functional and shift modes are timed.

Pins
----

Ingress pins are on the west edge and egress and challenge pins on the east
edge, all on M4 and M6 and inside the band of height that both revisions'
spines cover (187.9 to 220.1 um below the north edge). Clocks, resets and scan
are on the north edge and the ring on the south edge, on M5 and M7, each
group in an 8 um stretch at the middle of its edge. In revision B the west,
east and north pins keep their offsets from the north-west corner, and the
ring pins keep their order and their offsets from the west edge on the new
south edge, 51.84 um higher.

The pin order of each revision, one line for each of the 893 signal pins with
its edge, place in the order, layer and offsets from the north-west corner,
is in ``doc/pins/lue_top_a.txt`` and ``doc/pins/lue_top_b.txt``, and the
comparison of the two in ``doc/pins/comparison.txt``. They are written by
``make pin_compare`` from top-a-41 and top-b-08 (118 pins on the north edge,
259 on the west, 422 on the east and 94 on the south), and no pin differs.
The test command checks that the flow still writes revision A's order as
committed.

Revisions A and B
-----------------

=================================  =========================  =========================
Item                               Revision A                 Revision B
=================================  =========================  =========================
Outline (um)                       704.496 x 440.10           704.496 x 388.26
Lane outline (um)                  169.248 x 186.84           169.248 x 167.13
Spine height (um)                  65.34                      52.92
Lane utilization at the start      58%                        64%
VDD and VSS bumps                  198 and 187                162 and 170
Block power                        681.6 mW                   690.2 mW
Lane clock tree                    as built by the tree       a repeater on every tree
                                   builder                    wire over 50 um
Setup at SS, sign-off              +14.5 ps (top),            +19.9 ps (top),
                                   +29.5 ps (lane)            +42.4 ps (lane)
Hold at FF, sign-off               +10.0 ps (top),            +9.7 ps (top),
                                   +5.2 ps (lane)             +6.6 ps (lane)
=================================  =========================  =========================

The two revisions share the RTL and the pin order. Revision B's netlists are
proved equal to revision A's, lane-b-08 against lane-a-08 and top-b-08
against top-a-41, and together the two proofs cover the whole block. B's
south edge is 51.84 um higher, so a chip that places B with the same
north-west corner as A keeps every north, west and east pin where it was.
The bump arrays differ in their rows (see Supply), and B draws slightly more
current through fewer VDD bumps. The records "Revision B rebuilt" and "Upper
straps, bump plan and clock slew" give the runs.

Open items
----------

Release 1.0 (commit f552d81, ``doc/release.rst``) is not signed off in
either revision. The points that matter for integration are these, and the
README's section "What is open" keeps the live list.

* Sign-off's drop analysis of the top is open under its 'tool:' row, and our
  own drop checks stand in for it (see Supply).
* The rule deck has run on a sample of each level's windows only.
* The top meets setup at SS by 5.2 ps in the flow's extraction (top-a-41),
  a narrow margin.
* The timing models leave out exceptions with ``-through`` or ``-to``
  points.
* The memories are the kit's placeholders, so their layout, timing and power
  are estimates.
