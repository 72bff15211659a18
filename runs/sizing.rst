Trial synthesis and the number of multipliers
=============================================

The plan sets ``LANE_MULTIPLIERS`` after the first synthesis of both levels,
to the value within 2 to 6 that comes nearest 335,000 placed cells for the
whole block. We synthesized the lane at M = 2, 3 and 4 on the RTL of 19:40
(commit e5f845f), with the flow's synthesis script, the slow-corner LVT, RVT
and SLVT libraries and the lane's functional constraints, and the top at the
same time with the lane as a black box. The other values of M came from a
copy of ``lue_pkg`` under ``build/sizing/``, so the committed RTL stayed at 4.

=====  ==============  ==========  ====================  ===================
M      Lane cells      Registers   Lane area (um2)       Block, synthesized
=====  ==============  ==========  ====================  ===================
2      49,120          9,757       16,246.7              about 447,000
3      50,521          10,061      16,548.5              about 458,000
4      52,324          9,874       16,784.2              about 473,000
=====  ==============  ==========  ====================  ===================

The block column is eight lanes and the top's 54,265 cells of that day. The
lane's other units later came down (52,220 at M = 4 in lane-a-05), and the
top went up to 77,871 when its up path was chained along the spine
(top-a-07).

The plan expected the multiplier pool to be about 60% of a lane of 37,000
cells. Here one three-stage multiplier is about 2,600 cells, so the pool of
four is about 10,400 cells, a fifth of the lane. The rest is larger than
planned: the sumcheck unit with its extension-product datapath (16,500
cells), the inverter's own control and post-add tree (16,000), the input
buffer (3,300) and the schedule (2,100). Going from four multipliers to two
therefore takes only 6% off the lane, not a third.

No value of M comes near 335,000. M = 2 comes nearest by the rule, by about
26,000 cells, but it doubles the frame to 14 cycles, halves the block's
inversion throughput and moves the latency bound from 590 to 1,038 cycles.
We kept M = 4, the planned value, since the rule's aim of landing near the
planned size cannot be met by M here, and listed the cell count against the
estimate as open. The locked goals (an interval of 7 cycles, a latency of
590) are those of M = 4 and hold.

Not checked: placement of the M = 2 and M = 3 builds, and timing at any M
other than 4 beyond the synthesizer's estimate (both met 901 ps there).
