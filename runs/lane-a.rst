Lane, revision A: floorplan and placement
=========================================

The lane was built from ``designs/lue_lane.json`` with ``make lane``. Runs
lane-a-01 and lane-a-02 used the lane RTL of 19:25 (58,702 cells), lane-a-03
and lane-b-01 the working tree of 19:39, next to commit e5f845f (52,324 cells,
9,874 registers, 16,784 um2 with the eight memories).

Floorplan
---------

The first synthesized lane had about twice the standard-cell area that the
plan assumed, so the plan's 148 x 163 um lane would have started near 80%.
We sized the lane and the outline from the synthesized area instead. The
floorplan check reads the area at the floorplan stage, after the scan swap and
the taps: 8,520 um2 of cells and 9,292 um2 of memories.

A lane width w gives both lane heights from their utilizations, with a core
inset of 0.864 um at the sides and 0.81 um at top and bottom:

* A at 58%: (w - 1.728)(h_A - 1.62) = 17,812 / 0.58
* B at 64%: (w - 1.728)(h_B - 1.62) = 17,812 / 0.64

The outline is 4w + 3 x 8.016 + 2 x 1.728 wide and 2 h_A + s_A + 1.08 high,
at 1.6:1. B gives up about a tenth of A's height and is 2 h_B + s_B + 1.08
high. The side
pins need a band of about 39 um that both spines cover, counted from the north
edge, so s_B = 39 + h_A - h_B. These fix w, and the sizes are then taken to
the grids (widths on 0.048 um, heights on 0.27 um rows, lane corners on
0.144 um, and the two outlines 5 x 8.64 um apart so that the side pins keep
their tracks):

==================  ============  ============
Figure              A             B
==================  ============  ============
Lane                169.248 x     169.248 x
                    186.84 um     169.29 um
Utilization         57.4%         63.4%
Spine               65.34 um      57.24 um
Outline             704.496 x     704.496 x
                    440.10 um     396.90 um
Ratio               1.601         (9.8% less
                                  height)
Side pin band       39.69 um      39.69 um
                    from 186.84   from 186.84
                    um below the  um below the
                    north edge    north edge
==================  ============  ============

The memories keep the arrangement of the plan: a column memory and a prefix
memory down each side with their pin edges turned inward (MY on the west side),
the other two column memories back to back in the middle of the far edge, and
the two counter banks below them. Revision B's shorter lane takes the same
placement, with 13.6 um left under the prefix memories.

Placement
---------

lane-a-01 missed by 116 ps, because the placement stage of the flow repairs
only slew and capacitance. The worst path ran from the sumcheck's counter into
the counter banks' select registers, across the lane:

::

    Startpoint: u_sumcheck.count[0]$_DFFE_PP_
    Endpoint: g_bank[1].u_bank.select_low_read_plus$_SDFF_PP0_
     5   12.8  150.1  131.2  484.6 v rebuffer2937/Y (INVx1_ASAP7_75t_R)
                            -116.0   slack (VIOLATED)

We added setup repair after detailed placement (``flow/common/place_repair.tcl``),
followed by another legalization. Hold repair waits for the clock tree.

==========  ==========  ==========  ===========  ======
Run         WNS (ps)    TNS (ns)    Cells        SLVT
==========  ==========  ==========  ===========  ======
lane-a-01   -116.1      -4.62       63,919       10.3%
lane-a-02   +13.2       0           63,322       14.2%
lane-a-03   +17.5       0           56,556       13.5%
lane-b-01   +10.2       0           56,739       13.5%
==========  ==========  ==========  ===========  ======

The scan swap rebuilt all 9,874 flops as SDFH, and the stitcher made six
chains of 1,645 and 1,646 flops. ``make check`` passes all 40 items on
lane-a-03 and on lane-b-01.

The check was also run on a copy of the floorplan with ``up_busy`` moved to the
west edge, the west column memory turned to R0 and the wrong top routing layer
given. It failed, as it should:

::

    FAIL  routing layers M2 to M7 (wanted M6)
    FAIL  every lane pin on the edge toward the spine ({'south': 579, 'west': 1})
    FAIL  u_sumcheck.g_column\[0\].u_ram.u_macro (N) has its pin edge at x 0.86 toward the logic
    FAILED: 4 failed

Its utilization item failed too, because that copy was made from an older
floorplan.

Not checked
-----------

The clock tree, routing, IR drop and DRC were not run on these layouts. The
lane's abstract and its timing views are written from the placed lane, so the
top does not yet see the lane's clock latency. The lane RTL changed again
after lane-a-03, and each change moves the area by a few percent, so the sizes
must be derived once more when the RTL settles.
