Clock tree, revision A
======================

``scripts/clock_tree_report.py`` measures the clock trees of a routed level
at the slow and fast corners, in both modes, one session for each corner and
mode. A session reads the mode's constraints with the tree marked as built
and the clocks propagated, extracts the layout's wires with the kit's rules
and walks each clock from its port through buffers, inverters and clock
gates to the pins where it ends. It then reports insertion delay and skew at
the register and macro clock pins, and at the top the lanes' clock pins, and
the worst slew on the whole network. The kit's limit on clock slew is 60 ps
at the slow corner, and any pin of the network above it fails the run.

The script runs in the router (``$(PNR)``, see ``tools/``):

::

    python3 scripts/clock_tree_report.py --level lue_lane --pnr "$(PNR)"
    python3 scripts/clock_tree_report.py --level lue_top --pnr "$(PNR)"

Each level writes to ``build/clock/<level>-a/`` a log, a table (``.tsv``)
and a report (``.rpt``) for every session, the extracted SPEF of each
corner, and ``summary.txt``, which is also printed. With four threads the
lane took 19 s for its four sessions and the top about 40 s.

What is measured
----------------

The insertion delay at a pin is the late arrival of the clock's rising edge,
counted from the ideal edge at the port. It includes the port's driving cell
from the constraints (``BUFx4``, 13 ps at the lane's port at SS). We take it
without the constraints' 5% on-chip derates, because the lane's Liberty view
gives its own tree without them and the two must add up at the top. Skew is
the largest minus the smallest insertion delay over the register and macro
clock pins. The timer's own latency and skew report, early against late
arrivals, stands at the end of each ``.rpt`` for comparison.

At the top each lane is a sink whose own tree comes from its view. The
view's ``min_clock_tree_path`` and ``max_clock_tree_path`` tables, looked up
at the transition on the lane's clock pin, give the lane's first and last
register, and "with lanes" takes the top's registers and these together.
Note that the view's minimum is the early analysis. At 41.5 ps on the pin
the view gives 204.6 and 231.5 ps, against 211.9 and 230.8 ps from the lane's
own late arrivals (the lane run's 225.0 and 243.9 ps less the 13.1 ps of its
driving cell). A lane that set the block's earliest register would so show
about 7 ps too much skew. In this run the top's own registers set the
earliest arrival at both corners, so the figures below are not affected.

Slew is the worse of the rise and fall transitions at each pin, taken at
every input and output of the tree's buffers, inverters and clock gates and
at every sink. The clock port itself is left out of the limit, since its
slew is that of the driving cell in the constraints, and is reported apart.
The limit binds at the slow corner, and the fast corner is reported only.

A session fails, and the run with it, on any of these:

* a missing or empty input file, or a database that holds another design;
* a cell that no library defines (taps and fill aside);
* a constraint that does not run, or any message among the constraints
  except the case analysis note on the lane views' tied pins (``STA-3793``);
* a driven net without parasitics beyond 0.1% of the nets, or any clock net
  without them;
* a clock that reaches no register, macro or lane, or a clock pin that the
  walk and the timer's list of register clock pins do not both find (the
  register file's write clock, which the timer leaves out of that list, is
  accepted as a macro clock pin);
* a clock pin above the slew limit at a corner where it binds;
* a non-zero exit, a message of the ERROR class, a session that stops
  before its last line, or one that takes longer than 30 minutes.

Every driver without wires drives nothing (unused memory read bits and
carry outputs):

::

    lane  clock: annotation 125 unannotated drivers, 0 of them with loads, 0 partial, 68711 nets
    top   clock: annotation 70 unannotated drivers, 0 of them with loads, 0 partial, 108991 nets

Inputs
------

The top was routed again while the script was written. The run below read
copies in ``build/clock/inputs-a/``, taken after that route had finished and
given to the script with ``--db`` and, at the top, ``--lane-lib``.

===========  ==================================================  ========
Input        Source                                              SHA-1
===========  ==================================================  ========
top          ``lue_top-a`` routed ``6_final.odb`` of 03:26       5b7a47b7
lane         ``lue_lane-a`` routed ``6_final.odb`` of 02:04      2cb1b157
lane views   ``lue_lane-a/final/lue_lane_slow.lib`` and          37586af2
             ``lue_lane_fast.lib``, both of 03:09                267473dc
libraries    the kit's SS or FF NLDM files (LVT, RVT, SLVT)
             and the three memories' views
constraints  ``mode_func.sdc`` then ``func.sdc`` (func) and
             ``shift.sdc`` (shift), of each level
===========  ==================================================  ========

Each corner extracts its own wires. The kit has one set of extraction
rules, so the wires are the same at both corners. As a cross-check, the
slow functional session read the flow's routed ``6_final.spef`` in place of
its own extraction (``--slow-spef``) and gave the same figures at both
levels to the tenth of a ps.

Results
-------

All times are in ps. Both modes give the same figures, because the case
analysis of the modes changes no arc of the clock trees. It reaches the
clock gates only at their test enable. No sink is reached through an odd
number of inverters or clocked on the falling edge.

Lane
^^^^

The lane's clock reaches 10,004 registers and 10 macro clock pins through
429 tree cells, 11 of which are clock gates.

=====  ======  =====  ======  =========  =========  ====  ==========  ======================
Mode   Corner  Clock  Sinks   Insertion  Insertion  Skew  Worst slew  Pin
                              min        max
=====  ======  =====  ======  =========  =========  ====  ==========  ======================
func   SS      clk    10,014  225.0      243.9      18.9  58.7        ``clkbuf_2_0_0_clk/A``
shift  SS      clk    10,014  225.0      243.9      18.9  58.7        ``clkbuf_2_0_0_clk/A``
func   FF      clk    10,014  129.4      148.6      19.2  46.6        ``clkbuf_2_0_0_clk/A``
shift  FF      clk    10,014  129.4      148.6      19.2  46.6        ``clkbuf_2_0_0_clk/A``
=====  ======  =====  ======  =========  =========  ====  ==========  ======================

The lane meets the limit, with 1.3 ps to spare at the input of a
second-level buffer. From the slow report:

::

    clk: source port clk slew 41.5
    clk: insertion 225.0 to 243.9, mean 236.2, skew 18.9
    clk: first register u_up_bus.up_data[244]$_DFF_P_/CLK
    clk: last register g_bank[1].u_bank.forward_data[39]$_DFF_P_/CLK
    clk: slew 58.7 at clkbuf_2_0_0_clk/A
    clk: slew 57.8 at clkbuf_2_2_0_clk/A

Top
^^^

``clk`` reaches 16,996 of the top's registers and the eight lanes through
555 buffers, and ``clk_ring`` reaches 181 registers through 14. The top has
no clock gates and no macros of its own. "Lane pins" gives the insertion
delay at the lanes' clock pins, and "with lanes" the range and skew over the
top's registers and each lane's first and last register.

=====  ======  ========  ======  =========  =========  ====  ==============  ==============  ==========  ==========  =========================
Mode   Corner  Clock     Sinks   Insertion  Insertion  Skew  Lane pins       With lanes      Skew with   Worst slew  Pin
                                 min        max                                              lanes
=====  ======  ========  ======  =========  =========  ====  ==============  ==============  ==========  ==========  =========================
func   SS      clk       17,004  464.2      490.2      26.1  269.0 to 278.0  464.2 to 505.8  41.6        118.0       ``clkbuf_0_clk/A``
func   SS      clk_ring  181     224.7      229.7      5.0                                               133.7       ``clkbuf_0_clk_ring/A``
shift  SS      clk       17,004  464.2      490.2      26.1  269.0 to 278.0  464.2 to 505.8  41.6        118.0       ``clkbuf_0_clk/A``
shift  SS      clk_ring  181     224.7      229.7      5.0                                               133.7       ``clkbuf_0_clk_ring/A``
func   FF      clk       17,004  274.5      297.4      22.9  161.7 to 177.9  274.5 to 320.0  45.5        90.3        ``clkbuf_0_clk/A``
func   FF      clk_ring  181     135.3      140.6      5.3                                               108.9       ``clkbuf_0_clk_ring/A``
shift  FF      clk       17,004  274.5      297.4      22.9  161.7 to 177.9  274.5 to 320.0  45.5        90.3        ``clkbuf_0_clk/A``
shift  FF      clk_ring  181     135.3      140.6      5.3                                               108.9       ``clkbuf_0_clk_ring/A``
=====  ======  ========  ======  =========  =========  ====  ==============  ==============  ==========  ==========  =========================

The top's tree meets the lanes' registers well. At SS the lanes' first
registers lie between 469.8 and 478.8 ps and their last between 496.8 and
505.8 ps, around the top's own 464.2 to 490.2 ps. The lanes' clock pins see
20.5 to 26.0 ps of slew at SS, less than the 41.5 ps that the lane's own
constraints put on its port, so the lane's figures above are on the safe
side.

The top fails the slew limit at 17 pins at SS, in both modes:

::

    clock: slew 133.7 ps at clkbuf_0_clk_ring/A (clk_ring) over the limit of 60.0 ps
    clock: slew 118.0 ps at clkbuf_0_clk/A (clk) over the limit of 60.0 ps
    clock: slew 84.1 ps at clkbuf_2_0__f_clk/A (clk) over the limit of 60.0 ps
    clock: slew 78.3 ps at clkbuf_1_0_0_clk/A (clk) over the limit of 60.0 ps
    clock: FAIL 17 clock pins over the slew limit of 60.0 ps at the slow corner

Each of them is the input of a buffer at the far end of a long wire:

=========================  ========  ===========================  =====  ========  =====
Pins                       Slew      Net, driven by               Wire   Wire cap  Loads
=========================  ========  ===========================  =====  ========  =====
``clkbuf_0_clk/A``         118.0     ``clk``, the port            189    22.2      1
``clkbuf_0_clk_ring/A``    133.7     ``clk_ring``, the port       188    22.1      1
``clkbuf_1_0_0_clk/A``     78.3      ``clknet_0_clk``, BUFx12     241    35.6      2
``clkbuf_1_1_0_clk/A``     70.0      ``clknet_0_clk``, BUFx12     241    35.6      2
``clkbuf_2_0__f_clk/A``    84.1      ``clknet_1_0_0_clk``,        186    26.8      3
                                     BUFx12
``clkbuf_2_4__f_clk/A``    73.8      ``clknet_1_1_0_clk``,        163    25.7      2
                                     BUFx12
11 of the ring's leaf      60.5 to   ``clknet_1_0__f_clk_ring``,  206    28.6      12
buffers                    64.8      BUFx12
=========================  ========  ===========================  =====  ========  =====

Slews are in ps, wire lengths in um and wire capacitance in fF. Both clocks
enter on the north edge and run 189 um down the central channel to their
root buffers at the centre of the spine, as the specification's clock tree
section places them. The ports themselves see 84.8 ps (``clk``) and 82.2 ps
(``clk_ring``) from the driving cell, and the wire's resistance adds the
rest. The wire, not the corner, sets these slews. At FF the ports see only
38.8 and 34.8 ps, and the root buffers' inputs still see 90.3 and 108.9 ps.
The trunk from the root to the second level runs 160 to 240 um per segment
with no repeater. Sign-off's clock check did not see this, because it looks
only at register clock pins. The worst of these at SS is 41.9 ps at the top
(``u_final_rounds.u_mul.y[30]``) and 40.2 ps in the lane.

A buffer beside each clock port and repeaters on the trunk at about 100 um
should bring every pin under 60 ps. That is a change to the top's clock
tree stage and is not part of this run.

Failing on bad input
--------------------

Two runs on the lane show the script failing.

A copy of the lane's database with the leaf buffer ``clkbuf_leaf_0_clk``
changed from ``BUFx12_ASAP7_75t_L`` to ``BUFx2_ASAP7_75t_L`` (a master swap
in the database and nothing else) failed in two ways. With its own
extraction it stops at once, because the smaller cell's pins no longer meet
the routed wire:

::

    clock tree FAILED: slow_func: exit code 1: [WARNING RCX-0570] Net clknet_leaf_0_clk is open:
    its metal does not reach all its pins. | [ERROR RCX-0577] 1 faults of the layout; no
    parasitics are kept.

Read with the lane's own SPEF (``--slow-spef``), the weak buffer puts
167 ps on the nine clock gates that it drives, and the run exits 1:

::

    slow_func: slew 167.3 ps at u_input.u_payload_gate.u_icg/CLK (clk) over the limit of 60.0 ps
    func  slow    clk    10004      10      429         224.2    293.6    247.5     69.4  167.3       u_input.u_payload_gate.u_icg/CLK
    clock tree FAILED: slow_func: 10 clock pins over the slew limit of 60.0 ps at the slow corner

The unchanged lane with ``--slew-limit 20`` fails on 10,860 pins. A level
given a missing view (``--lane-lib build/clock/none_{corner}.lib``) fails
before any session starts.

Top after the ECO and the kit-cell reset selects
------------------------------------------------

Run top-a-17, the layout of the top's last sign-off run, reads at SS:

==========  ========  ==========  ===============  =====  ==========================
Clock       Sinks     Tree cells  Insertion (ps)   Skew   Worst slew
==========  ========  ==========  ===============  =====  ==========================
clk         16,996    574         464.6 to 510.8   46.2   118.1 at clkbuf_0_clk/A
clk_ring    181       193         251.5 to 257.2   5.7    189.0 at clkbuf_0_clk_ring/A
==========  ========  ==========  ===============  =====  ==========================

The lanes' clock pins arrive at 313.6 to 349.0 ps and their last registers
at 575.9 ps, so the skew over the top's and the lanes' registers is 111.3 ps.
Nine pins of the network are over 60 ps, the two roots and seven trunk
buffers between 64 and 104 ps:

::

    clock: slew 189.0 ps at clkbuf_0_clk_ring/A (clk_ring) over the limit of 60.0 ps
    clock: slew 118.1 ps at clkbuf_0_clk/A (clk) over the limit of 60.0 ps
    clock: slew 103.5 ps at clkbuf_2_2_0_clk/A (clk) over the limit of 60.0 ps

Holding the clock paths to 60 ps in the constraints (``set_max_transition
-clock_path``) changed only the leaves, where the tree aims at 46 ps. Run
top-a-16 then buffered every clock wire longer than 80 um after the tree
(``repair_clock_nets``). The new buffers on the port wires still saw 115
and 133 ps, because the port's own driving cell reaches them over the first
80 um, the trunk kept 74 ps, and the input path to ``u_ingress.in_ready``
lost 35 ps that the timing ECO could not win back (-25.1 ps). That step was
taken out again. A buffer at each clock port and shorter trunk runs are
open, and the miss stands in ``signoff/pending`` under
``flow_clock_slew_lue_top-a``, which lets the test command's report pass
while it is listed.


Repeaters on the top's clock wires
----------------------------------

Runs top-a-18 to top-a-28 tried changes to the top's clock wires after the
tree was built (``flow/lue_top/clock_wires.tcl``, sourced from the top's
own ``flow/lue_top/cts.tcl``). Runs up to top-a-26 started from top-a-17's
placement with the lane of lane-a-07; top-a-27 and top-a-28 were placed
again with the lane of lane-a-08 (the lane's grid change of the fourth
sign-off run). Slacks are the worst setup slack at SS from
``flow/common/report_timing.tcl`` (ps), after the tree, at global route,
and on the final layout after the timing ECO. Slews at global route come
from a scratch session on the global route's estimated wires, which read
higher than the extraction of the routed layout (on top-a-17, 254 and
131 ps where the routed layout gave 189 and 104); final slews are those of
``scripts/clock_tree_report.py`` on the routed layout.

=========  ==================================================  ======  ======  ======  ===============================
Run        Change                                              Tree    Global  Final   Clock slew (ps)
                                                                       route
=========  ==================================================  ======  ======  ======  ===============================
top-a-17   none (the layout of the third and fourth sign-off   -7.4            +10.0   final: 189 (ring root), 118
           runs)                                                                       (clk root), trunk 64 to 104
top-a-18   a repeater every 50 um on every wire from a tree    -50.9
           buffer to another that is longer, and on the
           port wires (41)
top-a-19   the tree builder's -distance_between_buffers 60,    -20.0
           port repeaters every 60 um
top-a-20   port repeaters every 100 um, fixed in the channel   -1.9    -34.2   +2.8    final: roots met (41.0 on the
                                                                                       ring, ports 14 ps); trunk 64 to
                                                                                       113 at 7 pins
top-a-21   top-a-20 and a repeater every 70 um on the tree's   -52.9   -147.6
           wires over 70 um (16 more)
top-a-22   top-a-20 and one repeater halfway to every buffer   -33.1   -114.3          global route: trunk met, level 7
           of the core tree's levels 1 to 3 (14 more)                                  at 65 to 72
top-a-23   top-a-22 and the ingress ready registers clocked    -38.4
           two buffers later
top-a-24   top-a-20 with BUFx16f and BUFx24 for the tree, and  -28.3   -123.7          global route: trunk 75 to 101
           the ingress delay of top-a-23
top-a-25   top-a-24 and the tree builder's -max_slew 40        -20.7   -80.6           global route: trunk 79 to 87
top-a-26   top-a-20; tree buffers over 90 um from their        -34.7           -5.8    final: all met, worst 59.4 at
           driver moved halfway to their loads, drivers of                             ``clkbuf_1_0_0_clk/A``
           wires over 60 um made BUFx24 (9 moved, 15 sized)
top-a-27   top-a-26 at 70 um, the tree evened out again        -47.6           -88.4
           (repair_clock_tree), lane-a-08
top-a-28   top-a-20's change alone, lane-a-08                  -33.0           -13.4
top-a-29   top-a-28 and the ingress's two ready registers      -22.8           -6.7    final: roots met (ports 14.2
           clocked two BUFx2 later (``CLOCK_DELAY_SINKS``)                             ps, ring 43.9); one trunk pin,
                                                                                       70.8 at ``clkbuf_1_0_0_clk/A``
top-a-38   top-a-36's routes; in the ECO, a repeater halfway   -22.8           +0.38   final: all met, worst 56.1 at a
           along each branch of the clock root, and threshold                          leaf, trunk 39.6 at
           swaps after the ECO's route                                                 ``clkbuf_1_0_0_clk/A``
=========  ==================================================  ======  ======  ======  ===============================

What each showed:

* The port's driving cell (BUFx4 in the constraints) had driven the whole
  190 to 245 um from the north edge to the root. A BUFx12 two microns
  inside the edge, and one or two more along the channel (top-a-20), take
  both roots well under 60 ps, and every register and lane sits behind
  them, so they add the same latency everywhere. The 5% derates count that
  latency on both sides of a port path, so the step is 100 um, not 50.
* The channels between the lanes carry a hard placement blockage. In
  top-a-19 the legalizer moved the port repeaters out of the channel to the
  spine, beside the root, where they did nothing. They now stand fixed on
  the channel's rows, with the blockage cut back around each.
* The tree builder did not keep -distance_between_buffers: "rows lie too far
  apart, or the tree would be too large. Cells stand up to 123 um apart"
  (CTS-0945).
* Repeaters inside the tree after it is built change the delays that the
  builder balanced. Only on the long wires (top-a-18, top-a-21), the ingress
  registers' branch came earlier against the register from which the west
  ports' budget counts, and the input path to ``u_ingress.in_ready`` lost 20
  to 45 ps. One on every branch of levels 1 to 3 (top-a-22) brought
  the trunk under the limit at global route, but the branches' wire delays
  no longer matched, and paths from the ingress to the down bus lost 61 ps
  to skew. Clocking the two ingress ready registers later (top-a-23) moved
  the worst path to the inverter's multiplier, 38 ps short.
* Larger buffers in the tree's list (top-a-24) do not shorten the wires, and
  ``-max_slew`` (top-a-25) aims only at the registers' clock pins. Both
  left the trunk at 75 to 101 ps at global route and lost setup.
* Moving the far buffers and sizing up their drivers (top-a-26) met the
  slew everywhere, with 0.6 ps to spare, but the final layout missed setup
  by 5.8 ps on the ingress and the round sums, and an ECO with a 40 ps
  margin won nothing. With the tree evened out again and the new lane
  (top-a-27), the down bus missed by 88 ps.

So only top-a-20's port repeaters are kept, with the ingress's later clock
(top-a-29, and top-a-36 with the same routes, the layout of the top's sixth
sign-off run). On top-a-36 one
pin of the trunk is over the limit, 70.8 ps at ``clkbuf_1_0_0_clk/A`` at the
end of the 116 um wire from the root; the other trunk pins now meet. At SS
the top's registers see 456.4 to 526.0 ps of insertion (the two delayed
ready registers are the latest) and the lanes' pins 301.7 to 324.0 ps. The
trunk pin stayed open there.

Top-a-38 mends it in the ECO on the routed database
(``flow/common/eco.tcl``), ahead of the ECO's repair: the root's two branches
each get a repeater halfway along, a BUFx12 on the west branch (116.3 um)
and a BUFx8 on the east one (70.9 um), whose smaller cell drives the shorter
wire in about the same time. At SS, from the ECO's extraction:

==========================  ===============  ===============
Pin                         top-a-36 (ps)    top-a-38 (ps)
==========================  ===============  ===============
``clkbuf_1_0_0_clk/A``      70.8, at 611.5   39.6, at 655.6
``clkbuf_1_1_0_clk/A``      56.8, at 604.5   27.8, at 646.2
west repeater input                          47.4
==========================  ===============  ===============

Each pin shows its slew and then its arrival. Both halves come about 44 ps
later, the west one 2.4 ps more than the east, and every register and lane
pin sits below the root, so the port budgets, which count from the mean
arrival, move with them. The clock-tree report of the final layout
(``make clock_tree ECO=1``) finds no pin over 60 ps at SS: the worst is
56.1 ps at ``clkbuf_leaf_362_clk/A``, and insertion at the top's registers
runs from 484.8 to 557.0 ps. Wide wires on the root net (twice the width and
spacing, without repeaters) were tried first in scratch runs and came out at
82.7 ps, since the router took the net round on lower layers.

Not measured
------------

* The typical corner, where sign-off judges clock slew, was not run.
* Only the rising edge's insertion delay is taken. Every sink here is a
  rising-edge register, macro or lane pin.
* The lanes' trees at the top are taken from their views, not from their
  netlists. Flat timing across the levels covers that.
* Clock gating checks, pulse widths and the skew with on-chip derates that
  setup and hold see are not judged here. Flat timing and sign-off time the
  paths with it.
* Slew, capacitance and fanout of the clock nets against the Liberty's own
  limits are left to sign-off's electrical check.
