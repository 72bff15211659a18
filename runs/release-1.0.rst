Release run of release 1.0
==========================

Release 1.0 is commit f552d81. We built and judged both revisions from a
fresh clone, with no build folder, one revision after the other in the same
tree, alone on the machine's 15 cores. The run started on commit 12873fc,
and its first attempt at revision B found a fault in the Makefile, which
f552d81 fixes (below). The commands, in the order run::

    git clone <repository> release-1.0 && cd release-1.0   # at 12873fc
    make signoff REVISION=a THREADS=4 SIGNOFF_JOBS=12
    make signoff REVISION=b THREADS=4 SIGNOFF_JOBS=12      # stopped, see below
    make handoff REVISION=a                                # beside the line above
    git pull --ff-only                                     # to f552d81
    make signoff REVISION=b THREADS=4 SIGNOFF_JOBS=14
    make handoff REVISION=b

The sign-off command was version 1.6d, as in every earlier run. Each whole
``make signoff`` ran to its end and exited with 0, which it does only when
every step passed or stands in ``signoff/pending``.

==========================  ====================  ====================  =========
Step                        Start (UTC)           End (UTC)             Exit
==========================  ====================  ====================  =========
Revision A, 12873fc         27 December 12:19:37  27 December 14:34:20  0
Hand-off A                  27 December 14:38     27 December 14:39     0
Revision B, 12873fc         27 December 14:34:20  27 December 15:43     stopped
Revision B, f552d81         27 December 15:44:19  27 December 17:05:05  0
Hand-off B                  27 December 17:10:57  27 December 17:11:55  0
==========================  ====================  ====================  =========

Revision A took 2 h 15 min: the lane to GDS and views in 4 minutes, its
sign-off run in 25, the top to GDS through its timing ECO in 10, the top's
sign-off run in 87 (the rule deck's 639 windows took 86 of them at twelve
jobs), and the project's own checks in 8. Revision B at f552d81 took 1 h 21 min:
the lane's stages were current, so only its sign-off run ran (16 minutes);
the top was rebuilt from its clock tree to GDS (6 minutes, below), its
sign-off run took 52 minutes at fourteen jobs, and the own checks with the
comparison against revision A 7.

The first attempt at revision B
-------------------------------

At 12873fc, ``make signoff REVISION=b`` rebuilt lane-b-08 byte for byte and
its sign-off run passed, but the top came out different from top-b-08 from
its clock tree on: the synthesis, floorplan and placement databases were
byte for byte those of top-b-08, and ``4_1_cts.odb`` was not. Its sign-off
run failed the electrical check, which had passed on top-b-08::

    FAIL  electrical   10 of 13 items passed, 754 s
            fail slew/func/SS: 2 pins over; worst rebuffer21319/A 0.3463 ns (at most 0.32), input714/A 0.3435 ns (at most 0.32)
            fail slew/shift/SS: 2 pins over; worst rebuffer21319/A 0.3463 ns (at most 0.32), input714/A 0.3435 ns (at most 0.32)
            fail port_buffers: 1 ports meet logic with no buffer or pad between: in_valid

The tree builder's log showed why: it ran with ``-distance_between_buffers
50``, which is revision B's repeater distance for the lane's tree, and built
1,019 clock buffers where top-b-08 has 427. ``make signoff`` reads the
lane's configuration (the Makefile's default level) and runs the top in a
make of its own. The lane's exported settings reach that make through the
environment, and the top's configuration sets no repeater distance, so the
lane's value stood. Top-b-08 had been built by makes started for the top, so
the fault had not shown; revision A's distance is empty, so its top was not
touched. We stopped the attempt at 15:43, while the rule deck ran.

Commit f552d81 drops, in every make, each setting that a level's
configuration exports and that still comes from the environment once that
level's own configuration is read. Commit 2dea595 adds
``tests/level_settings`` to the test command: a make of the top started with
the lane's revision B settings in its environment must hold no repeater
distance and no lane core margin, a make of the lane must hold no clock wire
script from the top, and the lane must keep its own distance of 50 um. It
failed on the Makefile of 12873fc and on a copy of the new one without the
drop, and passed on the new one.

The fix leaves revision A's build as it was: the only settings that the top
of revision A lost are the lane's core margins, which no stage of the flow
reads (the top gives its core area), and an empty repeater distance. In the
release tree at f552d81, the top's content stamps of revision A (synthesis,
floorplan, placement and clock tree) came out unchanged, so ``make signoff
REVISION=a`` at f552d81 rebuilds no stage of revision A. We did not run it
again. CI then ran the test command on commit 2dea595 (f552d81 with the new
test) from an empty clone, in 750 s, and passed. Its flow built revision A's
lane and top from synthesis with the new Makefile, and their final DEF files
and the top's netlist are byte for byte those of the release run.

At f552d81 the make found the top's clock-tree stamp changed (``cts.sha1:
inputs changed``, ``CTS_BUF_DISTANCE=50`` before and empty after) and
rebuilt the top from its clock tree. Its clock-tree, routed and final
databases, DEF and netlist came out byte for byte those of top-b-08.

Verdicts
--------

::

    SIGNOFF PASS lue_lane-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lue_top-a (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF PASS lue_lane-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lue_top-b (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

Revision B's lines are those of the run at f552d81. Its lane's run in the
first attempt had given the same line.

In every run the ``record`` check passed (18 items at the lane, 20 at the
top), so each figure that ``runs/signoff.csv`` holds came out within its
tolerance, and the ``goals`` check passed with ``die_area_um2`` among its
items. The tops' only open item is the drop analysis, under its 'tool:' row
in ``signoff/pending``, with the same figures as in every earlier run (top
A, then top B)::

    OPEN  ir           0 of 2 items passed, 1808 s
            fail drop/VDD: 2.5697 % (at most 1.5), 18 mV at u_lane_5 (440.874, 93.873) [open: tool: ...]
            fail drop/VSS: 2.4186 % (at most 1.5), 16.9 mV at u_lane_4 (440.874, 345.843) [open: tool: ...]

    OPEN  ir           0 of 2 items passed, 1120 s
            fail drop/VDD: 3.0383 % (at most 1.5), 21.3 mV at u_lane_5 (440.874, 84.963) [open: tool: ...]
            fail drop/VSS: 2.7967 % (at most 1.5), 19.6 mV at u_lane_4 (440.874, 302.913) [open: tool: ...]

So the row was tried again at this release, and the command still puts each
lane's whole current on one node at the lane's centre.

Main figures
------------

From the sign-off command's reports (``report.json`` of each run):

============================  ==========  ==========  ==========  ==========
Figure                        lane A      top A       lane B      top B
============================  ==========  ==========  ==========  ==========
Setup at SS (func)            +29.5 ps    +14.5 ps    +42.4 ps    +19.9 ps
Hold at FF                    +5.2 ps     +10.0 ps    +6.6 ps     +9.7 ps
Clock skew                    22.1 ps     74.2 ps     17.1 ps     65.2 ps
Port skew                     12.2 ps     16.0 ps     9.0 ps      7.8 ps
Clock slew at registers (TT)  33.9 ps     35.1 ps     30.8 ps     38.7 ps
Drop (sign-off's analysis)    0.26%       2.57%       0.29%       3.04%
                                          (open)                  (open)
Die area                      31,622 um2  310,049     28,286 um2  273,528
                                          um2                     um2
Placed cells                  60,078      110,687     60,473      110,214
Power at the workload         80.0 mW     681.6 mW    81.1 mW     690.2 mW
Router violations             0           0           0           0
============================  ==========  ==========  ==========  ==========

Every figure of revision A's two reports is equal to the report of the same
layout's run of 27 December (``runs/outline-signoff.rst``), to the last digit,
except the RTL simulation's run time (0.91 s against 1.21 s at the lane, 9.69
s against 10.47 s at the top). The same holds for revision B's two reports
at f552d81 against lane-b-08's and top-b-08's runs (1.02 s against 1.55 s,
and 5.68 s against 9.19 s).

The rule deck ran on its default draw of windows (65 of the lane's 323, 639
of top A's 3,195, 58 of lane B's 289 and 554 of top B's 2,769), the same windows as the first draw of the
earlier runs, so this run adds no window to those that the deck has checked.

Own checks
----------

All passed in both revisions:

================================  ==========================  ==========================
Check                             Revision A                  Revision B
================================  ==========================  ==========================
Top drop without the lanes'       0.516% on VDD, 0.466% on    0.675% on VDD, 0.822% on
centre nodes (``top_drop``)       VSS, at most 1.5%           VSS
Top drop with each lane on its    0.690% on VDD, 0.671% on    0.783% on VDD, 0.585% on
pins (``top_drop_spread``)        VSS                         VSS
Clock trees, worst slew at        lane 58.1 ps, top 58.9 ps   lane 56.5 ps, top 52.7 ps
any corner and mode               (SS), limit 60 ps           (SS)
Flat timing                       +5.2 ps setup at SS, +8.8   +12.0 ps setup at SS, +9.5
                                  ps hold at FF               ps hold at FF
Hand-off SDC timed alone          12 of 12 figures within     12 of 12 figures within
                                  0.5 ps at each level        0.5 ps at each level
Equivalence with the RTL          both levels proved          both levels proved
Scan shift                        6 chains of the lane, 56    6 chains of the lane, 56
                                  of the top                  of the top
Four-state reset run              control outputs known 20    control outputs known 20
                                  cycles after release at     cycles after release at
                                  both levels                 both levels
SLVT share                        lane 12.88%, top 20.54%,    lane 17.41%, top 23.07%,
                                  block 14.31%                block 18.46%
Pins against revision A           not applicable              893 pins, 0 differences
Netlists against revision A       not applicable              both levels proved equal
================================  ==========================  ==========================

Against the earlier layouts
---------------------------

``make handoff`` wrote the 17 views of each level of each revision under
``build/handoff/``. We compared them file by file with the hand-off folders
that ``make handoff`` had written on 27 December from the layouts of
lane-a-08, top-a-41, lane-b-08 and top-b-08, using
``scripts/compare_handoff.py``::

    python3 scripts/compare_handoff.py <earlier>/handoff/a build/handoff/a
    python3 scripts/compare_handoff.py <earlier>/handoff/b build/handoff/b

Revision A: 32 of the 34 files are equal byte for byte (DEF, netlist, LEF,
pin order, Liberty and SPEF at three corners, and the SDC of each mode and
corner, at both levels). The two GDS files hold the same records but for the
dates of their library and cells. Revision B: 35 of the 39 files are equal
byte for byte (the same views, and the pin comparison with both tops' pin
orders), and the two GDS files differ only in their dates. The two logs of
the proofs against revision A differ only in the tree's path that they
print (``/work/main`` against ``/work/release-1.0``); both end with the
netlists equal. The comparison script counts them as differing::

    FAIL  lue_lane_revisions.log: bytes differ
    FAIL  lue_top_revisions.log: bytes differ
    FAILED: 2 of 39 files

So the release's layouts are those of lane-a-08, top-a-41, lane-b-08 and
top-b-08, and the records of those runs describe them.

Not run
-------

* The rule deck ran on its default draw only. The tops' third draws, which
  would add windows to those checked, were not run (about 18 core-hours each).
* ``make signoff REVISION=a`` was not run again at f552d81 (see above); only
  CI's flow rebuilt revision A there, without the sign-off command.
