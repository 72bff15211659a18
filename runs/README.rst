Run records
===========

Each run below was made with ``make`` from the project's root, four threads a
run. Slacks are the functional mode at the slow corner (SS, 0.63 V, 100 C),
with 5% derates, 27 ps setup and 8 ps hold uncertainty, and the scan flops and
clock gates in place. At placement the clocks are ideal, so hold there only
says that no path is short by construction. Area is the standard cells and
macros as the placer reports them. DRC is the detailed router's count of
violations, where the run was routed.

==========  ============  ==========  ==========  ========  ===============  ========  ===========
Run         Stage         WNS (ps)    TNS (ns)    Hold      Overflow         DRC       Area (um2)
==========  ============  ==========  ==========  ========  ===============  ========  ===========
lane-a-01   placement     -116.1      -4.62       +6.1      not run          not run   not recorded
lane-a-02   placement     +13.2       0           +1.2      not run          not run   not recorded
lane-a-03   placement     +17.5       0           +5.5      not run          not run   18,179
lane-b-01   placement     +10.2       0           +3.6      not run          not run   18,117
lane-a-04   placement     +18.6       0           +11.0     not run          not run   18,086
lane-a-04   clock tree    +15.1       0           +21.7     not run          not run   17,977
lane-a-04   global route  +10.7       0           met       210 edges        not run   18,250
lane-a-05   placement     +21.0       0           +5.9      not run          not run   18,189
lane-a-05   clock tree    +15.0       0           +18.5     not run          not run   18,045
lane-b-02   placement     +20.5       0           -5.9      not run          not run   18,086
lane-b-02   clock tree    +16.4       0           +18.5     not run          not run   18,106
lane-b-03   placement     +21.7       0           +3.2      not run          not run   18,188
lane-b-03   clock tree    +11.8       0           +15.1     not run          not run   18,056
top-a-01    placement     -281.2      -80.78      +27.4     not run          not run   264,674
top-a-02    placement     -12.6       -0.039      +24.4     not run          not run   264,889
top-a-02    clock tree    -2.5        -0.009      +24.3     not run          not run   264,498
top-a-02    global route  -203.9      -63.2       met       18,848 edges     not run   265,944
top-a-03    placement     +25.0       0           +30.0     not run          not run   265,028
top-a-03    clock tree    -10.5       -0.116      +22.9     not run          not run   264,473
top-a-04    placement     +8.8        0           +29.8     not run          not run   264,796
top-a-04    clock tree    -56.0       -1.77       +22.7     not run          not run   264,343
top-a-04    global route  -197.0      -46.5       met       56,054 edges     not run   265,798
top-a-05    placement     +7.9        0           +29.1     not run          not run   264,980
top-a-05    clock tree    -60.6       -0.92       +21.4     not run          not run   264,496
top-a-05    global route  -328.4      -48.3       met       78,533 edges     not run   266,512
top-a-06    placement     +29.9       0           +29.2     not run          not run   265,169
top-a-06    clock tree    +9.2        0           +23.4     not run          not run   264,549
top-a-06    global route  -367.7      -39.7       met       37,546 edges     not run   266,440
top-a-07    placement     +18.6       0           +26.3     not run          not run   267,204
top-a-07    clock tree    +14.6       0           +18.5     not run          not run   266,773
top-a-07    global route  -23.0       -0.028      met       3,033 edges      not run   268,067
top-b-01    placement     +8.8        0           +26.9     not run          not run   241,006
top-b-02    placement     -5.5        -0.006      +26.9     not run          not run   243,490
lane-a-04   routed        +28.5       0           +7.7      210 edges        0         18,250
lane-a-05   global route  +13.3       0           met       455 edges        not run   18,292
lane-a-05   routed        +24.2       0           +9.0      455 edges        0         18,292
lane-b-04   routed        +8.0        0           met       583 edges        1         not recorded
lane-a-06   routed        +15.7       0           +21.7     314 edges        0         18,277
lane-b-05   routed        +23.2       0           +24.7     391 edges        0         18,382
top-a-08    global route  -184.0      -17.1       met       3,249 edges      not run   not recorded
top-a-09    global route  -115.5      -14.6       met       2,497 edges      not run   not recorded
top-a-10    global route  failed      failed      failed    GRT-0232         not run   not recorded
top-a-11    routed        -9.4        -0.031      +27.6     1,631 edges      0         267,677
top-a-12    routed        +7.0        0           +22.9     3,772 edges      0         267,847
top-b-03    routed        -45.1       not read    +24.9     31,541 edges     0         241,321
top-b-03    ECO           +9.5        0           +26.5     31,541 edges     0         not recorded
lane-a-07   routed        +23.6       0           +24.9     839 edges        0         18,333
top-a-13    routed        -15.6       not read    +26.2     6,335 edges      0         268,133
top-a-14    routed        +3.3        0           +21.2     7,647 edges      0         267,963
lane-b-06   routed        +15.1       0           +24.3     1,034 edges      0         18,301
top-a-15    ECO           +10.0       0           +25.2     5,874 edges      0         268,161
top-a-16    ECO           -25.1       not read    +24.5     not recorded     not read  not recorded
top-a-17    ECO           +10.0       0           +25.2     5,874 edges      0         268,161
top-b-04    ECO           -44.0       not read    +19.4     58,497 edges     0         241,621
lane-a-08   routed        +22.5       0           +15.2     649 edges        0         18,304
top-a-27    ECO           -88.4       not read    +20.0     not recorded     not read  not recorded
top-a-28    ECO           -13.4       not read    +26.4     not recorded     not read  not recorded
top-a-29    ECO           -6.7        -0.029      +26.5     7,042 edges      0         268,162
top-a-30    ECO           -26.2       not read    not read  7,042 edges      not read  not recorded
top-a-31    ECO           -32.4       not read    +26.0     not recorded     not read  not recorded
top-a-32    ECO           -32.4       not read    +26.0     not recorded     not read  not recorded
top-a-33    ECO           -22.1       not read    not read  not recorded     not read  not recorded
top-a-34    ECO           -16.9       not read    not read  7,042 edges      not read  not recorded
top-a-35    ECO           -23.4       not read    +26.4     not recorded     not read  not recorded
top-a-36    ECO           -6.7        -0.029      +26.5     7,042 edges      0         268,162
top-a-37    ECO           -44.3       not read    +26.5     not recorded     not read  not recorded
lane-b-07   routed        +14.6       0           +16.6     1,008 edges      0         18,333
top-b-05    routed        -63.5       not read    not read  57,822 edges     0         not recorded
top-b-05    ECO           failed      failed      failed    57,822 edges     800       not recorded
top-b-06    global route  -3.7        -0.011      met       4,049 edges      not run   241,543
top-b-06    ECO           +14.0       0           +24.4     4,049 edges      0         241,927
top-a-38    ECO           +0.4        0           +23.6     7,042 edges      0         268,162
lane-b-08   routed        +39.7       0           +18.1     931 edges        0         18,371
top-a-39    global route  -152.7      -12.695     met       4,863 edges      not run   not recorded
top-a-39    ECO           +12.2       0           +23.6     4,863 edges      0         not recorded
top-a-40    ECO           -23.2       not read    +22.4     4,863 edges      0         not recorded
top-a-41    ECO           +5.2        0           +23.4     4,863 edges      0         268,470
top-b-07    global route  -16.5       -0.954      met       6,958 edges      not run   not recorded
top-b-07    ECO           +12.0       0           +24.3     6,958 edges      0         241,616
top-b-08    ECO           +12.0       0           +24.3     6,958 edges      0         241,616
==========  ============  ==========  ==========  ========  ===============  ========  ===========

From the clock tree on, clocks are propagated. At global route the slacks are
those of the flow's own report, which times both corners, and hold is met
after the flow's hold repair. A routed row gives the final layout's slack at
the slow corner with the flow's own extraction (``make timing_final``). Overflow counts the gcell edges that exceed the
router's adjusted capacity; on every one of them tracks are still free.

Runs lane-a-08 and top-a-41 are the latest of revision A, and lane-b-08
and top-b-08 of revision B, all routed with no router violation. The lane
of A (52,220 cells and 10,004 registers at synthesis, 60,078 placed) passed
its seventh whole sign-off run, and lane-b-08 its first. Top-a-41 (110,458
cells placed) meets setup by 5.2 ps at SS in the flow's own extraction
after its timing ECO, and top-b-08 by 12.0 ps. SLVT stands at 12.9% of
lane A's cells, 20.5% of top A's and 14.3% of block A's, and at 17.4%,
23.1% and 18.5% in revision B. The runs from top-a-18 to top-a-38 are
described in ``clock-tree-a.rst`` and ``top-a.rst``, revision B's lane-b-07,
top-b-05 and top-b-06 in ``revision-b.rst``, and the upper straps, the bump
plan and the clock-slew fixes of top-a-39 to top-a-41, lane-b-08, top-b-07
and top-b-08 in ``upper-grid.rst``, with their sign-off runs. The hand-off
of these four layouts, with the top's own views, the pin orders and the
proofs of revision B's netlists against A's, is in ``handoff.rst``. It
changed no layout. ``clean-signoff.rst`` records ``make signoff`` of
revision A from a clean checkout, which rebuilt lane-a-08 and top-a-41 byte
for byte, and the rebuild of lane-b-08 and top-b-08 in the same tree. The ECO rows
give the flow's own final figures, and "not read" where the run was judged
before its final report or its report was not kept.
Earlier, lane-a-05 and top-a-07 were the first runs of the RTL with the up
path chained along the spine; top-a-07 missed by 23.0 ps at global route.

Run top-b-01 placed revision B (704.496 x 396.90 um, RTL of 20:41) on the
lanes of lane-b-02. Its floorplan check passes, including the pins' offsets
from the north-west corner, which equal those of top-a-03 to the nanometre.
Run lane-b-03 took the lane of commit a0cae66 to its clock tree (63.4% at the
floorplan), and top-b-02 placed the top RTL of 21:41, whose round sums and
egress now run along the spine column by column (78,034 cells and 17,172
registers at synthesis). Its check passes.

The records that decided something:

* ``lane-a.rst``: the lane's floorplan from its synthesized area, and setup
  repair at placement (lane-a-01 to lane-a-03, lane-b-01);
* ``lane-cts.rst``: the lane's clock tree and global route, and why its views
  are now taken after the tree (lane-a-04, lane-b-02);
* ``top-a.rst``: the top on the derived outline, the paths that miss, its
  global route, hard blockages in the channels, and fences for the side pins'
  registers, which were tried and taken out (top-a-01 to top-a-05);
* ``release-1.0.rst``: the release run of release 1.0, both revisions built
  from a clean clone of commit 12873fc and judged by the sign-off command,
  with their hand-off compared file by file with the earlier one;
* ``timing-gates.rst``: each level's final timing gated in both modes at
  SS and FF, and flat timing gated on slack, with both revisions built again
  from a fresh clone at d4a26b6 and judged by the sign-off command;
* ``outline-signoff.rst``: the whole sign-off runs of all four release
  layouts under the outline goals of the RTL freeze, and the rule deck's
  draws with the distinct windows they checked;
* ``clock-slew.rst``: the clock-tree report's slew limit at the slow,
  typical and fast corners in both modes, with the worst pin of each on
  lane-a-08, lane-b-08, top-a-41 and top-b-08 (none over 60 ps);
* ``top-setup-paths.rst``: the twenty worst setup endpoints of top-a-41 and
  top-b-08 at SS on sign-off's parasitics, with the cell and wire share of
  each path, and the down bus's worst paths;
* ``mutant-survivors.rst``: the three surviving mutants of the top's draw,
  one proved equal at the top's ports, two kept as weaknesses.
