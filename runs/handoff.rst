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

Not checked
-----------

* CI builds revision A only, so the comparison of B's pins and the proof of
  B's netlists run in ``make signoff REVISION=b`` and by hand, not in CI.
* The top's timing models were compared with the block only through the
  worst slacks above, not path by path.
* The lane's view sessions time the lane alone from its SDC without
  ``set_driving_cell``, so its input ports switch with no slew. Their worst
  hold reads -2.05, -1.31 and -0.50 ps at slow, typical and fast (at fast,
  ``dn_data[60]`` into ``u_input.data[60]``, the only path read), where the
  lane's own sign-off run, with the driving cell, passes with +5.2 ps. In
  place, the lanes' inputs are timed by the top's sign-off (+10.0 ps of
  hold at FF) and by flat timing (+26.0 ps into the lanes at FF).
* The SDC files in the hand-off source the sign-off command's SDC
  procedures, which the chip's timing setup must provide or replace.
