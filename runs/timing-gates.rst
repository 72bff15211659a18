Final timing and flat timing gates
==================================

Two of our own timing checks could not fail. CI's slack gate read each
level's final report in the functional mode at SS only, so hold at FF, where
the timing ECO's last step (threshold swaps on the paths that still miss and
on their capture registers) takes its margin, and the shift mode at either
corner went unjudged until the sign-off command ran. Flat timing across the
levels wrote its slacks as figures and exited 0 whatever they were, and
``make signoff`` took its exit status as the verdict.

Commit e8051ea times each level's final layout in four sessions, one for
each mode and corner (``timing_final``, ``timing_final_fast``,
``timing_final_shift`` and ``timing_final_shift_fast``), each with its own
libraries and the macros' and lanes' views of that corner, and
``make timing_gate`` holds setup and hold of every report to zero unless
``signoff/pending`` lists the miss. CI's flow runs the gate on both levels in
place of the single report, and ``make signoff`` runs it after each level's
flow. The same commit adds flat timing to CI's flow, beside the top's later
steps. Commit d4a26b6 makes ``scripts/flat_timing.py`` fail on negative setup
or hold slack of the flat block in any mode and corner that
``signoff/pending`` does not list (rows named like
``flat_hold_lue_top-a-shift-fast``), and ends its summary with the gate's
lines.

Runs of 28 December
-------------------

We built both revisions in a fresh clone with no build folder. The lanes
were built first at dd1b0f8 (``make lane route final final_views``, 4
minutes each, side by side), then the clone was moved to d4a26b6, whose
changes touch no layout stage, and ``make signoff`` found the lanes' stages
current by their content stamps::

    make lane route final final_views LEVEL=lue_lane REVISION=a THREADS=4   # at dd1b0f8
    make lane route final final_views LEVEL=lue_lane REVISION=b THREADS=4   # beside it
    git pull --ff-only                                                      # to d4a26b6
    make signoff REVISION=a THREADS=4 SIGNOFF_JOBS=7                        # stopped, see below
    make signoff REVISION=b THREADS=4 SIGNOFF_JOBS=7                        # beside it
    make signoff REVISION=a THREADS=4 SIGNOFF_JOBS=8                        # stopped, see below
    make signoff REVISION=a THREADS=4 SIGNOFF_JOBS=14                       # alone
    make -f tests/gate/Makefile equiv-revisions LEVEL=lue_lane STAGE=6_final
    make -f tests/gate/Makefile equiv-revisions LEVEL=lue_top STAGE=6_final

The first ``make signoff REVISION=a`` lost its top sign-off run to the
kernel's out-of-memory killer at 01:42, when the timing steps of both tops'
sign-off runs ran at once (each run's main process takes about 9 GB and each
of its timing sessions 2.5 GB, so two runs at seven jobs need more than the
machine's 47 GB). We stopped that attempt and its orphaned sessions, let
revision B's run finish, and ran revision A again from 03:00, with its top's
sign-off run alone on the machine once B's had ended.

The second attempt at revision A ran with eight jobs beside a third draw of
top B's rule deck (``--only drc --seed 3 -j 6``). At 04:08 its deck had
checked 83 of 639 windows at about four a minute, which would have ended
after 06:30, so we stopped both and started revision A again with fourteen
jobs, alone on the machine. The third draw of top B was not finished (71 of
its 554 windows had reports). Started again with fourteen jobs at 05:49,
once every other run had ended, it had written 69 reports by 06:11, at about
ten windows a minute after ten minutes of cutting windows, and we stopped it
because it would not end within the day's run time. Its windows are not
counted.

Revision B's ``make signoff`` ran from 01:08 to 03:29 and exited 2. The
sign-off command gave::

    SIGNOFF PASS lue_lane-b: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lue_top-b (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

with the figures of lane-b-08 and top-b-08 (lane +42.4 ps of setup at SS and
+6.6 ps of hold at FF, top +19.9 and +9.7 ps, the top's drop analysis again
3.04% on VDD and 2.80% on VSS at the lanes' centre nodes under its 'tool:'
row, the deck on the same 554 windows), and ``runs/signoff.csv`` came out
unchanged. Every own check passed (the final timing gates, both drop checks,
the clock-tree reports, flat timing, the hand-off SDC, equivalence, the scan
shift, the four-state reset run, the SLVT share and the pin comparison, 893
pins with no difference) but the two proofs of B's netlists against A's,
which found no netlist of revision A: the gate-level step that writes them
had not run in the tree yet, since revision A's attempt had stopped.

Revision A's third ``make signoff`` ran from 04:08:50 to 05:47:05 and
exited 0. Its lane's sign-off run took 20 minutes, the top's 69 (the deck's
639 windows most of it), and the own checks 8. Each of its three lane runs
gave SIGNOFF PASS with lane-a-08's figures (+29.5 ps of setup, +5.2 ps of
hold, 0.26% of drop), and the top's run gave top-a-41's::

    SIGNOFF PASS lue_lane-a: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF OPEN lue_top-a (not signed off): 29 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults

with +14.5 ps of setup at SS, +10.0 ps of hold at FF, 16.0 ps of port skew,
the drop analysis at 2.57% on VDD and 2.42% on VSS at the lanes' centre
nodes under its 'tool:' row, and the deck on the same 639 windows.
``runs/signoff.csv`` came out unchanged. Every own check passed: the final
timing gates and flat timing below, the top's drop without the lanes'
centre nodes (0.516% and 0.466%) and with each lane on its own pins (0.690%
and 0.671%), the clock-tree reports, the hand-off SDC of each mode and
corner, equivalence with the RTL, the scan shift through 6 and 56 chains,
the four-state reset run and the SLVT share. With revision A's netlists in
the tree, revision B's two proofs against them then passed (11 and 10 s)::

    make -f tests/gate/Makefile equiv-revisions LEVEL=lue_lane STAGE=6_final
    make -f tests/gate/Makefile equiv-revisions LEVEL=lue_top STAGE=6_final

The sign-off command was version 1.6d, as in every earlier run, so its drop
analysis was tried again and its 'tool:' row stands. The layouts are those
of lane-a-08, top-a-41, lane-b-08 and top-b-08 by every figure of the
sign-off reports and of the flow; CI on e1ab1bb, from an empty clone,
rebuilt revision A's final DEF and netlist of both levels byte for byte to
this run's.

Final timing gates
------------------

Worst slack in ps from the flow's own extraction of each final layout, the
top's after its timing ECO (``make timing_gate``, the same figures in
``make signoff`` and in CI for revision A):

==========  ========  ========  ========  ========  ========  ========  ========  ========
Layout      Func SS   Func SS   Func FF   Func FF   Shift SS  Shift SS  Shift FF  Shift FF
            setup     hold      setup     hold      setup     hold      setup     hold
==========  ========  ========  ========  ========  ========  ========  ========  ========
lane A      +22.46    +15.16    +201.00   +8.32     +5045.89  +15.16    +5478.95  +8.32
top A       +5.18     +23.41    +190.60   +10.09    +667.27   +23.41    +790.53   +10.09
lane B      +39.65    +18.12    +216.44   +4.40     +5172.57  +18.12    +5538.95  +4.40
top B       +12.00    +24.31    +197.97   +9.79     +669.06   +24.31    +786.37   +9.79
==========  ========  ========  ========  ========  ========  ========  ========  ========

Every gate passed. Hold at FF binds everywhere, as expected at the fast
corner. The tops' FF hold after the ECO's threshold swaps is +10.09 and
+9.79 ps, against +10.0 and +9.7 ps at sign-off. The SS functional figures
equal those that CI had gated before (top A +5.18 and +23.41 ps).

Flat timing
-----------

The flat block's worst slack in ps (``make flat_timing``, lanes linked as
netlists with their extracted wires):

==========  ========  ========  ========  ========  ========  ========  ========  ========
Revision    Func SS   Func SS   Func FF   Func FF   Shift SS  Shift SS  Shift FF  Shift FF
            setup     hold      setup     hold      setup     hold      setup     hold
==========  ========  ========  ========  ========  ========  ========  ========  ========
A           +5.2      +23.4     +190.6    +8.8      +667.3    +23.4     +790.5    +8.8
B           +12.0     +24.3     +198.0    +9.5      +669.1    +24.3     +786.4    +9.5
==========  ========  ========  ========  ========  ========  ========  ========  ========

Every gate passed. The worst hold at FF lies inside a lane in both
revisions and equals that of the lane timed alone in the same script
(+8.8 and +9.5 ps between registers, where the lane's own final report, with
its ports, reads +8.32 and +4.40 ps).

The gates seen failing
----------------------

Flat timing on revision A's layout with a copy of the constraints whose
shift clocks run at 1 ns instead of 10 ns (SS only, ``--constraints`` on the
copy, ``--out build/flat/a-fault``) failed and exited 1::

    PASS setup func slow: +5.2 ps
    PASS hold func slow: +23.4 ps
    FAIL setup shift slow: -7673.6 ps, and signoff/pending has no row flat_setup_lue_top-a-shift-slow
    PASS hold shift slow: +23.4 ps
    flat timing FAILED: 1 of the flat block's worst slacks below zero and not listed

The slack gate on a copy of lane B's FF report with its worst hold set to
-1.00 ps failed and exited 1::

    PASS setup lue_lane-b-routed-fast: +216.44 ps
    FAIL hold lue_lane-b-routed-fast: -1.00 ps, and signoff/pending has no row flow_hold_lue_lane-b-routed-fast

Not checked
-----------

The flat-timing gate holds the flat block only. The sessions that time the
top with the lanes' views and the lane alone stay figures, since the
sign-off command judges both. The records of flat timing before d4a26b6
(``flat-timing-a.rst``) show misses that the script then passed.
