Integration notes
=================

Niteroia-LUE is delivered as one hard macro, ``lue_top``, with the eight lane
partitions inside it. The prover chip carries four of them beside its NTT and
hash arrays. This page lists what the block expects of the chip around it.
The ports and the protocol are in the interface document.

Views
-----

Each revision is delivered as a routed database (DEF), GDS, an abstract LEF,
one Liberty view for each corner, the final netlist, SPEF for each corner, an
SDC for each mode at each corner and the pin order. ``make handoff`` collects
them under ``build/handoff/`` and adds the comparison of revision B's pins
with revision A's. It fails if any of these views is missing or empty.

The top's views are written from the layout after its timing ECO, one session
for each corner, and each reads the lanes' views of the same corner. The
timing models leave out the path exceptions that name ``-through`` or ``-to``
points, so they can be tighter than the block itself. Their worst internal
slacks match the block's own runs:

=========  ===================  ===================
Corner     Revision A, setup    Revision B, setup
           and hold (ps)        and hold (ps)
=========  ===================  ===================
slow       +5.2, +22.9          +11.4, +22.0
typical    +138.6, +16.6        +139.7, +15.4
fast       +195.7, +10.1        +204.2, +9.8
=========  ===================  ===================

These figures come from the views of runs top-a-41 and top-b-08.

Constraints
-----------

The SDC files are plain SDC and need no procedure or file of ours. Each is
written by the timer from the final layout, one file for each mode and corner
(for example ``lue_top_func_slow.sdc`` and ``lue_top_shift_fast.sdc``). The
port budgets count from the clock arrival at one register of the block, the
one whose clock arrives nearest the mean of all registers at that corner, and
each input and output delay names it with ``-reference_pin``. That register
differs between corners, so the chip must time each corner with the file of
that corner. In revision A's top at the slow corner it is
``u_total_inverter.norm0[1][22]$_DFFE_PP_/CLK`` for ``clk``, and the budget of
``in_data`` (405 ps) is counted from its clock arrival, not from the edge at
the clock pin.

The files also set a BUFx4 driver and a 10 fF load on every port, which
model the neighbours for the block alone. The chip's own environment
replaces them. The functional files hold ``scan_en`` and ``test_mode`` at 0,
and the shift files hold both at 1.

Clocks
------

=========  ========  =====================================================
Clock      Period    Notes
=========  ========  =====================================================
clk        901 ps    core; the block's tree starts at the north pin
clk_ring   10 ns     register ring; asynchronous to clk
=========  ========  =====================================================

In scan shift both clocks run at 10 ns. The chip must not stop ``clk`` while
the block is in an operation, because the batch schedule is fixed in cycles.

Resets
------

``rst_n`` and ``rst_ring_n`` are active low and may be asserted and released
asynchronously. The minimum lengths are 16 ``clk`` cycles and 4 ``clk_ring``
cycles. After ``rst_n`` is released the block clears its memories and takes no
beat for up to 300 cycles. Either reset may be applied alone. ``test_mode``
and ``scan_en`` must be held low in functional use.

Neighbours
----------

* The ingress source (west) drives ``in_*`` from registers, with its output
  delay at most 405 ps, and takes ``in_ready`` within 405 ps. It must meet the
  beat deadlines inside a batch, or the batch is dropped and flagged.
* The commitment engine (east) takes every egress beat in the cycle it is sent.
  There is no back-pressure. Its input delay budget is 360 ps.
* The challenge source (east) drives a one-cycle ``chal_valid`` pulse, with up
  to 450 ps of delay, only after it has received both beats of a round.
* The register ring (south) is a daisy chain on ``clk_ring`` with a budget of
  4 ns each way. The block is one node with a latency of one cycle.

Pins
----

Ingress pins are on the west edge and egress and challenge pins on the east
edge, all inside the band of height that both revisions' spines cover. No west
or east pin lies in the southern tenth of the outline. Clocks, resets and scan
are on the north edge and the ring on the south edge. In revision B the west,
east and north pins keep their offsets from the north-west corner and the ring
pins keep their order and their offsets from the west edge on the new south
edge.

The pin order of each revision, one line for each of the 893 signal pins with
its edge, place in the order, layer and offsets from the north-west corner,
is in ``doc/pins/lue_top_a.txt`` and ``doc/pins/lue_top_b.txt``, and the
comparison of the two in ``doc/pins/comparison.txt``. They are written by
``make pin_compare`` from the routed layouts of runs top-a-41 and top-b-08
(118 pins on the north edge, 259 on the west, 422 on the east and 94 on the
south), and no pin differs. The test command checks that the flow still
writes revision A's order as committed.

Power
-----

The block is fed at a regular array of bump sites on M9, which the chip's bump
plan must match. M8 and M9 carry power inside the block's outline and must not
be used by chip routing there. The chip may route over the block on no layer
below M8. The static drop budget is 2% of the supply on each rail, of which
the block uses 1.5% in its top and 0.5% in its lanes.
