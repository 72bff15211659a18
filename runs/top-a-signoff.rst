Top, revision A: sign-off runs
==============================

First run
---------

The first whole sign-off run of the top took the routed layout of top-a-12
(commit a2286ef, lane views of lane-a-06) on the constraints of commit
64a79f6. It was stopped after 68 minutes, while the rule deck worked through
the top's windows, so drc, mutants, levels, goals and record have no verdict.
Every other check ran:

::

    PASS  slack        36 of 36 items passed, 1124 s
    PASS  corners      11 of 11 items passed, 1137 s
    PASS  lvs          7 of 7 items passed, 1496 s
    PASS  routing      6 of 6 items passed, 3307 s
    FAIL  crossings    5 of 8 items passed, 245 s
    FAIL  ir           0 of 2 items passed, 2138 s
    FAIL  exceptions   2 of 3 items passed, 2931 s

Timing closed at both corners in both modes on sign-off's own extraction, and
so did slew, capacitance and fanout (electrical), the clocks, LVS, the router's
check, equivalence, the bench at gate level (gatesim) and coverage. Three
checks failed:

=============  ===============================================  ==========================================
Check          Report                                           Cause and fix
=============  ===============================================  ==========================================
crossings      ``rst_n reaches u_lane_0.rst, which is no        Synthesis merged the reset's test-mode
               flip-flop ... and 2554 more``                    select into the registers' logic, so the
                                                                pin stays in their cones with test_mode
                                                                low (an OA222 reads both rst_n and the
                                                                synchronizer). The selects are now a
                                                                module that synthesis keeps.
crossings      ``u_ring_node.ring_out_data[28] (clk_ring) to    Chain 55 shifts on the ring clock but the
               scan_out[55] (clk)``                             functional constraints timed its ports on
                                                                the core clock. They now use the ring
                                                                clock.
crossings,     ``rst_ring_n: matches no crossing``, and         In shift only rst_n reaches the other
exceptions     ``set_false_path at shift.sdc:56`` matching      clock. The name and the false path go.
               no path
ir             ``drop/VDD: 3.9471 % (at most 1.5), 27.6 mV at   See below.
               u_lane_5``, ``drop/VSS: 4.6014 %``
=============  ===============================================  ==========================================

The two-cycle path from the challenge's second register to the down bus is
noted as resting on the project's own proof, which is the assertion in the top
(see ``tests/assert_fail``).

The lane of this run, lane-a-06, had failed its own run on the drop (0.512%
on VDD and 0.527% on VSS against 0.5%, at two clock buffers at the end of a
row beside a counter bank), so the levels check could not have passed either.
Its grid now has M5 straps every 2.7 um (lane-a-07).

Drop at the top
---------------

The worst node of each rail is not a wire of the top. The analysis gives each
lane one node, named after the instance alone, at the lane's centre on M1,
and puts the lane's whole current there. The eight such nodes are the eight
lowest of the run, and the next node is far above them:

::

    u_lane_5 VDD M1 440.8740 93.8730 0.672370
    u_lane_4 VDD M1 440.8740 346.2270 0.672925
    ...
    u_lane_6 VDD M1 618.1380 346.2270 0.676564
    clkbuf_leaf_158_clk VDD M1 263.4120 250.8300 0.688844

The nodes where the top's M7 straps meet the lanes' M6 pins are at most
0.46% down. The lanes' own drop is judged by the lane's run, so the centre
nodes are left to a row of ``signoff/pending`` whose reason starts with
'tool:', and ``scripts/top_drop_check.py`` judges every other node of the same
analysis against the top's 1.5%:

::

    FAIL VDD: 1.594% (11.16 mV) at clkbuf_leaf_158_clk M1 (263.4120, 250.8300), at most 1.5%, over 312859 nodes
    FAIL VSS: 1.552% (10.86 mV) at clkbuf_5_3_0_clk M1 (440.6400, 187.9200), at most 1.5%, over 312859 nodes

These are clock buffers on the spine's edges, whose rows reach the M5 straps
over 18 nm M2 rails, as in the lane. Run top-a-13 first tried denser straps
above (M7 every 5.4 um, M8 and M9 every 10 um): the flow's own estimate,
which lumps the lanes in the same way, fell only from 4.3% to 3.5%, setup at
the final layout fell from +7.0 to -15.6 ps and the overflow rose from 3,772
to 6,335 edges, so that grid was taken back. The top now has M5 pairs every
2.7 um instead (top-a-14).

Third run
---------

The third whole run took top-a-17 (commit ed42912): the reset's test-mode
selects built from kit cells, scan chain 55 on the ring clock, the grid with
M5 pairs every 2.7 um and the timing ECO after routing. (A second run, on
top-a-15, was stopped at once when the clock wires were tried again, and
top-a-17 rebuilt the same layout.)

::

    PASS  crossings    8 of 8 items passed, 334 s
    PASS  slack        36 of 36 items passed, 1598 s
    PASS  lvs          7 of 7 items passed, 1715 s
    PASS  gatesim      24 of 24 items passed, 2369 s
    FAIL  constrained  18 of 19 items passed, 3096 s
            fail crossings/shift: clk to clk_ring: no bound on the paths to u_ring_crossing.u_core_rst_sync.meta$_DFF_P_/D
    PASS  routing      6 of 6 items passed, 3489 s
    PASS  mutants      2 of 2 items passed, 5251 s

The run was stopped after 110 minutes, while the rule deck worked through
the top's windows (187 checked), so drc, ir, levels, goals and record have
no verdict. Its verdict could only have been FAIL, since constrained failed.

The crossing check passes with the kit-cell selects. The constrained check
failed on the shift mode's false path from ``rst_n`` into the ring's reset
synchronizer, which left that crossing without a bound. It is now bound by
the shift period (commit 5c6f9da), and the early run of the constraints on
the same placed layout then passes that check:

::

    PASS  constrained  19 of 19 items passed, 328 s

No whole run followed that change. The drop analysis of this run had
written its node voltages, which give 3.97% on VDD and 4.63% on VSS at the
lanes' centre nodes again. Without them, the top's own check reads:

::

    FAIL VDD: 1.563% (10.94 mV) at clkbuf_leaf_118_clk M1 (261.7380, 249.7500), at most 1.5%, over 314431 nodes
    FAIL VSS: 1.519% (10.63 mV) at clkbuf_leaf_5_clk M1 (441.8820, 187.9200), at most 1.5%, over 314431 nodes

The denser M5 straps took only 0.03% off. Both worst nodes lie on the spine's
edge at the x of a lane's centre (263.6 and 440.9 um), where the analysis
brings that lane's lumped current into the top's grid, so the own check does
not yet separate the top's drop from the lumped nodes' effect. The miss is
open.

Fourth run
----------

The fourth whole run (``signoff run signoff/lue_top.toml -j 11 --record``,
07:16 to 08:35 on 26 December) took the same layout, top-a-17, with the
constraints of commit 5c6f9da, and ran to its verdict:

::

    PASS  slack        36 of 36 items passed, 914 s
    PASS  lvs          7 of 7 items passed, 1660 s
    OPEN  ir           0 of 2 items passed, 1673 s
            fail drop/VDD: 3.9693 % (at most 1.5), 27.8 mV at u_lane_5 (440.874, 93.873) [open: tool: ...]
            fail drop/VSS: 4.625 % (at most 1.5), 32.4 mV at u_lane_5 (440.874, 94.257) [open: tool: ...]
    PASS  constrained  19 of 19 items passed, 2310 s
    PASS  routing      6 of 6 items passed, 2421 s
    FAIL  drc          3 of 4 items passed, 4707 s
            fail rule/M4.S.2: 64 of 'Min. horizontal spacing between M4 : 40nm' at (634.81, 49.61) in lue_top, (634.77, 49.61) in lue_top, (634.81, 56.53) in lue_top and 61 more; stock blocks have none
            note: the deck ran on 639 of the die's 3195 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF FAIL lue_top-a (not signed off): 27 passed; failed: drc; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Every other check passed: crossings, constrained and exceptions with the
shift mode's bound on the reset crossing, setup (+18.6 ps) and hold
(+10.2 ps) in both modes at every corner, the bench, gate-level simulation,
coverage, mutants, equivalence, LVS, the router's check and the levels. The
drop analysis still lumps each lane's current on one node at its centre
(3.97% and 4.63%), so its row stays open under 'tool:'. Its figures are in
``runs/signoff.csv``.

**The rule deck's miss lies inside the lanes.** All 64 markers stand at
101.253 and 101.288 um from the left edge of a lane, 2.304 um apart along
its height, in lanes 0, 2, 3, 4 and 7 alike. That is the pin edge of the
fourth sum-check column's memory, which stands mirrored so that its signal
pins face the logic. Those pins are 24 nm squares of M4 in line with the
ends of the memory's M4 supply rails, which begin 48 nm inside the edge.
The memory's stream holds no metal, so the deck sees only the lane's own
shapes: the lane's power grid crossed those rails with an M5 strap 82 nm
from the edge, and each via's M4 landing (101.207 to 101.253 um) stood
35 nm from the router's wire on the pin beside it (from 101.288 um), where
the deck wants 40. The lane's own run had passed the deck on 65 of its 323
windows, none of them on that edge. The lane's power grid now leaves out
the supply vias within 0.2 um of a memory's pin edge
(``flow/lue_lane/pdn_pin_edges.tcl``, 153 vias of the lane's grid); every
rail keeps the vias of its other straps.

Fifth run
---------

The fifth whole run (``-j 10 --record``, from 10:01 on 26 December, commit
48d121c) took top-a-29: the top placed and routed again on the lane of
lane-a-08, with repeaters on the clock port wires and the ingress's ready
registers clocked later. It was stopped after 23 minutes, once LVS had
failed, so that the layout could be mended at once:

::

    PASS  slack        36 of 36 items passed, 765 s
    PASS  gatesim      24 of 24 items passed, 824 s
    PASS  mutants      2 of 2 items passed, 1183 s
    FAIL  lvs          6 of 7 items passed, 1355 s
            fail wells: 5 n-wells reach no tap (fill every row): 352.296,279.5175 um, 352.08,341.0775 um, 352.296,358.8975 um, 352.08,438.1425 um, 353.052,438.1425 um

Setup and hold passed at every corner in both modes on sign-off's own
extraction, where the flow's final report had read -6.7 ps at SS. The five
n-wells are the clock port wires' repeaters in the north row's central
channel. The channel's rows carry a hard placement blockage, which also
kept the filler out, so the repeaters stood alone in rows whose only taps
are at their ends. A tap beside each repeater before routing (top-a-35) cost
17 ps of setup to the changed routes, so instead the ECO now drops the hard
blockages before it fills, and the channels' rows are filled after routing
(top-a-36): the routes and the timing are those of top-a-29, and 518
fillers stand in the channel's rows around the first repeater. ir, drc,
levels and the rest had not run.

Sixth run
---------

The sixth whole run (``-j 10 --record``, from 10:42 on 26 December, commit
890a92f) took top-a-36: top-a-29's routes with the channels' rows filled
after routing. It was stopped after 49 minutes, in the rule deck (171 of 639
windows), once the clock check had failed:

::

    PASS  slack        36 of 36 items passed, 810 s
    PASS  mutants      2 of 2 items passed, 1242 s
    OPEN  ir           0 of 2 items passed, 1465 s
            fail drop/VDD: 3.9493 % (at most 1.5), 27.6 mV at u_lane_5 (440.874, 93.873) [open: tool: ...]
            fail drop/VSS: 4.6019 % (at most 1.5), 32.2 mV at u_lane_5 (440.874, 94.257) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 1552 s
    PASS  constrained  19 of 19 items passed, 2087 s
    FAIL  clocks       15 of 16 items passed, 2087 s
            fail port_skew/func/SS/clk: 0.054805 ns (at most 0.04505), u_ingress.ready_q$_SDFF_PP0_/CLK at 0.5209, mean 0.4661; 2 of 880 port registers over
    PASS  routing      6 of 6 items passed, 2420 s

The filled channels cured the wells. The clock check holds every register
at a port within 5% of the period of the mean clock arrival, and the two
BUFx2 ahead of the ingress's ready registers had put them 54.8 ps after
it. With one BUFx2 (top-a-37) the down bus missed by 44.3 ps after the
ECO, so top-a-36 stands and the port skew is open, listed in
``signoff/pending``. The drop analysis still lumps
the lanes' currents (its row stays open under 'tool:'); without the lanes'
centre nodes the top's own check reads 1.549% on VDD and 1.483% on VSS
(``make top_drop``), so VDD stays over 1.5% at a node on the spine's edge in
line with lane 2's centre (262.2, 249.75 um).

Seventh run
-----------

The seventh whole run (``signoff run signoff/lue_top.toml -j 11 --record``,
11:47 to 13:04 on 26 December, commit af516ae) took top-a-36, rebuilt from
that commit's flow to the same files, and ran to its verdict:

::

    PASS  slack        36 of 36 items passed, 918 s
    PASS  mutants      2 of 2 items passed
    OPEN  ir           0 of 2 items passed, 1563 s
            fail drop/VDD: 3.9493 % (at most 1.5), 27.6 mV at u_lane_5 (440.874, 93.873) [open: tool: ...]
            fail drop/VSS: 4.6019 % (at most 1.5), 32.2 mV at u_lane_5 (440.874, 94.257) [open: tool: ...]
    PASS  lvs          7 of 7 items passed, 1685 s
    OPEN  clocks       15 of 16 items passed, 2113 s
            fail port_skew/func/SS/clk: 0.054805 ns (at most 0.04505), u_ingress.ready_q$_SDFF_PP0_/CLK at 0.5209, mean 0.4661; 2 of 880 port registers over [open: ...]
    PASS  routing      6 of 6 items passed, 2263 s
    PASS  drc          3 of 3 items passed, 4587 s
            note: the deck ran on 639 of the die's 3195 windows; --seed draws others
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    SIGNOFF OPEN lue_top-a (not signed off): 27 passed; open: ir, clocks; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met with 3.9 ps at SS and hold with 10.0 ps at FF, on sign-off's
extraction, where the flow's own final report reads -6.7 ps of setup. Both
failures are the open rows of ``signoff/pending``: the drop analysis's
lumped lane nodes, and the two ingress ready registers 54.8 ps after the
mean clock arrival. Its figures are in ``runs/signoff.csv``.


Eighth run
----------

Top-a-38 keeps top-a-36's routes and changes the ECO (``runs/top-a.rst``):
repeaters on the clock root's two branches, and threshold swaps after the
ECO's route. The ingress's two ready registers, clocked later on purpose
for the input path of ``in_ready``, are listed under ``[[timing.offset]]``
in ``signoff/lue_top.toml``, which sign-off offers for registers clocked
apart for pin timing; a clocks-only run on top-a-36 with the listing had
passed the port skew first. The drop analysis was tried again with
signoff 1.6d, alone, on top-a-36 (18 minutes), and still lumps each lane's
current on one node, so its row stays under 'tool:'.

The eighth whole run (``signoff run signoff/lue_top.toml -j 10 --record``,
14:47 to 16:08 on 26 December, commit 3f494b0) ran to its verdict:

::

    PASS  slack        36 of 36 items passed, 827 s
    PASS  mutants      2 of 2 items passed, 1242 s
    PASS  lvs          7 of 7 items passed, 1458 s
    OPEN  ir           0 of 2 items passed, 1778 s
            fail drop/VDD: 3.9493 % (at most 1.5), 27.6 mV at u_lane_5 (440.874, 93.873) [open: tool: ...]
            fail drop/VSS: 4.6019 % (at most 1.5), 32.2 mV at u_lane_5 (440.874, 94.257) [open: tool: ...]
    PASS  clocks       16 of 16 items passed, 2114 s
            note: 2 listed registers are not held to the mean arrival
    PASS  routing      6 of 6 items passed, 2232 s
    PASS  drc          3 of 3 items passed, 4748 s
            note: the deck ran on 639 of the die's 3195 windows; --seed draws others
    SIGNOFF OPEN lue_top-a (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met with 11.6 ps at SS and hold with 7.8 ps at FF, on sign-off's
extraction; the flow's own final report reads +0.38 and +23.6 ps at SS.
Port skew is 13.4 ps without the two listed registers. The only failure is
the drop analysis, whose row starts with 'tool:'. The project's own drop
check (``make top_drop``) reads 1.549% on VDD and 1.483% on VSS, as on
top-a-36. On top-a-36's analysis, the worst node of each 20 um bin along
the spine's north edge reads 1.42 to 1.55% in line with the centre of lanes
2 and 3 (x = 240 to 280 um), 1.16 and 1.15% in line with lanes 4/5 and 6/7, and about 0.5%
between the lanes, and the south edge shows the same peaks, while no bin of
the spine's middle row passes 0.8%. The peaks follow the nodes where the
analysis brings each lane's lumped current into the top's rails, so the
own check stays open (``flow_drop_lue_top-a``). Its figures are in
``runs/signoff.csv``.

Drop with the lanes' currents on their pins
-------------------------------------------

Sign-off's analysis puts each lane's current on one node, so the project's
own analysis (``make top_drop_spread``, ``scripts/top_drop_spread.py``) runs
the place-and-route tool's drop analysis on the top's final database
instead, where each lane's current is spread over the nodes of its M6
supply pins (18,305 a lane, 114.3 mA in all on each, which the script checks
from the network it writes). Instance powers are those of the eighth run's
power check, each lane takes the lane's own sign-off figure (80.0 mW), the
net is fed at the same bump points, and the layers take the platform's
resistance per micron times their width, with M8 and M9 as M7. On the
top's own cells this analysis agrees with sign-off's away from the lumped
nodes: its worst top cell on VDD is a clock leaf in the spine's middle at
0.81%, where sign-off's 20 um bins of the middle row reach 0.79%.

::

    PASS VDD: 1.158% (8.10 mV) at u_lane_6 (618.1380, 346.2270), at most 1.5%; 8 lanes at 80.0 mW each, spread over at least 18305 pin nodes
    FAIL VSS: 2.804% (19.63 mV) at u_lane_6 (618.1380, 345.8430), at most 1.5%; 8 lanes at 80.0 mW each, spread over at least 18305 pin nodes

VDD meets the top's 1.5%. VSS does not: the east lanes' pins read 2.70 and
2.80%, and the top's cells in the south-east corner 2.47%. The VSS feed
points of the bump plan (``scripts/bump_sources.py``) start half a pitch in
from the VDD array and end 40 um short of the east edge, with 48 points over
each east lane against VDD's 60. The two rails' upper straps are alike
(the same count of M8, M9 and via shapes within 2%), so the difference lies
in the feed points. Three scratch plans were tried, each with this check
alone:

=============================================  ========  ========
Feed points                                    VDD       VSS
=============================================  ========  ========
as committed (sign-off's)                      1.16%     2.80%
both arrays centred in the die                 3.49%     2.06%
each bump moved onto its rail's M8 strap       1.25%     2.79%
VSS columns from the west edge's first strap   1.16%     2.04%
=============================================  ========  ========

The last puts a VSS column within 20 um of the east edge and leaves VDD
as it was; VSS then misses at lane 2, whose north part lies 40 um from the
last VSS row. The VSS array also has one row fewer than VDD's. So the
result turns on how far the outer lanes lie from their rail's last row and
column, and the bump plan needs a study of its own, with the chip's bump
rules, before it is changed. The miss stands in ``signoff/pending`` as
``flow_drop_spread_lue_top-a``. The check was seen to fail on bad inputs
too: with no instance powers, and with a feed-point file that names no
source.

A second draw of the deck's windows on top-a-38 (``signoff run
signoff/lue_top.toml --only drc --seed 2 -j 4``, from 17:02) ran beside
other runs at about three windows a minute and was stopped at 18:48, after
298 of its 639 windows, so it gave no verdict. The same draw on top-b-06
was stopped after 32 of 554.

Ninth run
---------

The ninth whole run took top-a-41, the top with the denser upper straps and
the new bump plan, and is recorded in ``upper-grid.rst``. Its only open item
is again the drop analysis under its 'tool:' row, and both own drop checks
now pass.
