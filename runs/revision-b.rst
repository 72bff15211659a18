Revision B rebuilt
==================

Revision B had last been routed before the lane's grid change, the top's
clock-port repeaters and the ECO's trunk and threshold steps. Both levels
were built again from the RTL of the freeze, four threads a run. The runs
after these, lane-b-08 and top-b-08, are in ``upper-grid.rst``, and so are
the pictures of revision B's layouts.

Lane (lane-b-07)
----------------

The lane of 169.248 x 167.13 um routed with no router violation, 1,008
gcell edges over the global router's adjusted capacity, and the flow's final
report at SS reads +14.6 ps of setup and +16.6 ps of hold (60,492 cells,
13.5% SLVT). Its views were written one corner a session, as revision A's.

The clock-tree report (``make clock_tree LEVEL=lue_lane REVISION=b``) finds
23 clock pins over the kit's 60 ps at SS. The worst is
``clkbuf_4_5__f_clk/A`` at 68.0 ps, 62 um from ``clkbuf_leaf_7_clk``, a
BUFx12 that also drives eight other loads, three clock gates among them; the
rest are on that net and on the leaves below the clock gate whose output is
``_011166_``, where the tree builder put a BUFx8 at the gated tree's root
(revision A's lane has a BUFx12 there and meets at 58.1 ps). Two scratch
runs from the placement came out worse. With BUFx12 as the only tree buffer
127 pins were over (91 ps), since the builder then used fewer buffers and
longer wires. With every clock wire over 40 um buffered after the tree, 39
pins were over (80.5 ps), the skew at the registers rose from 19 to 218 ps,
and hold repair added 4,208 buffers. The miss is open under
``flow_clock_slew_lue_lane-b``.

Top (top-b-05, top-b-06)
------------------------

Top-b-05 took revision A's top settings unchanged. Global routing left
57,822 gcell edges over the adjusted capacity, nearly all horizontal, in the
spine between x = 224 and 576 um, and the routed layout read -63.5 ps at
SS. The ECO then changed or moved 9,521 cells and routed 19,137 nets again,
its router ended with 800 violations, and the extraction refused the layout for its shorts:

::

    [INFO DRT-0199]   Number of violations = 800.
    [ERROR RCX-0577] 329 faults of the layout; no parasitics are kept.

The platform holds a quarter of every layer's tracks back from global
routing. B's spine is 52.92 um high and carries the buses along it on M2,
M4 and M6; above M3 no cell pin needs access. Top-b-06 therefore holds back
10% on M4 to M7, set just before global routing (``flow/lue_top/route_spine.tcl``,
revision B only), so that placement still judges congestion as before, and
the ECO's incremental route reads the same settings.

=========================  ==============  ==============
Figure                     top-b-05        top-b-06
=========================  ==============  ==============
Edges over, global route   57,822          4,049
Setup at global route      not read        -3.7 ps
Router violations          0               0
Setup, routed              -63.5 ps        -9.5 ps
Setup after the ECO        failed          +14.0 ps
Hold after the ECO (SS)    failed          +24.4 ps
=========================  ==============  ==============

Setup and hold are the flow's own at SS (``make timing_final ECO=1``);
the ECO session's hold at FF is +8.9 ps. The ECO resized 38 cells, added
128 hold buffers, and 7,711 cells in all changed their master or place
(14,358 nets routed again), and the threshold swaps after it found nothing
left to mend. B's clock root drives one branch of 6.3 um, so
the trunk step adds no repeater. The top's clock tree meets the kit's 60 ps
at SS (worst 51.8 ps at a leaf), with 548.4 to 613.7 ps of insertion at
the top's registers.

Project checks on the routed netlists of B, all passed: equivalence with
the RTL at both levels, the scan shift through the lane's 6 chains and the
top's 56, the four-state reset run at both levels, the floorplan checks,
and the SLVT share (lane 13.4%, top 25.6%, block 15.7%).

Lane sign-off
-------------

The lane's first whole run of revision B (``signoff run signoff/lue_lane.toml
-D revision=b -j 10 --record``, 16:10 to 16:31 on 26 December, commit
bb24be9) took lane-b-07:

::

    PASS  slack        36 of 36 items passed, 201 s
    PASS  lvs          7 of 7 items passed, 231 s
    PASS  clocks       10 of 10 items passed, 660 s
    PASS  drc          3 of 3 items passed, 886 s
            note: the deck ran on 58 of the die's 289 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1335 s
    SIGNOFF PASS lue_lane-b: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

A second draw of the deck's windows (``--only drc --seed 2``), 58 windows of
the 289 drawn again, passed too (1,042 s).

Setup is met with 24.0 ps and hold with 9.2 ps, the drop is 0.31% against
the lane's 0.5%, clock-pin slew at TT is 29.6 ps, and the lane draws
80.4 mW in the bench's workload. Sign-off judges clock slew at TT only,
so the project's own 60 ps at SS stays open for this lane as above.

Flat timing
-----------

``make flat_timing REVISION=b`` (both netlists, each lane's parasitics by
path) on top-b-06 and lane-b-07:

=====  ======  =========  ========  ===================================
Mode   Corner  Setup      Hold      Against the views
=====  ======  =========  ========  ===================================
func   slow    +13.6 ps   +22.8 ps  setup 0.4 ps and hold 1.6 ps worse,
                                    both inside a lane
func   fast    +174.1 ps  +8.9 ps   equal
=====  ======  =========  ========  ===================================

The worst setup path lies inside a lane, 1.0 ps worse at the top than in
the lane alone; paths between the levels are within 1.8 ps of the views.

Top sign-off
------------

The top's first whole run of revision B (``signoff run signoff/lue_top.toml
-D revision=b -j 10 --record``, 16:31 to 18:00 on 26 December, commit
bb24be9) took top-b-06 with lane-b-07's views:

::

    PASS  slack        36 of 36 items passed, 843 s
    PASS  mutants      2 of 2 items passed, 1244 s
    PASS  lvs          7 of 7 items passed, 1623 s
    OPEN  ir           0 of 2 items passed, 1625 s
            fail drop/VDD: 4.6467 % (at most 1.5), 32.5 mV at u_lane_4 (440.874, 303.297) [open: tool: ...]
            fail drop/VSS: 5.1866 % (at most 1.5), 36.3 mV at u_lane_5 (440.874, 85.347) [open: tool: ...]
    PASS  clocks       16 of 16 items passed, 2388 s
            note: 2 listed registers are not held to the mean arrival
    PASS  routing      6 of 6 items passed, 2528 s
    PASS  drc          3 of 3 items passed, 5195 s
            note: the deck ran on 554 of the die's 2769 windows; --seed draws others
    SIGNOFF OPEN lue_top-b (not signed off): 28 passed; open: ir; not applicable: frozen, antenna, rebuilt, faults, record

Setup is met with 17.7 ps at SS and hold with 8.8 ps at FF on sign-off's
extraction, port skew is 10.5 ps without the two listed ingress registers,
and clock-pin slew at TT is 33.3 ps. As on revision A, the only failure is
the drop analysis, which puts each lane's current on one node (the 'tool:'
row). The project's own drop checks miss on B:

::

    make top_drop REVISION=b
    FAIL VDD: 2.091% (14.64 mV) at FILLER_803_4851 M1 (262.7640, 217.3500), at most 1.5%, over 319714 nodes
    FAIL VSS: 2.045% (14.31 mV) at g_collect\[1\].u_collect.data\[214\]$_DFF_P_ M1 (87.9390, 168.4800), at most 1.5%, over 319714 nodes
    make top_drop_spread REVISION=b
    FAIL VDD: 2.901% (20.31 mV) at u_lane_6 (618.1380, 303.2970), at most 1.5%; 8 lanes at 80.4 mW each, spread over at least 16213 pin nodes
    FAIL VSS: 2.938% (20.57 mV) at u_lane_7 (618.1380, 85.3470), at most 1.5%; 8 lanes at 80.4 mW each, spread over at least 16213 pin nodes

The first sits at the spine's edges in line with the lanes' centres, as on
A; the second, with each lane's current on its own pins, is about twice A's
VDD figure. B's die is 11.8% lower with the same lane power, and its bump
plan gives 486 VDD and 459 VSS feed points against A's 594 and 510. Both
stand open in ``signoff/pending``; the bump plan of both revisions needs a
study of its own (``runs/top-a-signoff.rst``).
