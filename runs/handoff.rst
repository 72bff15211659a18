Hand-off of both revisions
==========================

After top-a-41 and top-b-08 the hand-off still lacked three things that chip
integration asks for. The top had no LEF, Liberty or SPEF of its own (only
the lane did), no pin order was written, and the two revisions' netlists had
each been proved equal to the RTL but not to each other. We added them on the
final layouts of lane-a-08, top-a-41, lane-b-08 and top-b-08. No layout
changed, so the sign-off runs of those layouts stand.

The top's views
---------------

``make final_views LEVEL=lue_top`` writes the top's abstract and, in one
session for each corner, its extracted wires and timing model from the
ECO's final database. Each session reads the lanes' views of its own corner
and the functional SDC without ``set_driving_cell``. The worst internal
slacks in those sessions agree with the flow's final report (+5.18 ps on
top-a-41) and with sign-off's hold figures (+10.0 and +9.7 ps at FF):

=========  ==================  ==================  ==================  ==================
Corner     A setup (ps)        A hold (ps)         B setup (ps)        B hold (ps)
=========  ==================  ==================  ==================  ==================
slow       +5.17               +22.87              +11.38              +21.95
typical    +138.57             +16.57              +139.66             +15.44
fast       +195.71             +10.09              +204.15             +9.79
=========  ==================  ==================  ==================  ==================

The writer warned that path exceptions given with ``-through`` or ``-to``
points are left out of the models, so the models can be tighter than the
block. It also noted that the lanes' tied ``dn_lane_id`` pins are constant
inside the model, and that it guessed the resistance of the topmost via,
which the platform's LEF omits. The three SPEF files come from the one set of
extraction rules that the platform has, so they carry the same wires, and
only the cells' Liberty differs between corners. The lines are in
``tools/logs/views_top.txt``.

Pin orders and their comparison
-------------------------------

``scripts/pin_order.py`` reads a routed DEF and lists every signal pin with
its edge, place along the edge, layer and offsets from the north-west
corner. ``make pin_compare`` writes both tops and compares them, and the
results are committed in ``doc/pins/``::

    die A 704.496 x 440.100 um, B 704.496 x 388.260 um
    north   118 pins, 0 moved
    west    259 pins, 0 moved
    east    422 pins, 0 moved
    south    94 pins, 0 moved
    PASSED: 893 pins of A, 893 of B, 0 differences

On the kept edges every pin has the same layer and the same offsets from the
north-west corner. The ring pins keep their order and their offsets from the
west edge on B's south edge, 51.84 um higher. With one west pin of B moved
down by a track (``fault-pins``), the comparison fails on that pin. The test
command now also checks that the flow writes revision A's order as
committed.

Equivalence of the two revisions
--------------------------------

``make -f tests/gate/Makefile equiv-revisions`` proves revision B's layout
netlist of a level against revision A's. Scan is held off (``scan_en`` at 0)
and ``scan_out`` is taken off both, because the two layouts stitch their
chains in different orders. The registers are paired by the checker. Both
proofs passed in under a minute each:

========  ==============================  =================================
Level     Netlists                        Result
========  ==============================  =================================
lue_lane  lane-b-08 against lane-a-08     equal, the 8 macros compared at
                                          their pins
lue_top   top-b-08 against top-a-41       equal, the 8 lanes compared at
                                          their pins
========  ==============================  =================================

Together the two proofs cover the whole block, since the lane proof covers
what the top proof takes as boxes. With the gate before the ``up_valid``
register changed in B's lane (``fault-equiv-revisions``), the proof fails
with no answer and names that register as differing. It does not reach a
plain "not equivalent" as the proof against the RTL does, because the
registers of two layouts are paired by guesses rather than by name. The
checker's lines are in ``tools/logs/revisions_equiv.txt``.

Stand-alone SDC files
---------------------

Until now ``make handoff`` copied ``constraints/<level>/*.sdc``. The
functional and shift files of both levels source the sign-off command's SDC
procedures and take every port budget from ``at_mean_arrival``, which a
chip's timing setup does not have. Once the tree is built, that procedure
returns ``-clock CLOCK -reference_pin PIN`` for the register whose clock
arrives nearest the mean over the corners loaded in the session. Before the
tree it returns ``-clock CLOCK`` alone. Sign-off loads one corner a session,
and the pick then changes with the corner. On lane-a-08 it is
``u_inverter.u_buffer.g_row[0].row_data[157]`` at slow,
``u_sumcheck.u_mul.slot_b[7][22]`` at typical and
``u_inverter.u_buffer.g_row[0].row_data[184]`` at fast, and sign-off's own
sessions also picked a different register at each corner. The hand-off therefore needs one SDC for
each mode and corner.

``make handoff_sdc`` writes them with ``flow/common/write_handoff_sdc.tcl``,
one session of the place-and-route shell for each mode and corner. A session
reads the kit's libraries and memories of its corner (for the top, the lanes'
views of that corner too), the final database (for the top the ECO's, so the
target wants ``ECO=1``) and the hand-off SPEF of the corner. It then sets the
built-tree flag, reads the mode's source constraints in sign-off's order,
propagates the clocks and writes the result with ``write_sdc
-no_timestamp``. Every budget then names its register as a pin object, and
every delay is a plain number. The files go into the level's final folder as
``<level>_<mode>_<corner>.sdc``, six for each level.

``scripts/handoff_sdc_lint.py`` accepts a file only if every statement is an
SDC command whose brackets call nothing but object queries, with no Tcl
variable and a plain number in each port delay. A missing or empty file, or
one without ``create_clock``, fails too. Both ``make handoff_sdc`` and
``make handoff`` run it. ``make handoff`` now copies the listed views alone
(DEF, GDS, netlist, LEF, pin order, Liberty and SPEF of each corner, SDC of
each mode and corner) through ``scripts/handoff_views.py``, which fails on
any missing or empty one. The folder's ``views.sdc``, which also sources the
procedures, is no longer handed off.

=================================  ====================  ========================
Item                               Before                After
=================================  ====================  ========================
SDC files of the top               3 (``func.sdc``,      6 (one a mode and
                                   ``shift.sdc`` and     corner)
                                   ``mode_func.sdc``)
``source`` lines                   1 in each of func     none
                                   and shift
Calls of ``at_mean_arrival``       2 (top), 1 (lane)     none
Port delays of the top, func       20 commands, each     1,774 commands, each
                                   with ``{*}$core``     with a number and a pin
=================================  ====================  ========================

``make handoff_sdc_check`` then times the hand-off netlist alone.
``scripts/handoff_sdc_check.tcl`` reads the final netlist, the SPEF of the
corner, the kit's libraries, the lanes' views (for the top) and the written
SDC, with no database and nothing of the sign-off command, and reports the
worst setup and hold slack. ``scripts/handoff_sdc_check.py`` runs it beside
the flow's own report (``flow/common/report_timing.tcl``, which now takes
``TIMING_CORNER``) on the final database with the source constraints in
sign-off's order. It fails on a difference over 0.5 ps, a missing figure or
file, a session that fails or takes over 30 minutes, and any message of the
session other than the note on the lanes' tied pins and the note that the
netlist was linked from Liberty alone. We ran, on commit 4f97814 with two
threads, on 27 December between 07:31 and 07:37 UTC::

    make handoff_sdc handoff_sdc_check LEVEL=lue_lane REVISION=a THREADS=2
    make handoff_sdc handoff_sdc_check LEVEL=lue_lane REVISION=b THREADS=2
    make handoff_sdc handoff_sdc_check ECO=1 LEVEL=lue_top REVISION=a THREADS=2
    make handoff_sdc handoff_sdc_check ECO=1 LEVEL=lue_top REVISION=b THREADS=2

Each level took one to two minutes. All four passed, each with its last line
``PASSED: 12 figures within 0.5 ps``. The worst slacks in ps, the flow's
report first (two decimals) and the hand-off session second:

=========  =====  ========  =========  =========  ======  ========  ========  ======
Run        Mode   Corner    Setup,     Setup,     Diff.   Hold,     Hold,     Diff.
                            flow       hand-off           flow      hand-off
=========  =====  ========  =========  =========  ======  ========  ========  ======
top-a-41   func   slow      +5.18      +5.175     -0.005  +23.41    +23.406   -0.004
top-a-41   func   typical   +129.69    +129.689   -0.001  +16.57    +16.571   +0.001
top-a-41   func   fast      +190.60    +190.601   +0.001  +10.09    +10.092   +0.002
top-a-41   shift  slow      +667.27    +667.274   +0.004  +23.41    +23.406   -0.004
top-a-41   shift  typical   +747.46    +747.463   +0.003  +16.57    +16.571   +0.001
top-a-41   shift  fast      +790.53    +790.526   -0.004  +10.09    +10.092   +0.002
top-b-08   func   slow      +12.00     +12.001    +0.001  +24.31    +24.311   +0.001
top-b-08   func   typical   +135.17    +135.166   -0.004  +15.44    +15.436   -0.004
top-b-08   func   fast      +197.97    +197.974   +0.004  +9.79     +9.792    +0.002
top-b-08   shift  slow      +669.06    +669.056   -0.004  +24.31    +24.311   +0.001
top-b-08   shift  typical   +744.36    +744.356   -0.004  +15.44    +15.436   -0.004
top-b-08   shift  fast      +786.37    +786.367   -0.003  +9.79     +9.792    +0.002
lane-a-08  func   slow      +22.46     +22.464    +0.004  +15.16    +15.157   -0.003
lane-a-08  func   typical   +159.52    +159.520   +0.000  +14.11    +14.110   +0.000
lane-a-08  func   fast      +201.00    +201.004   +0.004  +8.32     +8.325    +0.005
lane-a-08  shift  slow      +5045.89   +5045.886  -0.004  +15.16    +15.157   -0.003
lane-a-08  shift  typical   +5322.13   +5322.128  -0.002  +14.11    +14.110   +0.000
lane-a-08  shift  fast      +5478.95   +5478.952  +0.002  +8.32     +8.325    +0.005
lane-b-08  func   slow      +39.65     +39.655    +0.005  +18.12    +18.124   +0.004
lane-b-08  func   typical   +161.88    +161.881   +0.001  +9.71     +9.709    -0.001
lane-b-08  func   fast      +216.44    +216.443   +0.003  +4.40     +4.400    +0.000
lane-b-08  shift  slow      +5172.57   +5172.571  +0.001  +18.12    +18.124   +0.004
lane-b-08  shift  typical   +5411.40   +5411.399  -0.001  +9.71     +9.709    -0.001
lane-b-08  shift  fast      +5538.95   +5538.947  -0.003  +4.40     +4.400    +0.000
=========  =====  ========  =========  =========  ======  ========  ========  ======

Every difference is the rounding of the flow's report. At the slow corner in
the functional mode the flow's report gives the same figures as the final
reports of the four runs (+5.18 and +23.41 ps on top-a-41, +12.00 and +24.31
on top-b-08), although those read ``mode_func.sdc`` after ``func.sdc``.
Setup in shift is bound by the one-period limit on the ring crossings at the
top and by the tester's 4 ns budget at the lane.

We saw each check fail once, on the same commit's scripts:

* The lint on a copy of the top's ``func.sdc`` found 29 problems, the first
  ``line 29: 'source' is no SDC command``.
* ``scripts/handoff_views.py`` on a copy of lane A's final folder without
  its pin order, with an empty typical SPEF and the source ``func.sdc`` in
  place of the slow functional SDC failed with ``FAILED: lue_lane, 5
  problems in 17 views``.
* With every ``-reference_pin`` taken out of top A's slow functional SDC,
  so that the budgets count from the clock edge at the port, as before the
  tree, the check read -528.946 ps of setup and -481.113 ps of hold and
  failed. With 28 ps of setup uncertainty on ``clk`` in place of 27, it read
  +4.175 ps and failed on setup (-1.005 ps) alone.
* With one reference register misspelt, the session stopped on
  ``set_input_delay: -reference_pin names nothing`` and the check failed.
  With no SDC file in the folder it failed on ``missing or empty``.

The whole hand-off
------------------

With the SDC files in place, ``make handoff`` ran for both revisions on 27
December, in the tree that holds lane-a-08, top-a-41, lane-b-08 and
top-b-08::

    make handoff REVISION=a THREADS=2      (commit 07bd9b5, 87 s)
    make handoff REVISION=b THREADS=4      (commit c9c42de, 75 s)

Each copied the 17 views of each level into ``build/handoff/<revision>/``
after writing the pin orders and the twelve SDC files again, and found every
SDC file plain::

    PASSED: 6 SDC files stand alone
    PASSED: lue_lane, 17 views in .../build/handoff/b/lue_lane
    PASSED: lue_top, 17 views in .../build/handoff/b/lue_top
    PASSED: 893 pins of A, 893 of B, 0 differences

For revision B the target also compared both tops' pins and proved both
levels' netlists equal to revision A's, with the proofs' logs beside the
views (``lue_lane_revisions.log``, ``lue_top_revisions.log``). Both proofs
passed. The pin orders and their comparison came out line for line as those
in ``doc/pins/``, apart from the header, which names the build folders
instead of the runs.

A lane's views from a new checkout
----------------------------------

To see whether the README alone is enough to build a level's views, we
cloned the repository afresh (commit 07bd9b5) with an empty ``build/`` and
an empty home folder and ran the README's line for the lane::

    make route final final_views LEVEL=lue_lane THREADS=4

It failed at once, because the route stage copied the clock tree's database
without building it::

    cp: cannot stat '.../build/lue_lane-a/results/asap7/lue_lane/base/4_cts.odb': No such file or directory

Commit e850579 makes the clock tree's database a prerequisite of the route
stage, so the same line now builds the lane from synthesis. With that change
in the same clone, the line ran from 09:16 to 09:22 on 27 December (368 s),
and
``make handoff_sdc LEVEL=lue_lane`` then wrote the six SDC files in 20 s. The
final DEF and netlist are byte for byte those of lane-a-08. The README now
also says that the top's targets need the lane's final views first. We did
not repeat this for the top, whose flow CI runs from an empty clone.

Not checked
-----------

* CI builds revision A only, so the comparison of B's pins and the proof of
  B's netlists run in ``make signoff REVISION=b`` and as their own make targets, not in
  CI.
* The top's timing models were compared with the block only through the
  worst slacks above, not path by path.
* The lane's view sessions time the lane alone from its SDC without
  ``set_driving_cell``, so its input ports switch with no slew. Their worst
  hold reads -2.05, -1.31 and -0.50 ps at slow, typical and fast (at fast,
  ``dn_data[60]`` into ``u_input.data[60]``, the only path read), where the
  lane's own sign-off run, with the driving cell, passes with +5.2 ps. In
  place, the lanes' inputs are timed by the top's sign-off (+10.0 ps of
  hold at FF) and by flat timing (+26.0 ps into the lanes at FF).
* Sign-off's own sessions extract the wires again and picked other
  reference registers than the hand-off's. On top-a-41 at the slow corner,
  on the hand-off's wires, the clock of sign-off's pick for ``clk``
  (``u_round_sum.part_a[3][124]``) arrives 0.84 ps (early) and 0.96 ps
  (late) after that of the hand-off's (``u_total_inverter.norm0[1][22]``),
  and for ``clk_ring`` the two differ by 0.31 and 0.51 ps. We compared the
  hand-off's slacks with the flow's report only, not with sign-off's, and
  did not run the sign-off command on the written SDC files.
* We did not run ``make handoff`` itself, because it rewrites the pin orders
  in the final folders and fills ``build/handoff/``. Its copy script passed
  on lane A's final folder copied into a folder of our own (17 views) and
  failed on the faulty copy above.
* CI does not run ``make handoff_sdc`` or ``make handoff_sdc_check``.
