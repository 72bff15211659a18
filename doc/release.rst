Release 1.0
===========

Release 1.0 of Niteroia-LUE is commit f552d81. It holds both revisions of the
block, A (704.496 x 440.10 um) and B (704.496 x 388.26 um, the southern tenth
given up), each as the routed top ``lue_top`` with its eight hardened lanes
``lue_lane``. The release run of 27 December built both revisions from a
clean clone and judged them with the sign-off command
(``runs/release-1.0.rst``): revision A on commit 12873fc, and revision B on
f552d81, which fixes the fault that the run's first attempt at revision B
found (the lane's settings reached the top's tree builder). The fix leaves
revision A's stages as they were, so f552d81 builds both revisions as
released.

The release is **not signed off**. Both lanes give SIGNOFF PASS. Both tops
give SIGNOFF OPEN, with every check passing but the drop analysis, whose row
in ``signoff/pending`` starts with 'tool:' (see Known limitations).

Contents
--------

The commit holds everything that builds the release:

=========================  ===================================================
Folder                     What it holds
=========================  ===================================================
``rtl/``                   the RTL of both levels, frozen at commit a9359a6
``constraints/``           the functional and shift SDC of each level
``flow/``                  the floorplans, hooks and stages of the layout
``signoff/``               the sign-off configuration of each level, the
                           specification's limits and outline goals, and the
                           pending list
``tb/``, ``tests/``,       the benches, unit tests, reference model and the
``model/``                 gate-level checks
``scripts/``               the project's own checks and reports
``tools/``                 the tool bindings, the synthesis script and their
                           versions
``doc/``                   the specification, interface, integration notes,
                           design review, this note, the layout pictures and
                           both tops' pin orders (``doc/pins/``)
``runs/``                  the records of the runs that decided the design
=========================  ===================================================

The hand-off of each revision is built, not committed: ``make handoff
REVISION=a`` and ``make handoff REVISION=b`` write 17 views for each level
under ``build/handoff/<revision>/<level>/`` (DEF, GDS, netlist, LEF, pin
order, Liberty and SPEF at the slow, typical and fast corners, and a plain SDC
for each of the functional and shift modes at each corner). Revision B's
folder also holds the pin comparison with revision A and the logs of both
levels' proofs against revision A. ``doc/integration.rst`` says what each
view is and what the block expects of the chip.

Status at release
-----------------

From the release run of 27 December (revision A 12:19 to 14:34 on 12873fc,
revision B 15:44 to 17:05 on f552d81):

==============  ===============  ==========  ==========  ==============  ================
Layout          Sign-off         Setup, SS   Hold, FF    Drop            Placed cells
==============  ===============  ==========  ==========  ==============  ================
lane A          SIGNOFF PASS     +29.5 ps    +5.2 ps     0.26%           60,078
top A           SIGNOFF OPEN     +14.5 ps    +10.0 ps    2.57% (open,    110,687
                (ir)                                     'tool:')
lane B          SIGNOFF PASS     +42.4 ps    +6.6 ps     0.29%           60,473
top B           SIGNOFF OPEN     +19.9 ps    +9.7 ps     3.04% (open,    110,214
                (ir)                                     'tool:')
==============  ===============  ==========  ==========  ==============  ================

The layouts and hand-off views are byte for byte those of runs lane-a-08,
top-a-41, lane-b-08 and top-b-08 (the GDS files but for their date stamps),
whose records in ``runs/`` describe them. Every own check passed in both
revisions: the top's drop without the lanes' centre nodes and with each lane
on its own pins, the clock trees at every corner, flat timing, the hand-off
SDC timed alone, equivalence with the RTL, the scan shift, the four-state
reset run, the SLVT share, and for revision B the pin comparison and both
levels' proofs against revision A.

Known limitations
-----------------

* **Drop analysis of the top** (``signoff/pending``, 'tool:'): the sign-off
  command (1.6d) puts each lane's whole current on one node at the lane's
  centre, on M1, which is no wire of the top, and reads 2.57% on VDD and
  2.42% on VSS on revision A and 3.04% and 2.80% on revision B there. The
  project's own checks stand in: the same analysis without those nodes
  (``make top_drop``) and with each lane's current on its own supply pins
  (``make top_drop_spread``), both under the top's 1.5% (A 0.52% and 0.47%, and 0.69% and 0.67%; B 0.68% and 0.82%, and
  0.78% and 0.59%).
* **Rule deck sampled**: the sign-off command runs the deck on a random draw
  of each level's windows. The draws of the earlier runs and of this release
  run passed; the rest of each die is unchecked (counts in the README).
* **Narrow setup margin of the top**: top A meets setup at SS by 5.2 ps in
  the flow's own extraction and 14.5 ps at sign-off. The worst paths are deep
  single-cycle logic (``runs/top-setup-paths.rst``).
* **Two surviving mutants** (``lue_sumcheck_ctl`` start clear and
  ``lue_batch_inverter`` query flag) are neither caught by a bench nor proved
  equal (``tb/README.rst``).
* **Timing models** of the top leave out path exceptions given with
  ``-through`` or ``-to`` points, so they can be tighter than the block.
* **Memories** are the kit's placeholder macros; their layout, timing and
  power are estimates.
* **Cell count** is about 1.76 times the plan's estimate (591,311 placed
  cells in revision A against about 335,000).
* Revision A's half of the release run ran on 12873fc. It was not run again
  on f552d81, whose Makefile fix changes no setting that a stage of revision
  A reads; the top's content stamps of revision A came out unchanged there,
  and CI's flow on the following commit rebuilt revision A's final DEF and
  netlist byte for byte (``runs/release-1.0.rst``).
* CI builds revision A only; revision B is built and judged by ``make
  signoff REVISION=b`` and ``make handoff REVISION=b``.
* **Own timing gates at release 1.0**: flat timing recorded its slacks
  without failing on them, and CI's slack gate read each level's final
  timing in the functional mode at SS only. Both gate from commit d4a26b6
  on, which changes no layout stage; the layouts that it builds from a fresh
  clone pass both gates in both revisions (``runs/timing-gates.rst``).

Rebuilding
----------

The build needs the sign-off command ``signoff`` (1.6d),
OpenROAD-flow-scripts in ``$FLOW_HOME`` with the ASAP7 platform, and the
tools that ``tools/README.rst`` lists. From a clean clone (the tag
``release-1.0`` names the commit)::

    git checkout f552d81
    make signoff REVISION=a THREADS=4 SIGNOFF_JOBS=12
    make signoff REVISION=b THREADS=4 SIGNOFF_JOBS=12
    make handoff REVISION=a
    make handoff REVISION=b

Revision B's sign-off compares its pins and netlists with revision A's, so A
comes first in the same tree. The layout steps repeat byte for byte at four
threads; the GDS files differ only in their date stamps.
``scripts/compare_handoff.py OLD NEW`` compares two builds' hand-off folders
file by file. The release run took 2 h 15 min for revision A and 1 h 21
min for revision B on 15 cores, but revision B's lane stages were current
from the run's first attempt, which built them in a few minutes.
