Sign-off under the outline goals
================================

At the RTL freeze the specification's limits gained each level's outline as a
goal on ``die_area_um2``, one file a level and revision. Commit f467bc1
includes ``signoff/lue_lane_outline_$revision.toml`` in the lane's
configuration and ``signoff/lue_top_outline_$revision.toml`` in the top's, so
each revision is held to its own outline. We then ran the whole sign-off
command once more on each of the four release layouts, one run at a time, with
``--record``::

    signoff run signoff/lue_lane.toml -D revision=a -j 10 --record
    signoff run signoff/lue_top.toml -D revision=a -j 10 --record
    signoff run signoff/lue_lane.toml -D revision=b -j 10 --record
    signoff run signoff/lue_top.toml -D revision=b -j 10 --record

The layouts are those of lane-a-08, top-a-41, lane-b-08 and top-b-08, whose
final DEF, GDS and netlists are unchanged since their runs (the clean-checkout
run of ``clean-signoff.rst`` rebuilt them byte for byte). Every input that the
command reads (configurations, constraints, RTL, bench and design files) was
that of commit f467bc1 in all four runs. The later commits of the day changed
scripts, records and documents only. ``runs/signoff.csv`` came out unchanged,
because every recorded figure of these layouts was already there.

Verdicts
--------

::

    SIGNOFF PASS lue_lane-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lue_top-a (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record
    SIGNOFF PASS lue_lane-b: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF OPEN lue_top-b (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

``record`` stands as not applicable in a run with ``--record``, which writes
the figures instead of comparing them. The top's only open item is the drop
analysis under its 'tool:' row in ``signoff/pending``, with the same figures
as in every earlier run of these layouts::

    OPEN  ir           0 of 2 items passed, 2045 s
            fail drop/VDD: 2.5697 % (at most 1.5), 18 mV at u_lane_5 (440.874, 93.873) [open: tool: ...]
            fail drop/VSS: 2.4186 % (at most 1.5), 16.9 mV at u_lane_4 (440.874, 345.843) [open: tool: ...]

and on top-b-08::

    OPEN  ir           0 of 2 items passed, 2021 s
            fail drop/VDD: 3.0383 % (at most 1.5), 21.3 mV at u_lane_5 (440.874, 84.963) [open: tool: ...]
            fail drop/VSS: 2.7967 % (at most 1.5), 19.6 mV at u_lane_4 (440.874, 302.913) [open: tool: ...]

The reason in that row is still true on these runs. The command puts each
lane's whole current on one M1 node at the lane's centre, and its worst
points are those nodes. The own checks ``make top_drop`` and
``make top_drop_spread`` stand in, as before.

Goals
-----

================  ============================  ===================================  =========
Run               Item                          Measured (bound)                     Result
================  ============================  ===================================  =========
lane-a-08         ``die_area_um2``              31,622 (at most 31,622.5)            pass
top-a-41          ``die_area_um2``              310,049 (at most 310,049.0)          pass
top-a-41          the three bench goals         8 queries a cycle (at least 8),      pass
                                                interval 7 (at most 7), latency
                                                570 (at most 590)
lane-b-08         ``die_area_um2``              28,286 (at most 28,286.5)            pass
top-b-08          ``die_area_um2``              273,528 (at most 273,528.0)          pass
top-b-08          the three bench goals         8, 7 and 570, as top-a-41            pass
================  ============================  ===================================  =========

The outlines are 169.248 x 186.84 um for lane A, 169.248 x 167.13 um for lane
B, 704.496 x 440.10 um for top A and 704.496 x 388.26 um for top B, each
exactly the outline at the freeze.

Main figures
------------

=====================  ==============  ==============  ==============  ==============
Figure                 lane-a-08       top-a-41        lane-b-08       top-b-08
=====================  ==============  ==============  ==============  ==============
Setup at SS            +29.5 ps        +14.5 ps        +42.4 ps        +19.9 ps
Hold at FF             +5.2 ps         +10.0 ps        +6.6 ps         +9.7 ps
Clock skew             22.1 ps         74.2 ps         17.1 ps         65.2 ps
Port skew              12.2 ps         16.0 ps         9.0 ps          7.8 ps
Drop                   0.26%           2.57% (open)    0.29%           3.04% (open)
Power                  80.0 mW         681.6 mW        81.1 mW         690.2 mW
Placed cells           60,078          110,687         60,473          110,214
Deck windows           65 of 323       639 of 3,195    58 of 289       554 of 2,769
Run time               1,641 s         6,642 s         1,643 s         5,818 s
=====================  ==============  ==============  ==============  ==============

The runs went one after the other from 07:13 to 11:36 on 27 December, at
ten jobs each, beside draws of the rule deck and a CI run. The top's deck
took 6,614 s of top-a-41's run and 5,782 s of top-b-08's.

Rule deck draws
---------------

The deck runs on a random sample of each die's windows, and ``--seed`` draws
another sample. Beside the whole runs we ran a third draw on each lane::

    signoff run signoff/lue_lane.toml -D revision=a --only drc --seed 3 -j 3 --out build/signoff/drc3-lane-a
    signoff run signoff/lue_lane.toml -D revision=b --only drc --seed 3 -j 3 --out build/signoff/drc3-lane-b

Both passed (lane-a-08 07:40 to 08:01, 65 windows, 1,241 s of deck;
lane-b-08 08:01 to 08:19, 58 windows, 1,040 s)::

    PASS  drc          3 of 3 items passed, 1241 s
            note: the deck ran on 65 of the die's 323 windows; --seed draws others

The draws overlap, so we counted the distinct windows with
``scripts/drc_windows.py``, which tells the windows apart by the clipped
shapes in each window's stream file. The window files of the earlier second
draws had not been kept. We drew ``--seed 2`` again on each layout and
stopped each of those runs once its window files were written and its first
deck runs had started, so they judged nothing and are no pass. The draw
depends only on the layout and the seed: lane-a-08's default draw, exported again the same
way, gave the same 65 windows as its whole run. A folder
without window files fails the count (seen on an empty folder).

==========  =============  ==================  ==================  ==================
Layout      Windows        Draw 1 (whole run)  Draw 2 (seed 2)     Draw 3 (seed 3)
==========  =============  ==================  ==================  ==================
lane-a-08   323            65                  65, 43 new          65, 32 new
lane-b-08   289            58                  58, 35 new          58, 30 new
top-a-41    3,195          639                 639, 290 new        not run
top-b-08    2,769          554                 554, 223 new        not run
==========  =============  ==================  ==================  ==================

In all, the passed draws checked 140 of lane-a-08's windows, 123 of
lane-b-08's, 929 of top-a-41's and 777 of top-b-08's. The rest of each die
is unchecked. We started third draws of both tops at four and three jobs
and stopped them when they had written their window files, because at that
rate they would have run past the end of the day's work: the top's deck
takes about 1.8 core-minutes a window, some 18 core-hours for 639 windows.

What was not run
----------------

* The release bars (``--release``), under which the open drop item fails.
* A rebuild of the layouts: these runs judge the layouts already built.
* A third draw of the deck on either top.
