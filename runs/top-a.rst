Top, revision A: placement
==========================

The top was built from ``designs/lue_top.json`` with ``make top``, on the RTL
of 19:47 (after commit e6c3ca4): 56,445 cells and 14,856 registers of its own,
with the eight lanes as the hardened views of lane-a-03.

Floorplan
---------

The outline is 704.496 x 440.10 um. The lanes sit in two rows of four,
u_lane_0, 2, 4 and 6 in the north row (R0) and u_lane_1, 3, 5 and 7 in the
south row (MX), 8.016 um apart, with the 65.34 um spine between the rows. The
channels and the strips beside the outer lanes carry soft placement blockages,
so that only repeaters land there. The spine holds 10,344 um2 of cells at the
floorplan, about 22% of its area.

The first floorplan placed the pins of the central channels outside the
channels, because the macro placer took each lane 0.096 um east, onto the
0.144 um grid where both the lane's M3 and M5 pins meet the top's tracks. The
west edge margin is now 1.728 um, on that grid, and the pins follow.

Placement
---------

``make check`` passes: pin sides, the side band (the lowest side pin at
213.6 um, well above the southern tenth at 44.0 um),
lane orientations and order, channels of 8.016 um, eight chains (48 to 54 with
2,096 or 2,097 flops, 55 with the 181 ring flops) and a buffered scan enable.

The top misses at placement, in three groups:

===============================================  ==========  ==================
Endpoints                                        WNS (ps)    Cause
===============================================  ==========  ==================
``scan_out[36]`` to ``scan_out[47]``             -281.2      wire
registers of the core clock                      -161.0      logic
functional outputs (``out_*``, ``in_ready``)     +38.0
===============================================  ==========  ==================

**Scan outputs of lanes 6 and 7.** The functional constraints give every scan
port a 450 ps budget on the core clock. A chain that ends in lane 7 runs from
the lane's pin in the south-east to the north pins in the central channel,
more than 300 um away. Its buffers alone take 410 ps:

::

    295.8  295.8 v u_lane_7/scan_out[2] (lue_lane)
     19.0  705.2 v scan_out[44] (out)
                 -281.2   slack (VIOLATED)

These are test paths, which the shift mode times at 10 ns. They should not
carry the functional budget, or they need a register at the channel.

**Core registers.** These paths are in the RTL and must be fixed there:

* ``u_total_inverter.op_m1a[13]`` to
  ``u_total_inverter.u_mul1.g_level[5].next_rows[0][20]``, -161 ps. The
  operand bit fans out to 31 partial products through one buffer (54 ps), and
  the stage then adds through seven full adders in a row (``FAx1``, about
  75 ps each). The first stage of the two-stage multiplier holds too many
  levels of the carry-save tree.
* ``in_valid`` to ``u_round_sum.sum_g2[2]``, -161 ps. The ingress valid comes
  in 405 ps after the edge and passes about 20 gates of the ingress decode
  before it enables the round-sum register. The input should be registered
  before it reaches the round sums.
* ``u_final_rounds.folding`` to ``u_final_rounds.operand_b[25]``, -159 ps. The
  folding flag drives 34 and 15 loads through two buffers (150 ps) and then a
  select tree of about 15 levels into the operand register. A copy of the flag
  for each operand word, or a registered select, takes the fan-out off the
  path.

The paths from ``rst_n`` into the lanes' ``rst`` pins meet their 901 ps bound
with 57 ps to spare.

Second run
----------

Run top-a-02 took the top RTL of 20:13 (commit 8e6e30b, 57,300 cells and
15,261 registers) with the constraints of commit 5d39180, which give the scan
ports the whole core period in the functional file, and the lane views of
lane-a-04 taken after the lane's clock tree. The floorplan check passes again.

=============  ==========  ==========  ==========  =======
Stage          WNS (ps)    TNS (ns)    Hold (ps)   SLVT
=============  ==========  ==========  ==========  =======
placement      -12.6       -0.039      +24.4       12.6%
clock tree     -2.5        -0.009      +24.3       23.5%
global route   -203.9      -63.2       met
=============  ==========  ==========  ==========  =======

At placement the worst paths are still those of the inverter's first
multiplier stage (``u_total_inverter.u_mul1.g_level[5].next_rows[0][24]``,
-12.6 ps), now within the 45 ps that placement may leave. The tree reaches the
15,088 sinks of ``clk`` with 276 to 508 ps of latency. The lanes' clock pins
come first (258 ps), because each lane adds its own 230 ps inside:

::

    [INFO CTS-0901]  Latency 276.1 - 508.1 ps, skew 232.0 ps, largest slew at a register 37.5 ps, wire 22253 um

Global routing shows that the spine is short of horizontal tracks. Over the
lanes only M7 is free for the top, and it runs north to south, so every wire
along the spine shares M2, M4 and M6 there:

::

    M2             1408141        605605           43.01%             3 /  0 / 5910
    M4             1449015        800342           55.23%             3 /  0 / 9243
    M6              879262        496270           56.44%             3 /  0 / 6268
    [INFO GRT-9011] Tightest area (345.4, 185.8) (347.7, 188.1) um: 123% of what detailed routing can fill; 2.1% of the die is above 100%.

The worst path after global route runs from ``u_lane_0/up_data[56]`` through
15 repair buffers to ``g_collect[0].u_collect.data[56]``, -203.9 ps: the lane's
collect registers are placed away from its pins, and the wire detours round
the crowded middle of the spine. Either the collect registers must be held
next to their lane's pins (a region for each), or the spine needs more
height, which the floorplan derivation would then take from the side band.

Channels
--------

The soft blockages kept cells out of the channels only as long as nothing
pulled them there. In top-a-02 the check, which now holds the channels to
repeaters and taps, found 161 other cells in them, most in the south row's
central channel below the ring pins:

::

    FAIL  channels hold only repeaters and taps (161 other cells, such as _068362_)

Hard blockages in the central channels alone left 22 cells in the outer ones,
so every channel between lanes now has a hard blockage, kept clear of the
rows' end caps. Run top-a-03 (RTL of 20:37, after commit 7a1ff32, 55,554
cells and 15,599 registers) then passes the check, and placement meets with
25.0 ps:

=============  ==========  ==========  ==========  =======
Stage          WNS (ps)    TNS (ns)    Hold (ps)   SLVT
=============  ==========  ==========  ==========  =======
placement      +25.0       0           +30.0       12.4%
clock tree     -10.5       -0.116      +22.9       11.3%
=============  ==========  ==========  ==========  =======

After the tree the worst endpoints are ``u_ingress.in_ready`` and
``u_ingress.ready_q`` (-10.5 ps). The path starts at ``in_data[10]``, whose
budget of 405 ps counts from the mean clock arrival (542.8 ps), and passes
eleven gates of the ingress decode. The register's own clock arrives at
479.0 ps, 64 ps ahead of the mean, so a later leaf for the ingress registers
closes it.

Side-pin registers
------------------

In top-a-04 (RTL of 20:54) placement met with 8.8 ps, but the clock tree
stage read -56.0 ps and global route -197.0 ps. The worst path after global
route entered at ``chal_data[116]`` on the east edge and ran through a chain
of repair buffers to ``u_challenge.challenge[116]``. Placement puts the
challenge registers next to the down bus that reads them (in top-a-02 about
420 um west of their pins).

Run top-a-05 fenced the registers behind the side pins into 30 um at each end
of the spine (``u_ingress.data_q``, ``u_ingress.in_ready``,
``u_challenge.challenge`` and ``u_egress.out_*``, 678 cells). That only moved
the long wire inside the cycle: the worst path after global route then ran
from ``u_challenge.challenge[125]`` to ``u_down_bus.dn_data[381]``, -328.4 ps,
and the overflow grew from 56,054 to 78,533 edges. The fences were taken out
again. The challenge needs a second register stage between the east edge and
the down bus, which the RTL must provide.

After the tree, the worst register endpoints of both runs are
``u_round_sum.have_query[*]`` (-56 to -61 ps). Their path starts at
``in_valid`` (405 ps budget) and passes about 14 gates of the ingress decode
before the round-sum enable, the same path that top-a-01 showed into
``u_round_sum.sum_g2``.

Latest runs
-----------

Run top-a-06 (RTL of commit a0cae66, 56,897 cells) met at placement with
29.9 ps and after the tree with 9.2 ps, but missed by 367.7 ps at global
route on the challenge input, with 37,546 edges over the adjusted capacity.
The RTL then registered the challenge a second time between the east edge and
the down bus, and carried the round sums, the egress beats and the batch
totals along the spine one column at a time (commits fb7ed45, f3c7b29, aed0cc7
and bf58d6f). Run top-a-07 took that RTL (77,871 cells, 17,177 registers):

=============  ==========  ==========  ==========  =============
Stage          WNS (ps)    TNS (ns)    Hold (ps)   Overflow
=============  ==========  ==========  ==========  =============
placement      +18.6       0           +26.3
clock tree     +14.6       0           +18.5
global route   -23.0       -0.028      met         3,033 edges
=============  ==========  ==========  ==========  =============

::

    M4             1449015        720104           49.70%             2 /  0 / 1931
    [INFO GRT-9010] 3033 gcell edges exceed the adjusted capacity by 3162 tracks; all have free tracks.

The worst path after global route runs from ``u_ingress.beat_valid`` to
``u_down_bus.dn_data[214]`` (-23.0 ps), the ingress valid fanning out to the
down bus data registers across the spine.

Routed top
----------

The next runs read the routed lane's views, each corner's written in a
session of its own, instead of the views after the lane's clock tree. With
them the tree's latency runs from 315 ps at the lanes' clock pins, behind
which each lane adds its own insertion delay, to 547 ps at the top's latest
registers.

=========  ==============================================  ============  ===========
Run        Change                                          Global route  Overflow
=========  ==============================================  ============  ===========
top-a-08   routed lane views, capture registers held by    -184.0 ps     3,249 edges
           the east pins
top-a-09   message data selected at each column (RTL)      -115.5 ps     2,497 edges
top-a-10   second challenge register held by the mux       failed        GRT-0232
top-a-11   two-cycle path from the second register         +2.7 ps       1,631 edges
=========  ==============================================  ============  ===========

The region by the east pins cured the input, but the path from the second
challenge register then crossed the spine twice in one cycle. Placement put
the register at x = 563 um, between the capture registers and the down bus,
whose shared mux sits at x = 135 um beside the ingress and the inverter,
and the column registers take the mux's output up to x = 502 um:

::

    645.9  u_challenge.challenge[17]$_DFFE_PP_/CLK
   1241.4  _123909_/Y (NAND2x2_ASAP7_75t_SL)       mux, x = 135
   1632.3  u_down_bus.dn_data[17]$_DFF_P_/D        x = 502
            -165.4   slack (VIOLATED)

Selecting the message data at each column's register did not help, because
synthesis shares the four columns' equal logic, and that RTL change was taken
back. Holding the second register beside the mux in a 100 um region packed the
west end so tightly that global routing gave up (146% of what detailed
routing can fill near (265, 243) um). The register is written a cycle before
the sequencer offers the CHALLENGE message, so its path to the column
registers has two cycles, which an assertion in the top checks on every
message of the sequencer. With that exception, top-a-11 met at global route
and routed with no router violation and no antenna fault in about a minute:

::

    [INFO GRT-9010] 1631 gcell edges exceed the adjusted capacity by 1733 tracks; all have free tracks.
    [INFO ANT-0002] Found 0 net violations.
    PASS router DRC lue_top-a: no violation

At the final layout, with the flow's own extraction at the slow corner, seven
endpoints in the last rounds' operand words miss by up to 9.4 ps
(``u_final_rounds.m_word[3][2][1]``), where global route had 2.7 ps to spare.
Hold is met with 27.6 ps. The cell area is 267,677 um2 (87% of the core with
the lanes), 101,025 cells of the top's own. The final report first stopped on
the supply layers' missing resistance (PSM-0021) and the stream merge on the
lane's missing GDS, and both were mended in the flow.

Grid, reset selects, clock slew and the timing ECO
--------------------------------------------------

The top's first sign-off run (``runs/top-a-signoff.rst``) sent the layout
round again four times:

=========  ==============================================  =========  =========  ===========
Run        Change                                          Setup      Hold       Overflow
=========  ==============================================  =========  =========  ===========
top-a-13   M7 pairs every 5.4 um, M8 and M9 every 10 um    -15.6      +26.2      6,335 edges
top-a-14   grid back; M5 pairs every 2.7 um                +3.3       +21.2      7,647 edges
top-a-15   reset selects of kit cells, clock slew in the   +10.0      +25.2      5,874 edges
           constraints, timing ECO after routing
top-a-16   clock wires buffered every 80 um                -25.1      +24.5
top-a-17   as top-a-15                                     +10.0      +25.2      5,874 edges
=========  ==============================================  =========  =========  ===========

Slacks are those of the final layout at SS with the flow's extraction,
after the ECO where one ran. The denser upper grid of top-a-13 barely moved
the drop figure, which sits on one node at each lane's centre, and cost
setup and routing room, so it went. The ECO on the routed database
(``make eco``, ``flow/common/eco.tcl``) took top-a-15 from the route's own
slack to +10.0 ps with no router violation. top-a-16's clock-wire buffering
did not bring the root's slew under 60 ps and cost 35 ps on the input path
to ``u_ingress.in_ready``, so top-a-17 rebuilt top-a-15's layout from the
same inputs and gave the same figures.


New lane, clock wires and closure
---------------------------------

The lane's grid change after the top's fourth sign-off run (lane-a-08) gave
the top new lane views, so the top was placed and routed again. These runs
all start from that placement (+31.2 ps at SS); the clock-wire changes among
them are described in ``runs/clock-tree-a.rst``.

=========  ===============================================  ======  ======  ======  ======
Run        Change                                           Tree    Routed  After   Hold
                                                                            ECO
=========  ===============================================  ======  ======  ======  ======
top-a-27   the trunk's far buffers moved and sized up, the  -47.6           -88.4
           tree evened out again
top-a-28   repeaters on the clock port wires                -33.0   -56.9   -13.4   +26.4
top-a-29   top-a-28, the ingress's two ready registers      -22.8   -66.6   -6.7    +26.5
           clocked two buffers later, and the ECO reading
           the constraints on its extracted wires
top-a-30   top-a-29 with an ECO margin of 30 ps and the     -22.8   -66.6   -26.2
           ECO's repair pricing the period at 20
top-a-31   top-a-29 with the repairs after the tree and at  +9.8    -59.8   -32.4
           global route pricing the period at 20
top-a-32   top-a-31 and room for long late nets at global   +9.8    -59.8   -32.4
           route
top-a-33   top-a-29 and room for long late nets at global   -22.8   -76.7   -22.1
           route
top-a-34   top-a-29 and a second ECO round that changes a   -22.8   -66.6   -16.9
           few cells at a time and moves no others
top-a-35   top-a-29 and a well tap beside each clock port   -22.8   -73.0   -23.4   +26.4
           repeater, placed with it after the tree
top-a-36   top-a-29, with the channels' rows filled by the  -22.8   -66.6   -6.7    +26.5
           ECO after routing
top-a-37   top-a-36 with one BUFx2 ahead of the ready       -38.5   -78.9   -44.3   +26.5
           registers' clock
top-a-38   top-a-36's routes; the ECO adds a repeater on    -22.8   -66.6   +0.38   +23.6
           each branch of the clock root and swaps
           threshold voltages after its route
=========  ===============================================  ======  ======  ======  ======

Slacks are the worst setup slack at SS in ps (hold at SS after the ECO), from
``flow/common/report_timing.tcl`` after the tree and from the ECO's own
extraction after routing and after the ECO.

* The ECO had read the constraints before extracting, and the port budgets'
  reference register that the constraints pick as they are read was then
  picked without wires. In top-a-28 the ECO saw the input path to the
  ingress's ready registers at -7.6 ps and the final report at -13.5 ps.
  It now reads them on its extracted wires, and both agree. The final timing
  report (``make timing_final``) reads them on the layout's wires too.
* The west ports' 405 ps budget counts from the register whose clock
  arrives nearest the mean, and the constraints' 5% derates take that
  reference late and the ready registers' capture early, some 50 ps apart on
  a 500 ps tree. Two BUFx2 ahead of their clock pins (``CLOCK_DELAY_SINKS``)
  took them off the list of misses; what they launch has over 130 ps to
  spare. Sign-off's clock check then found them 54.8 ps after the mean,
  where it allows 5% of the period to registers at ports (top-a-36, sixth
  run). With one BUFx2 (top-a-37) the routes came out otherwise and the
  down bus missed by 44.3 ps after the ECO, so top-a-36 stands and the port
  skew is open.
* What is left are paths into the down bus's registers at the spine's
  centre: from the ingress (``beat_valid`` through the mux select) and from
  the sum path (``total_data``), each over 350 um through a dozen buffers.
* Each further change cost more than it won. The repairs' price on area
  (``set_opt_config -area_per_period 20``) took the tree step to +9.8 ps,
  but the routed layout and the ECO came out worse; room for long late nets
  changed nothing at that price and cost 10 ps at the default one; each
  second ECO round, whole (-14.2 ps in top-a-29) or narrow (top-a-34), lost
  ground as its rerouted wires came out longer than estimated; and a first
  three-round try stopped when its third round's router left 1,636
  violations, which the extraction then refused as shorts.

So the top is built as top-a-29, and as top-a-36 once sign-off's well check
had found the clock port repeaters alone in the channel's empty rows (see
``runs/top-a-signoff.rst``, fifth run): top-a-36 has the same routes and
timing, with the channels' rows filled after routing. Its sign-off run is
in the same record.

Top-a-38 keeps top-a-36's routed database and changes only the ECO. Two
repeaters on the clock root's branches (BUFx12 on the 116 um west branch,
BUFx8 on the 71 um east one) took the trunk's worst pin from 70.8 to
39.6 ps (``runs/clock-tree-a.rst``). The ECO's repair then came out at
-24.0 ps, where top-a-36's had reached -6.7, as every small change to what
it starts from moves its result by that much. The threshold swaps that now
follow the ECO's route change no footprint, so the routes and the
extraction stand. One round along the failing paths, nine capture registers
of the down bus from RVT or LVT to SLVT (whose setup time is shorter), and
a second round along the paths took setup to +0.38 ps at SS, with hold at
+23.6 ps at SS and +7.97 ps at FF in the ECO's session:

::

    cells changed or added: 963
    slack after the ECO
    worst slack max -24.04
    capture register u_down_bus.dn_data[223]$_DFF_P_: SDFHx2_ASAP7_75t_R to SDFHx2_ASAP7_75t_SL
    slack after the threshold swaps
    worst slack max 0.38
    worst slack min 7.97

The same swaps on top-a-36's ECO result would have given -5.9 ps along the
paths alone (tried in a scratch session, not kept). The last path left is
``u_down_bus.deal_valid`` to ``dn_data``, whose launch register's clock
arrives 63 ps after the capture register's, through a chain of BUFx2
repeaters already in SLVT.

Not checked
-----------

Before top-a-11, detailed routing, DRC and the IR drop of the M5 to M9 grid
were not run. The flow's own constraints also bound the path from ``rst_ring_n`` through the
test bypass of the ring's reset to ``ring_out_valid`` at 901 ps against a 4 ns
output delay, which cannot be met, and repair spends its effort there. In the
functional mode that path is cut by ``test_mode`` = 0.
