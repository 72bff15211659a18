Timing ECO, revision B's top
============================

Revision B's top, routed at 01:48 (run top-b-03), missed setup at the slow
corner by 45.1 ps after detailed routing, on the round sums and the final
rounds' products. Hold was met at both corners. The miss lies in a handful
of cells on a few hundred paths. We repair those cells on the routed
database and route only their nets again, rather than routing the whole top
once more.

::

    u_round_sum.chain_data[1][219]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1325.40 1370.49  -45.09 (VIOLATED)
    u_final_rounds.m_word[3][2][26]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1311.12 1344.27  -33.15 (VIOLATED)
    u_final_rounds.m_word[1][2][26]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1311.21 1344.34  -33.13 (VIOLATED)

Running it
----------

::

    make eco LEVEL=lue_top REVISION=b
    make final timing_final ECO=1 LEVEL=lue_top REVISION=b
    python3 scripts/slack_gate.py --report build/lue_top-b/timing_final.txt --name lue_top-b-routed
    python3 scripts/drc_gate.py --name lue_top-b \
        --report build/lue_top-b/reports/asap7/lue_top/eco/5_route_drc.rpt

``make eco`` runs ``flow/common/eco.tcl`` on the routed variant's
``5_route.odb`` and writes ``6_1_fill.odb`` and ``6_1_fill.sdc`` of the flow
variant ``eco``. The flow's final report and GDS steps then make
``6_final.*`` there. The target runs again only when the routed database,
the constraints, the script, the lane's views or the margins change
(``ECO_SETUP_MARGIN``, 20 ps, and ``ECO_HOLD_MARGIN``, 5 ps). With ``ECO=1``,
``final`` copies the eco variant's ``6_final.{def,gds,v}`` and
``timing_final`` reads its database and SPEF. The whole target took under two
minutes with four threads, of which the detailed route took 14 s.

The stage
---------

The script starts from ``5_route.odb``, the detailed route with its filler
cells. The platform lays no metal fill, so the routed variant's
``6_1_fill.odb`` is a byte copy of it. Both corners' libraries are read as the
flow reads them (the kit's cells, the memories and the lane's views), with the
level's ``func.sdc``, the clock tree marked as built and propagated clocks.
The kit's extraction rules hold one model, so the wires are extracted once
and the file is read for each corner.

Setup is repaired first, then hold. Every cell that kept its master and its
place is then locked for legalization, so only new and resized cells can
move, and each net whose pins changed, or whose cells were resized or moved,
loses its wires. The incremental global route takes those nets, the detailed
route wires them, and the fillers and supply connections go back in. The
make rule copies ``6_1_fill.sdc`` to ``6_final.sdc``, because the variant has
no ``5_route.sdc`` for the flow's copy step.

The script's own lines in the log (``logs/asap7/lue_top/eco/5_eco.log``):

::

    cells changed or added: 302
    nets routed again: 720

Those are the 185 cells resized for setup (120 up, 7 down and 58 to another
threshold voltage), the 107 hold buffers and the 21 cells resized for hold,
some of which setup had resized already. No cell moved in legalization. The
router ended with no violation, antenna checks found none, and every net is
routed. A rule check of the whole final database found no violation either,
as on the routed one. The router's lines are kept in ``tools/``.

Results
-------

Slacks are in ps, from ``make timing_final`` (slow corner, functional mode,
the flow's extraction) except the fast-corner hold, which was timed by
hand in a session with the fast libraries alone and the same constraints
(``build/eco-b/corner_timing.tcl``).

=========================  ============  ============
Figure                     Routed        ECO
=========================  ============  ============
Setup WNS, slow            -45.1         +9.5
Setup TNS, slow            -329.0        0
Hold WNS, slow             +24.9         +26.5
Hold WNS, fast             +8.9          +10.1
Router violations          0             0
Cells                      106,137       106,244
Design area (um2)          241,321       241,333
SLVT share of the cells    18.7%         18.7%
=========================  ============  ============

::

    u_ingress.in_ready$_DFF_P_/D (SDFHx3_ASAP7_75t_SL) 1298.88 1289.36    9.53 (MET)
    u_ingress.ready_q$_DFF_P_/D (SDFHx1_ASAP7_75t_SL) 1300.20 1289.32   10.88 (MET)
    u_final_rounds.m_word[1][2][28]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R) 1327.06 1312.33   14.74 (MET)

    PASS setup lue_top-b-routed: +9.53 ps
    PASS hold lue_top-b-routed: +26.54 ps
    PASS router DRC lue_top-b: no violation

No endpoint missed the 5 ps hold margin before the ECO, but the hold repair
still padded endpoints that it judged too close, the worst of them scan
shift paths (``SI`` pins), with 107 buffers. The eco netlist was proved equal
to the RTL by the flow's equivalence check, with the lanes compared at their
pins and ``scan_en`` held low. The scan shift check passed on all 56 chains,
and the reset X check passed, both with revision B's routed lane as the
block. These three were run by hand with ``OUT`` pointed at
``build/eco-b/gate``, because the gate Makefile names its netlist by stage
alone, and a run with ``VARIANT=eco`` would leave the eco netlist where a
later routed run of revision B would take it as up to date.

Setup margin
------------

We tried four setup margins on the same routed database. Each run took
under two minutes. "ECO session" is the slack that the script reports after
the route, with both corners loaded.

======  =======  ===========  ===========  ============
Margin  Resized  Nets routed  ECO session  Final report
======  =======  ===========  ===========  ============
5       58       389          +1.5         +0.3
10      86       461          +6.5         +2.2
15      136      607          +10.5        +4.6
20      185      720          +14.7        +9.5
======  =======  ===========  ===========  ============

Routing the changed nets took 3.5 to 5.2 ps from what the repair reached. The
rest of the gap is on one path, from ``in_data`` to ``u_ingress.in_ready``.
The port budgets in ``func.sdc`` are set against a reference register near
the mean clock arrival at every loaded corner. With both corners loaded the
ECO takes ``u_final_rounds.t_word[6][0][20]`` (the routed variant's SDC has
``u_round_sum.part_a[7][214]``), and the final report, with the slow corner
alone, takes a register whose latency is 509.0 ps. The same port path
therefore reads 5 ps worse in the report than in the ECO, while the register
paths agree to the hundredth (+14.74 in both). Sign-off times one corner at
a time, like the report. We therefore keep 20 ps, which leaves 9.5 ps there.

The runs at 5, 10 and 15 ps were made with a first version of the script
that also told the repair to move no existing cell and not to place the die
again, with options that only our router has. At 20 ps both versions resized
the same 185 cells and ended at the same slacks, so the committed script
leaves them out.

Not done or not checked
-----------------------

* Sign-off's timing was not run. Its run folder is shared and revision
  A's sign-off was running, so every slack above is the flow's extraction
  and timer.
* Revision A was not touched.
* The router did not stop on a pin without an access point, which the
  closing notes report after an ECO on routed blocks, so the script has no
  step for it. If it happens, those nets' wires must be destroyed as well and
  the detailed route run again.
* After ``make final ECO=1``, a plain ``make final`` or ``make timing_final``
  keeps the eco variant's copies until the routed variant's files are newer
  than them, because the copy and the report in ``route.mk`` and the
  Makefile go by date alone. Remove ``build/lue_top-b/final/`` and
  ``timing_final.txt`` to switch back.
* ``build/lue_top-b/final/`` now holds the eco variant's files, and
  ``timing_final.txt`` its report. The routed report is kept as
  ``build/eco-b/timing_final_routed.txt``.
