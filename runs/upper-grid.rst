Upper straps, bump plan and clock slew
======================================

.. image:: ../doc/layout_top_b.png
   :width: 480
   :alt: routed top of revision B (run top-b-08)

.. image:: ../doc/layout_lane_b.png
   :width: 240
   :alt: routed lane of revision B (run lane-b-08)

After the first full pass two of the project's own checks still missed on
layouts that sign-off had otherwise accepted. The top's drop with each lane's
current on its own supply pins (``make top_drop_spread``) read 2.80% on VSS
on top-a-38 and 2.90% and 2.94% on top-b-06, against the top's 1.5%. Revision
B's lane tree (lane-b-07) had 23 clock pins over the kit's 60 ps at SS. These
runs fix both. Each was made at four threads.

Upper straps and bumps
----------------------

With an M8 and M9 pair every 20 um, a bump's 16 um pad met exactly one strap
of its rail, so each bump fed the grid through one strap, and the feed points
of the old plan ended 40 um short of the east edge on VSS. The upper straps
now alternate between the rails every 4 um (1.6 um wide, 8 um pitch a rail,
40% of each layer), and the bump sites lie on a 20 um grid centred on the
die, VDD on the even columns of the odd rows and VSS on the odd columns of
the even rows. Each bump stands midway between two straps of its rail and
feeds both at three points (``scripts/bump_sources.py``):

========  ==========  ==========  ==================
Revision  VDD bumps   VSS bumps   Feed points
========  ==========  ==========  ==================
A         198         187         1,188 and 1,122
B         162         170         972 and 1,020
========  ==========  ==========  ==================

M8 and M9 carry no signal, yet the new straps changed the placer's result
(112,585 cells after placement before, 112,529 after), so the top's layout
is a new one. The lanes are untouched.

==========  =============================================  ==============  ============  ==========  =========
Run         Change                                         Global route    Routed (SS)   ECO (SS)    Clock slew
==========  =============================================  ==============  ============  ==========  =========
top-a-39    new straps, bumps                              4,863 edges     -110.5 ps     +12.2 ps    62.1 ps
top-a-40    clock buffers sized ahead of the ECO's repair  as top-a-39     as top-a-39   -23.2 ps    60.6 ps
top-a-41    clock buffers sized after the ECO's repair     as top-a-39     as top-a-39   +5.2 ps     58.9 ps
top-b-07    new straps, bumps, lane-b-08's views           6,958 edges     -16.5 ps      +12.0 ps    52.7 ps
top-b-08    ECO of top-a-41 (no buffer over the limit)     as top-b-07     as top-b-07   +12.0 ps    52.7 ps
==========  =============================================  ==============  ============  ==========  =========

Top-a-39's tree builder had left BUFx4 buffers driving nine BUFx8 leaves,
and 16 clock pins read 60.4 to 62.1 ps at SS. The ECO now takes each clock
buffer whose loads see more than 59 ps in its own extraction one size up.
Done ahead of the timing repair (top-a-40, seven buffers at a limit of
57 ps), it changed the repair's course: the repair resized 1,303 cells and
inserted none, where top-a-39's had inserted 2,437 buffers, and the egress's
``out_data[44]`` missed by 23.2 ps behind a chain of BUFx2. After the repair
(top-a-41), three buffers changed, the repair itself is the same as
top-a-39's, and the worst clock pin reads 58.9 ps. A limit of 57 ps had also
upsized a buffer whose driver, a BUFx12, then left 60.6 ps at its other
loads, so the limit sits close to the kit's.

Drop with the lanes' currents on their pins (``make top_drop_spread``), at
sign-off's powers:

========  ===========  ===========  ==============================
Revision  VDD          VSS          Run
========  ===========  ===========  ==============================
A         1.16%        2.80%        top-a-38, old straps and bumps
A         0.69%        0.67%        top-a-41
B         2.90%        2.94%        top-b-06, old straps and bumps
B         0.78%        0.59%        top-b-08
========  ===========  ===========  ==============================

Lane tree of revision B
-----------------------

The tree builder's upper levels in lane-b-07 spanned up to 90 um from one
BUFx12 (``clknet_leaf_7_clk`` fed six level-4 buffers and three clock gates),
and the gated trees' roots were BUFx8 driving nine BUFx12 leaves across
100 um. With ``CTS_BUF_DISTANCE`` at 50 um for revision B (lane-b-08) the
builder puts repeaters on its long wires and balances them:

============  ==========  ==========  ===========  =========  ========  ======
Run           Worst slew  Pins over   Insertion    Skew       Setup     Hold
============  ==========  ==========  ===========  =========  ========  ======
lane-b-07     68.0 ps     23          218.3 ps     19.4 ps    +14.6 ps  +16.6
lane-b-08     56.5 ps     0           249.6 ps     17.2 ps    +39.7 ps  +18.1
============  ==========  ==========  ===========  =========  ========  ======

Slews, insertion (mean over the registers) and skew are the project's
clock-tree report at SS; setup and hold the flow's final report at SS. The
lane has 60,327 cells, 17.5% SLVT. The insertion delay grew by 31 ps, which
the top takes from the lane's views. Revision A's lane keeps its tree.

Lane-b-08 sign-off
------------------

``signoff run signoff/lue_lane.toml -D revision=b -j 6 --record`` (20:04 to
20:30 on 26 December, commit 429a0fd):

::

    PASS  clocks       10 of 10 items passed, 1175 s
    PASS  drc          3 of 3 items passed, 1492 s
    PASS  ir           2 of 2 items passed, 1505 s
    PASS  mutants      2 of 2 items passed, 1520 s
    SIGNOFF PASS lue_lane-b: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

Setup +42.4 ps at SS, hold +6.6 ps at FF, drop 0.29%, clock-pin slew
30.8 ps at TT, skew 17.1 ps and port skew 9.0 ps. The deck ran on 58 of the
lane's 289 windows.

Top-a-41 sign-off
-----------------

The top's ninth whole run (``signoff run signoff/lue_top.toml -j 10
--record``, 20:31 to 22:03 on 26 December, commit ace728e) took top-a-41
with lane-a-08's views:

::

    PASS  slack        36 of 36 items passed, 916 s
    PASS  lvs          7 of 7 items passed, 1804 s
    OPEN  ir           0 of 2 items passed, 1852 s
            fail drop/VDD: 2.5697 % (at most 1.5), 18 mV at u_lane_5 (440.874, 93.873)
            fail drop/VSS: 2.4186 % (at most 1.5), 16.9 mV at u_lane_4 (440.874, 345.843)
    PASS  clocks       16 of 16 items passed, 2426 s
    PASS  drc          3 of 3 items passed, 5507 s
    SIGNOFF OPEN lue_top-a (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met with 14.5 ps at SS and hold with 10.0 ps at FF, the skew at
the top's registers is 74.2 ps, port skew 16.0 ps and clock-pin slew
35.1 ps at TT. The deck ran on 639 windows. The drop analysis still puts
each lane's whole current on one node at its centre, whose drop fell from
3.95% and 4.60% (top-a-38) to 2.57% and 2.42% with the denser straps, and
the item stays under its 'tool:' row. The two own checks now pass:

::

    PASS VDD: 0.516% (3.61 mV) at clkbuf_leaf_135_clk M1 (262.7640, 249.7500), at most 1.5%, over 346076 nodes
         VDD: block centre nodes left out: 8, the worst 2.570% at u_lane_5
    PASS VSS: 0.466% (3.26 mV) at clkbuf_leaf_126_clk M1 (262.4400, 190.6200), at most 1.5%, over 346076 nodes
    PASS VDD: 0.690% (4.83 mV) at u_lane_7 (618.1380, 93.8730), at most 1.5%; 8 lanes at 80.0 mW each, spread over at least 18305 pin nodes
    PASS VSS: 0.671% (4.70 mV) at u_lane_6 (618.1380, 345.8430), at most 1.5%; 8 lanes at 80.0 mW each, spread over at least 18305 pin nodes

The first two lines are ``make top_drop`` (sign-off's analysis without the
lanes' centre nodes), the last two ``make top_drop_spread``. With the
lane's own 0.26%, the block stays within its 2%.

Own checks on top-a-41 and lane-a-08, all passed: equivalence with the RTL
at both levels, the scan shift through 56 chains, the four-state reset run,
the clock-tree report (58.9 ps at worst at SS) and the SLVT share (lane
12.9%, top 20.5%, block 14.3%). Flat timing (``make flat_timing``) reads
+5.2 ps of setup at SS and +8.8 ps of hold at FF, the latter 1.3 ps worse
than the top's own view, inside a lane. CI's test command, from an empty
clone of commit ace728e, rebuilt top-a-41 to the same +5.18 ps and passed.

Top-b-08 sign-off
-----------------

The top's second whole run of revision B (``signoff run signoff/lue_top.toml
-D revision=b -j 10 --record``, 22:11 to 23:43 on 26 December, commit
fe7111c) took top-b-08 with lane-b-08's views:

::

    OPEN  ir           0 of 2 items passed, 1628 s
            fail drop/VDD: 3.0383 % (at most 1.5), 21.3 mV at u_lane_5 (440.874, 84.963)
            fail drop/VSS: 2.7967 % (at most 1.5), 19.6 mV at u_lane_4 (440.874, 302.913)
    PASS  slack        36 of 36 items passed, 777 s
    PASS  lvs          7 of 7 items passed, 1645 s
    PASS  clocks       16 of 16 items passed, 2498 s
    PASS  drc          3 of 3 items passed, 5507 s
    SIGNOFF OPEN lue_top-b (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met with 19.9 ps at SS and hold with 9.7 ps at FF, the skew at the
top's registers is 65.2 ps, port skew 7.8 ps and clock-pin slew 38.7 ps at
TT. The deck ran on 554 of the die's 2,769 windows.

The lumped lane nodes fell from 4.65% and 5.19% (top-b-06) to 3.04% and
2.80%, and stay under the 'tool:' row. The own checks pass:

::

    PASS VDD: 0.675% (4.73 mV) at FILLER_623_4885 M1 (264.3570, 168.7500), at most 1.5%, over 318057 nodes
    PASS VSS: 0.822% (5.75 mV) at clkbuf_8_5_0_clk M1 (619.0290, 168.4800), at most 1.5%, over 318057 nodes
    PASS VDD: 0.783% (5.48 mV) at u_lane_7 (618.1380, 84.9630), at most 1.5%; 8 lanes at 81.1 mW each, spread over at least 16213 pin nodes
    PASS VSS: 0.585% (4.09 mV) at u_lane_6 (618.1380, 302.9130), at most 1.5%; 8 lanes at 81.1 mW each, spread over at least 16213 pin nodes

Own checks on top-b-08 and lane-b-08, all passed: equivalence with the RTL
at both levels, the scan shift through 56 chains, the four-state reset run,
the clock-tree reports (52.7 ps and 56.5 ps at worst at SS) and the SLVT
share (lane 17.4%, top 23.1%, block 18.5%). Flat timing reads +12.0 ps of
setup at SS and +9.5 ps of hold at FF, 0.3 ps worse than the top's own view,
inside a lane.

A second draw of lane-b-08's deck windows (``--only drc --seed 2``, 58 of
289) passed.

A second draw of top-a-41's deck windows (``signoff run signoff/lue_top.toml
--only drc --seed 2 -j 14``, alone on the machine, 23:47 to 01:01) passed on
639 of the 3,195 windows in 4,189 s. A second draw of top-b-08's windows
(``--only drc --seed 2 -j 11``, 01:56 to 03:08 on 27 December, beside other
runs) passed too::

    PASS  drc          3 of 3 items passed, 4286 s
            note: the deck ran on 554 of the die's 2769 windows; --seed draws others
