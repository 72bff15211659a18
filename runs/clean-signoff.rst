Sign-off from a clean checkout
==============================

The earlier sign-off runs of lane-a-08 and top-a-41 were made on layouts
built step by step in a working tree. To show that the committed files alone
give the same results, we ran the whole procedure once from a fresh
clone of commit b7e7dcf with an empty build folder::

    make signoff REVISION=a THREADS=4 SIGNOFF_JOBS=10

It ran from 03:00 to 05:34 on 27 December, alone on the machine once the
second draw of top-b-08's deck windows had ended at 03:08. It
synthesized and built both levels to GDS (the top through its timing ECO,
with its views and pin order), ran the sign-off command on each level, and
then the project's own checks. The final DEF and netlist of both levels are
byte for byte those of lane-a-08 and top-a-41, so the run records are those
of the same layouts.

Sign-off command
----------------

::

    PASS  drc          3 of 3 items passed, 1204 s
            note: the deck ran on 65 of the die's 323 windows; --seed draws others
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lue_lane-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults

    OPEN  ir           0 of 2 items passed, 2029 s
            fail drop/VDD: 2.5697 % (at most 1.5), 18 mV at u_lane_5 (440.874, 93.873) [open: tool: ...]
            fail drop/VSS: 2.4186 % (at most 1.5), 16.9 mV at u_lane_4 (440.874, 345.843) [open: tool: ...]
    PASS  drc          3 of 3 items passed, 6161 s
            note: the deck ran on 639 of the die's 3195 windows; --seed draws others
    PASS  record       20 of 20 items passed, 0 s
    SIGNOFF OPEN lue_top-a (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

============================  ==================  ======================
Figure                        lue_lane-a          lue_top-a
============================  ==================  ======================
Setup at SS                   +29.5 ps            +14.5 ps
Hold at FF                    +5.2 ps             +10.0 ps
Clock skew                    22.1 ps             74.2 ps
Port skew                     12.2 ps             16.0 ps
Drop (sign-off's analysis)    0.26%               2.57% (open, 'tool:')
Placed cells                  60,078              110,687
============================  ==================  ======================

The record check passed at both levels, so every main figure lies within 2%
of ``runs/signoff.csv``. The top's drop analysis fails only at the lanes'
centre nodes, as in every earlier run, and stays in ``signoff/pending``.

Own checks
----------

All passed in the same run:

================================  ==============================================
Check                             Result
================================  ==============================================
Top drop without the lanes'       0.516% on VDD, 0.466% on VSS, at most 1.5%
centre nodes (``top_drop``)
Top drop with each lane on its    0.690% on VDD, 0.671% on VSS, at most 1.5%
pins (``top_drop_spread``)
Clock trees at SS                 lane 58.1 ps, top 58.9 ps at worst, limit 60 ps
Flat timing                       +5.2 ps setup at SS, +8.8 ps hold at FF
Equivalence with the RTL          both levels proved
Scan shift                        6 chains of the lane, 56 of the top
Four-state reset run              control outputs known at both levels
SLVT share                        lane 12.9%, top 20.5%, block 14.3%
================================  ==============================================

Revision B rebuilt
------------------

In the same tree, after revision A, we rebuilt revision B's lane and top
through the top's ECO, views and pin order (05:35 to 06:04), compared the
pins with revision A's and proved both levels' netlists against the RTL and
against revision A's. The final DEF, netlist and views of lane-b-08 and
top-b-08 came out byte for byte the same, and the GDS files differ only in
their date stamps (as do revision A's). The top meets setup by 12.00 ps at
SS and hold by 24.31 ps in the flow's own report, the pin comparison finds
none of the 893 pins moved, and all four proofs passed.

Not run
-------

The sign-off command was not run on the rebuilt revision B. Its sign-off
figures come from the runs of lane-b-08 and top-b-08 on the same layouts
(``upper-grid.rst``). The rule deck ran on its default draw of windows only.
