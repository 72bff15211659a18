Lane, revision A: routing and sign-off
======================================

The lane was taken from its clock tree to a routed database and GDS with
``make route final final_views LEVEL=lue_lane``. Run lane-a-04 routed the
global route of 20:01 (lane RTL of commit 2a808b4). The lane was synthesized
and placed again at 21:20 (lane-a-05, commit a0cae66) while that route ran, so
the layout that went to sign-off is lane-a-05's. Its global and detailed
routes run in a flow variant of their own (``results/asap7/lue_lane/routed``)
on a copy of the clock tree stage, so that a later run of the earlier stages
leaves the routed layout and its netlist whole. The router's own lines for
these runs are kept in ``tools/logs/lane_route_a.txt``.

The DEF, GDS and netlist are in ``build/lue_lane-a/final/`` (``lue_lane.def``,
``lue_lane.gds`` and ``lue_lane.v``), where ``signoff/lue_lane.toml`` reads
them. The lane's LEF and one Liberty view for each corner lie beside them,
written from the routed layout with extracted wires. The top reads them with
``LANE_VIEWS=build/lue_lane-a/final``.

Global route
------------

Global routing left 210 gcell edges over the router's adjusted capacity in
lane-a-04 and 455 in lane-a-05, by about one track each, with tracks still free on
every one of them. Nearly all of them are on M6 over the middle of the far
edge, across the two counter banks and the lower end of the inner column
memories. The memories block M1 to M4, so M6 is the only horizontal layer
there, and the inner column memory 2 faces west while 405 of its 863 pin
connections lead to logic east of the stack. The rest lie along the west pin
edge of counter bank 0. The router's own estimate puts the tightest spot at
111% of what detailed routing can fill, with 1.6% of the lane above 100%.

We tried a smaller capacity reserve on the two upper layers (0.15 on M5 and
0.10 on M6 in place of 0.25), since they carry no cell pins. The count fell to
12 edges, but the estimate rose to 122% with 6.1% of the lane above 100%,
because the demand moved to the pin edges. We kept the reserve of 0.25 and let
detailed routing judge. The overflow stays open, and its cure lies in the
macro placement.

Detailed route
--------------

The first detailed route of lane-a-04 ended with 379 violations. All but one
were at the west pin edge of counter bank 0 (x = 76.2 um): spacing and shorts
on M4, and shorts on M5 and M6 right at the pins. The banks' M4 pins stand
0.144 um apart. Bank 0's pin edge lies on the M5 tracks (pin centre at
76.236 um, track 1,588 of the 0.048 um grid), so the router entered its pins
from above, and the stubs of neighbouring pins collided. Bank 1's pin edge
(92.984 um) lies between M5 tracks, and its pins, entered on M4, routed
clean. Extraction in the final report then refused the layout, with 91 faults
counted.

``flow/common/route_pin_access.tcl`` puts a 0.072 um M5 blockage over each
bank's pin edge for the detailed route, so both banks are entered on M4. The
final report deletes it before the DEF is written. With it the router left one
violation in both lane-a-04 and lane-a-05: 0.032 um of M4 spacing between the
obstructions of the inner column memories 2 and 3, which stand back to back at
x = 84.592 and 84.624 um. No wire can mend that, and the sign-off routing check
does not count it (``router_violations`` 0). The memories should abut or keep
a full spacing.

IR drop
-------

The first sign-off run read 0.999% of drop on VDD and 1.039% on VSS, twice the
lane's share of 0.5%, both at the centre of counter bank 1 (88.80, 83.86 um).
The memories' grid joins a macro's M4 rails only where a lane strap crosses
it, and at the lane's 5.4 um strap pitch an 8.36 um bank gets one pair of M5
straps. Sign-off takes the bank's 2 mW at its centre.

::

    fail drop/VDD: 0.99886 % (at most 0.5), 6.99 mV at g_bank[1].u_bank.u_ram.u_macro (88.804, 84.24)
    fail drop/VSS: 1.0393 % (at most 0.5), 7.28 mV at g_bank[1].u_bank.u_ram.u_macro (88.804, 83.856)

``flow/common/route_bank_straps.tcl`` adds a macro grid over the two banks
before global routing: M5 strap pairs every 1.35 um, joined to the banks' M4
rails and the lane's M6 straps. In our own analysis with the memories' power
alone, bank 1's drop fell from 2.48 to 0.67 mV. The second sign-off run read
0.476% on VDD and 0.481% on VSS (3.37 mV), now at clock leaf buffers in the
logic and no longer at the banks. That passes, with 0.13 mV to spare.

::

    drop/VDD: 0.47643 % (at most 0.5), 3.33 mV at clkbuf_leaf_69_clk (133.38, 100.98)
    drop/VSS: 0.481 % (at most 0.5), 3.37 mV at clkbuf_leaf_54_clk (74.682, 99.09)

Timing and clocks
-----------------

Hold was repaired at both corners at global route, with a margin of 10 ps
(1,724 buffers in lane-a-05). Sign-off extracts the wires afresh and times
each mode and corner on its own.

At sign-off the clock pins see at most 35.0 ps of slew at the typical corner
(limit 60 ps), with 24.2 ps of skew and 226 ps of latency. Setup and hold
hold in both modes at every corner. The worst figures of the functional mode
are these:

==========  ==========  ==========
Corner      Setup (ps)  Hold (ps)
==========  ==========  ==========
SS          +24.2       +17.3
TT          +179.6      +14.6
FF          +227.0      +9.0
==========  ==========  ==========

Results
-------

Both sign-off runs read the whole configuration with four threads. The first
ran on lane-a-04's layout, the second on lane-a-05's with the bank straps.

======================  ===================  ===================
Figure                  First run            Second run
======================  ===================  ===================
Layout                  lane-a-04            lane-a-05
Router markers          1 (379 without the   1
                        blockage)
Routing check           0                    0
DRC (flow's deck)       0                    0
Setup, SS (ps)          +28.5                +24.2
Hold, FF (ps)           +7.7                 +9.0
Clock slew, TT (ps)     30.3                 35.0
IR drop, VDD / VSS      0.999% / 1.039%      0.476% / 0.481%
Power (mW)              79.7                 79.9
Placed cells            59,585               60,167
Wire length (um)        563,000              580,004
Checks failed           gatesim, equiv,      gatesim, structure
                        rtl, structure, ir,
                        record
======================  ===================  ===================

In the first run equiv and rtl failed because the layout and the netlist no
longer matched: the synthesized netlist of 21:20 had the new multiplier cut
(after level 4), and 279 of its registers had no partner in the layout of
lane-a-04. The second run on lane-a-05 proves the routed netlist equal to the
synthesized one and the synthesized one to the RTL. The record check had no
row for the lane, and the second run wrote ``runs/signoff.csv`` with
``--record``.

Third run
---------

A third whole run on the same layout began with ``signoff/pending`` holding
rows for the two checks that had failed. By then the configuration allowed
``dn_info[15:12]`` as unread (the down bus defines no field there), and the
top's inverse path judged its assertions only after the reset. The gate-level
runs from a random and an all-ones start, which had stopped at 0 ns on such an
assertion with the synthesized netlist as well as the routed one, now passed,
and so did every other check. The run still ended in FAIL, on the two pending
rows under which nothing failed any more:

::

    fail pending/unread_input: nothing fails under the pending row lue_lane:structure:unread_input: remove the row
    SIGNOFF FAIL lue_lane-a (not signed off): 26 passed; failed: gatesim, structure; not applicable: frozen, antenna, rebuilt, levels, goals, faults

Those rows are gone, and ``signoff/pending`` now lists only the router's
marker between the two column memories, under a key of the project's own. Its
figures equal those of the second run, and the record check passed.

Failed or not checked
---------------------

No whole run was made after the stale rows went, so the lane has no PASS on
record yet. A short run of the structure check alone could not start, since
another run of the lane held the sign-off folder.

The global route overflow of 455 edges is open, as said above, and so is the
0.032 um gap between the column memories. The IR drop passes by 0.13 mV only,
with the memories' power as the specification gives it. The top was not
routed, so the lane's routed views are not yet tried at the top, and flat
timing across the levels was not run.


Fourth run: sign-off passed
---------------------------

After the [[allow]] entry for ``dn_info[15:12]`` (commit c3a637d), the
assertion guard for random starts (commit 8d96d08) and the removal of the
stale rows from ``signoff/pending`` (commit c8dd8d9), the whole run on the
same routed layout passed, with ``signoff run signoff/lue_lane.toml -j 4`` on
commit 6141988:

::

    PASS  structure    7 of 7 items passed, 56 s
    PASS  grid         7 of 7 items passed, 67 s
    PASS  design       14 of 14 items passed, 73 s
    PASS  lvs          7 of 7 items passed, 236 s
    PASS  parasitics   3 of 3 items passed, 428 s
    PASS  electrical   13 of 13 items passed, 428 s
    PASS  slack        36 of 36 items passed, 430 s
    PASS  corners      11 of 11 items passed, 430 s
    PASS  crossings    2 of 2 items passed, 438 s
    PASS  bench        4 of 4 items passed, 529 s
    PASS  equiv        6 of 6 items passed, 531 s
    PASS  routing      6 of 6 items passed, 575 s
    PASS  exceptions   3 of 3 items passed, 876 s
    PASS  constrained  19 of 19 items passed, 876 s
    PASS  clocks       10 of 10 items passed, 876 s
    PASS  sdc          20 of 20 items passed, 876 s
    PASS  rtl          6 of 6 items passed, 1287 s
    PASS  coverage     3 of 3 items passed, 1347 s
    PASS  gatesim      2 of 2 items passed, 1440 s
    PASS  macros       15 of 15 items passed, 1470 s
    PASS  power        3 of 3 items passed, 1553 s
    PASS  ir           2 of 2 items passed, 1679 s
    PASS  drc          3 of 3 items passed, 1995 s
    PASS  mutants      2 of 2 items passed, 2000 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    N/A   goals        no [[goal]] has a bound
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS lue_lane-a: 28 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults
    figures: bench_count_queries_per_cycle=8 bench_inverse_interval_cycles=7 ben
    ch_inverse_latency_cycles=570 bench_cycles=20127 synth_cells=52212 die_area_
    um2=31622 core_area_um2=31026 cell_area_um2=8902.2 wire_length_um=5.8e+05 po
    wer_mw=79.871 period_ns=0.901 setup_slack_ns=0.02421 hold_slack_ns=0.009016 
    timed_endpoints=43048 exceptions=4 excepted_endpoints=0

Abutted memories and denser M5 straps
-------------------------------------

The router's one marker went once the two inner column memories abut
(lane-a-06, no router violation). The fifth whole run on that layout failed
only on the drop, at two clock buffers at the end of a row beside a counter
bank, which the 18 nm M2 rails fed from one side:

::

    fail drop/VDD: 0.51243 % (at most 0.5), 3.59 mV at clkbuf_leaf_146_clk (94.554, 100.44)
    fail drop/VSS: 0.52657 % (at most 0.5), 3.69 mV at _074136_ (94.608, 100.17)

The lane's M5 straps now stand 2.7 um apart instead of 5.4 um (lane-a-07).
The flow's own estimate fell from 1.38% to 0.57%, the overflow at global
route rose from 314 to 839 edges, and the lane still routed with no
violation. The sixth whole run, on commit 2ed4ddc's layout, passed:

::

    PASS  ir           2 of 2 items passed, 1729 s
    PASS  drc          3 of 3 items passed, 2365 s
    SIGNOFF PASS lue_lane-a: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================  ===========  ===========
Figure              lane-a-05    lane-a-07
==================  ===========  ===========
Setup (ps)          +24.2        +28.5
Hold (ps)           +9.0         +9.2
Drop (%)            0.48         0.36
Clock slew (ps)                  27.9
Clock skew (ps)                  20.2
Power (mW)          79.9         80.5
Placed cells        60,167       60,038
Wire length (um)    580,004      587,459
==================  ===========  ===========

The record check had no figures to compare, since the run wrote them anew
with ``--record``; it stands as not applicable in this run.

Seventh run: lane-a-08
----------------------

lane-a-08 rebuilt the lane from the sources of the RTL freeze with the
source lists of commit 5ab2dc3 (52,220 cells at synthesis) and the grid
change of commit 824a0a9, which leaves out the 153 supply vias within
0.2 um of a memory's signal pin edge, after the top's fourth sign-off run
had found 64 M4 end-spacing markers there in every lane. The flow's final
report reads +22.5 ps of setup and +15.2 ps of hold at SS, with no router
violation, and the via that had stood 35 nm from the pin wire at
(101.23, 110.11) is gone from the stream.

The seventh whole run (``signoff run signoff/lue_lane.toml -j 7 --record``,
08:43 to 09:04 on 26 December, commit 824a0a9):

::

    PASS  slack        36 of 36 items passed, 295 s
    PASS  clocks       10 of 10 items passed, 899 s
    PASS  drc          3 of 3 items passed, 1223 s
            note: the deck ran on 65 of the die's 323 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 1273 s
    SIGNOFF PASS lue_lane-a: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

==================  ===========  ===========
Figure              lane-a-07    lane-a-08
==================  ===========  ===========
Setup (ps)          +28.5        +29.5
Hold (ps)           +9.2         +5.2
Drop (%)            0.36         0.26
Clock slew (ps)     27.9         33.9 (TT)
Clock skew (ps)     20.2         22.1
Power (mW)          80.5         80.0
Placed cells        60,038       60,078
Wire length (um)    587,459      588,374
==================  ===========  ===========

Hold is the fast corner's. The deck ran on a sample of the windows, as in
every run; the markers that the top's run found lay in windows that the
lane's earlier runs had not drawn.


Second draw of the rule deck
----------------------------

The rule deck runs on a sample of the die's windows. A run of the deck
alone on another draw (``signoff run signoff/lue_lane.toml --only drc
--seed 2``, 26 December, lane-a-08) passed on 65 other windows of the 323:

::

    PASS  drc          3 of 3 items passed, 725 s
            note: the deck ran on 65 of the die's 323 windows; --seed draws others

The two draws together cover up to 130 windows (40% of the lane), fewer where
they share windows; the overlap was not read.
