Flat timing, revision A
=======================

Sign-off times the top with each lane's Liberty view in the lane's place.
A path that enters or leaves a lane is then timed only up to the lane's pin,
by the arcs that the view gives, and the lanes' own registers are not seen.
``scripts/flat_timing.py`` links the top with its eight lanes as netlists
and times the whole block, one corner a process, in both modes. At each
corner it also times two references in processes of their own: the same top
with the lanes' views, as sign-off reads it, and the lane alone with its own
constraints.

The script runs in the router (``$(PNR)``, see ``tools/``):

::

    python3 scripts/flat_timing.py --revision a --pnr "$(PNR)"

It writes to ``build/flat/a/`` a log, a table of results (``.tsv``) and a
path report for each mode (``.rpt``) for every session, and ``summary.txt``,
which it also prints. Both corners took about two minutes side by side
(``--jobs 2``, two threads each), of which each flat session took 77 s.

Inputs
------

The run below timed the routed top of 01:37 (``routed/6_final.odb``) and the
routed lane of 01:17. Both were copied to ``build/flat/inputs-a/`` with
their SHA-1 sums before the run, since the top was routed again while the
first attempt ran, and the run read the copies.

=================  ==============================================================
Input              Source
=================  ==============================================================
top netlist        ``build/lue_top-a/final/lue_top.v``
top parasitics     extracted in the run from the routed ``6_final.odb``, each
                   corner in its own process
lane netlist       ``build/lue_lane-a/final/lue_lane.v``
lane parasitics    ``build/lue_lane-a/final/lue_lane_slow.spef`` or
                   ``lue_lane_fast.spef``, read once for each copy with
                   ``read_spef -path u_lane_N``
lane views         ``build/lue_lane-a/final/lue_lane_slow.lib`` or
                   ``lue_lane_fast.lib``
libraries          the kit's SS or FF NLDM files for LVT, RVT and SLVT, and
                   the three memories, as the Makefile's ``SYNTH_LIBS`` lists
                   them at SS
constraints        top: ``mode_func.sdc`` then ``func.sdc`` (func) and
                   ``shift.sdc`` (shift); the lane alone: its own
=================  ==============================================================

We take the lane's parasitics from its final folder because its views were
written from those same files, so the flat run and the run with views
differ only in how the lane is modelled. The sign-off run's lane parasitics
carry via resistances that the views do not, and are not used. The top is
extracted by the script with the kit's rules and the same settings as the
lane's files: an extraction of the routed lane by the same step gave a file
of exactly the size of ``lue_lane_slow.spef``. The kit has one set of
extraction rules, so the wires are the same at both corners, and the two top
files differ only in a few hundred coupling values in the fifth digit. Each
corner still extracts its own file, and a file named for the other corner is
refused.

A session fails, and the run with it, on any of these:

* a missing or empty input file;
* a parasitics file whose name gives another corner, or whose design is not
  the one it is read for (a top file read into a lane);
* a cell that no library defines, or a lane linked to its view in the flat
  run or to its netlist in the run with views;
* a driven net without parasitics, beyond 0.1% of the nets, or any message
  while the parasitics are read (a net or pin that the netlist lacks);
* a constraint that does not run, or any message among the constraints
  except the case analysis note on the views' tied pins (``STA-3793``);
* a non-zero exit, a session that stops before its last report, or one that
  takes longer than 30 minutes.

Negative slack did not fail the runs of this record: the script then wrote
slacks as figures and exited 0 whatever they were, so the misses below were
not failures of the run. Since d4a26b6 it also fails on negative setup or
hold slack of the flat block that ``signoff/pending`` does not list
(``timing-gates.rst``).

In the flat run 967 of 651,727 nets' drivers had no wires, and none of them
drives anything (unused memory read bits and adder carries):

::

    flat: annotation 967 unannotated drivers, 0 of them with loads, 0 partial, 651727 nets

Results
-------

Slacks are in ps. "Failing" counts the endpoints that miss setup or hold.

=====  ======  =========  =========  ========  ========  =======  =========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Failing  Endpoints
=====  ======  =========  =========  ========  ========  =======  =========
func   SS      +5.3       0          +21.7     0         0        205,501
shift  SS      -3,879.5   -3,879.5   +21.7     0         1        205,484
func   FF      +190.1     0          +4.5      0         0        205,501
shift  FF      -3,584.1   -3,584.1   +4.5      0         1        205,484
=====  ======  =========  =========  ========  ========  =======  =========

The functional mode meets at both corners when the lanes are timed whole.
The worst setup path at SS is the ingress port into the ready register
(``in_data[10]`` to ``u_ingress.ready_q``), and the worst hold at SS lies
inside the lanes, the same path in all eight. The one failure in shift is a
fault of the shift constraints, described below.

Flat against the lanes' views
-----------------------------

The table compares the worst slack of the flat run with that of the same top
timed with the lanes' views. "Top" runs between the top's own registers,
"into" from a top register through a lane's inputs, and "out of" through a
lane's outputs to a top register. Ports are left out of these three groups.
A positive difference means the flat run has more slack.

====  ======  =====  ==============  ==========  =============  =============
Mode  Corner  Check  Block           Top         Into a lane    Out of a lane
====  ======  =====  ==============  ==========  =============  =============
func  SS      setup  +5.3 / +4.6     +7.1 / 0    +103.5 / -0.7  +66.1 / +4.8
func  SS      hold   +21.7 / -1.2    +22.9 / 0   +159.1 / +1.2  +92.7 / -1.9
func  FF      setup  +190.1 / -10.5  +368.9 / 0  +459.1 / -0.3  +448.2 / +1.4
func  FF      hold   +4.5 / 0        +4.5 / 0    +64.7 / +0.9   +38.3 / -0.9
====  ======  =====  ==============  ==========  =============  =============

Each cell gives the flat slack and its difference to the run with views.
The shift mode gives the same hold figures and the same setup differences,
but for paths into the lanes (see below).

**Paths across a lane's edge.** The views agree with the flat timing to
within 5 ps at both corners. The largest difference is on the up bus at SS,
where the view's clock-to-output arc is 4.8 ps pessimistic. Hold out of a
lane is 1.9 ps worse flat than the view gives at SS and 0.9 ps at FF, which
the 8 ps hold uncertainty covers. The views were written from
``views.sdc``, which leaves out ``set_driving_cell``, and the 25 ps that
the clock port's driving cell adds to every arc of a view written with it
does not appear here.

**Port paths.** The block's worst figures differ where a port path is worst,
because the port budgets count from the mean clock arrival at the registers
that the session sees. Linked flat, the lanes' 80,000 or so registers take
part, and their clock is a little later than the top's, so the reference
moves by 7.8 ps at SS (514.8 against 507.0) and 9.9 ps at FF (322.2 against
312.3). Every input path loses that much setup and every output path gains
it. Sign-off counts from the top's registers alone, as the run with views
does. Hold at SS differs for another reason: the worst hold lies inside the
lanes, which the views do not show.

**Shift, into the lanes.** In shift, ``test_mode`` takes the lanes' reset
past its register, and the flat run times the paths from ``lane_rst_q``
through that bypass to the lanes' up bus registers (8,643.6 ps of slack at
SS). The views were written in the functional mode and know no such path.
The slack is large, but a view of the shift mode would be needed to time it
at the top.

Inside the lanes
----------------

The worst paths between two registers of one lane were compared with the
lane alone, timed with its own constraints and the same parasitics:

======  =====  ==========  ==========  ==========
Corner  Check  Flat        Alone       Difference
======  =====  ==========  ==========  ==========
SS      setup  +15.7       +15.7       0
SS      hold   +21.7       +21.7       0
FF      setup  +280.4      +269.4      +11.0
FF      hold   +8.9        +8.9        0
======  =====  ==========  ==========  ==========

Hold inside a lane is the same flat as alone, to 0.1 ps, in all eight lanes
at both corners. We do not see the 4 to 6 ps that a flat run was reported to
lose inside a block elsewhere. The clock pin's slew differs (24.3 ps from
the top's leaf buffer against about 40 ps from the driving cell of the
lane's constraints), but the lane's first buffer sets the same slew in both
cases, and the common part of the clock path, the top's tree included, is
given back as reconvergence pessimism:

::

    flat    24.3   54.7  279.9 ^ clkbuf_leaf_1_clk/Y (BUFx12_ASAP7_75t_L)
            43.1   47.2  327.1 ^ u_lane_0/clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
                  -50.8  503.6   clock reconvergence pessimism
                           21.7   slack (MET)
    alone   43.4   46.8   58.7 ^ clkbuf_0_clk/Y (BUFx12_ASAP7_75t_L)
                  -18.2  235.2   clock reconvergence pessimism
                           21.7   slack (MET)

The 11 ps of setup at FF is an error of the flat run, not a margin. The
worst path starts at a column memory's read data, and the lane's
constraints derate the memories by 10% (``-cell_delay 1.10``), since the kit
has one view of them for all corners. The top's constraints have only the
block-wide 5%, so the flat run times the lanes' memories 5% fast:

::

    flat    228.9  580.2 v u_lane_0/u_sumcheck.g_column[0].u_ram.u_macro/rd_out[45] (fakeram_256x128)
    alone   239.8  390.2 v u_sumcheck.g_column[0].u_ram.u_macro/rd_out[45] (fakeram_256x128)

The same holds for hold from and to the memories, where the lane takes
0.90 early. The top's constraints should carry the memory derates too, so
that a flat run times the memories as the lane does.

Clock arrival at the lanes' registers
-------------------------------------

The top's tree is balanced against the registers inside the lanes, from the
insertion delay of the lane's views (review finding 4). Flat, the mean
arrival of ``clk`` at each lane's registers, midway between early and late,
lies against the top's registers as follows:

======  =====  =====  =====  =====  =====  =====  =====  =====  =====
Corner  Top    0      1      2      3      4      5      6      7
======  =====  =====  =====  =====  =====  =====  =====  =====  =====
SS      507.0  +10.4  +10.7  +6.7   +6.8   +3.0   +6.5   +15.9  +15.6
FF      312.3  +13.5  +13.9  +10.1  +10.4  +5.7   +6.9   +17.7  +17.6
======  =====  =====  =====  =====  =====  =====  =====  =====  =====

Every lane's registers are clocked 3 to 18 ps after the top's, the east lanes
6 and 7 the latest. That is what moves the port reference above, and it costs
the paths into the lanes nothing, since they have more than 100 ps of setup.
Out of the lanes it is taken from hold, where 38 ps remain at FF.

Shift constraints
-----------------

Both runs fail the shift mode by the same amount, so the fault lies in the
constraints, not in the lanes. ``shift.sdc`` gives ``rst_n`` 4 ns of input
delay on ``clk``, and the bound of one core period on crossings from
``clk`` to ``clk_ring`` then also takes the port's path to the core reset's
synchronizer in the ring domain:

::

    Startpoint: rst_n (input port clocked by clk)
    Endpoint: u_ring_crossing.u_core_rst_sync.meta$_DFF_P_
                         4000.0 4569.4 v input external delay
                           901.0  901.0   max_delay
                                -3879.5   slack (VIOLATED)

The functional constraints have their own bound on the reset pins. The shift
constraints need the same, or the crossing bound must leave the ports out.

Failures shown
--------------

The script was run at SS on the copied inputs with three bad lane parasitics
files. Each stopped the run with exit code 1 and no summary:

::

    --lane-spef build/flat/inputs-a/missing/lue_lane_{corner}.spef
    flat timing FAILED: missing file /work/main/build/flat/inputs-a/missing/lue_lane_slow.spef

    --lane-spef build/flat/inputs-a/lue_lane_fast.spef
    flat timing FAILED: netlist_slow: /work/main/build/flat/inputs-a/lue_lane_fast.spef is named for corner fast, not slow

    --lane-spef build/flat/a/lue_top_{corner}.spef
    flat timing FAILED: netlist_slow: /work/main/build/flat/a/lue_top_slow.spef describes design 'lue_top', not lue_lane

On the dry run, a lane file cut to 30,000 of its nets, a constraint with a
misspelt port and one with a misspelt command, a lane netlist without the
lane, and a time-out of 10 s each failed the run in the same way.

Final layouts
-------------

The run of ``make flat_timing`` on the layouts of the last sign-off runs
(top-a-17 after its timing ECO, lane-a-07) gave, in ps:

=====  ======  =========  =========  ========  =======
Mode   Corner  Setup WNS  Hold WNS   Failing   Top alone
=====  ======  =========  =========  ========  =======
func   slow    -34.5      +24.9      108       +10.0
shift  slow    +666.7     +24.9      0         +666.7
func   fast    +155.8     +9.6       0         +194.0
shift  fast    +788.2     +9.6       0         +788.2
=====  ======  =========  =========  ========  =======

Every path between registers agrees with the run on the lanes' views: the
top's own paths equal it, paths into a lane are 1.5 ps worse at most and
paths out of a lane 1.9 ps worse in hold at most, and hold inside each lane
equals the lane's own run. The 108 failing endpoints are all port paths
(``in_data`` to ``u_ingress.in_ready``, -34.5 ps, and ``chal_data`` to
``u_challenge.captured``). Their budgets count from the mean clock arrival,
and linked flat the mean takes in the lanes' 80,000 registers, which the
lanes' own trees clock later, so it moves from 482.3 to 535.2 ps at SS. The
specification counts the budgets from the mean at the top's registers, which
is the reference of the run on views (+10.0 ps), so these misses come from
the reference and not from the layout.

Reference on the top's registers
--------------------------------

The constraints take their reference from the sign-off command's SDC
procedures, which they source and which list the registers that the session
sees. In the flat run the script now narrows that list to the top's own
registers each time the constraints source the procedures
(``top_registers_only`` in ``scripts/flat_timing.tcl``), and fails if they
hold neither of the lists that it narrows. The same
layouts then gave, in ps (run of 07:25 on 26 December, ``make flat_timing``
with two threads a session):

=====  ======  =========  =========  ========  ==========  ==============
Mode   Corner  Setup WNS  Hold WNS   Failing   clk mean    clk mean with
                                               flat        views
=====  ======  =========  =========  ========  ==========  ==============
func   slow    +10.0      +24.9      0         482.3       482.3
shift  slow    +666.7     +24.9      0         482.3       482.3
func   fast    +194.0     +9.6       0         292.5       292.5
shift  fast    +788.2     +9.6       0         292.5       292.5
=====  ======  =========  =========  ========  ==========  ==============

The flat reference now equals that of the run with views at both corners,
and the block's worst setup equals the top's own (+10.0 ps at SS, the path
``u_final_rounds.mul_tag[2][8]`` to ``u_final_rounds.t_word[2][2][1]``).
Hold is 0.3 ps worse flat than with views at SS and 0.9 ps at FF, inside
the lanes. The lanes' registers are clocked 41.5 to 76.8 ps after the top's
mean at SS and 32.5 to 55.6 ps at FF, which the paths across the lanes'
edges carry with 91 ps or more of setup slack at SS.

Dry run
-------

Before the top was routed, the script was tried on the global route of 01:04
(``--estimate --top-db .../routed/5_1_grt.odb``), with the estimated wires
of that stage and a netlist written from the same database. Setup at SS was
-165.4 ps on those estimates, and the other comparisons came out as above to
within a few ps. The lanes' registers were then clocked 13 to 60 ps before
the top's at SS, which the layout of 01:37 no longer shows.

Not run
-------

* The typical corner.
* Couplings are taken as capacitance to ground, so crosstalk is not
  timed.
* Recovery, removal and pulse width were not reported separately. The
  resets are synchronous, so no recovery check arises.
* Slew, capacitance and fanout limits across the lanes' edges were not
  checked.
* The figures were not compared with the top's sign-off timing, for which
  no run on this layout existed yet. The top's parasitics here have no via
  resistances, so sign-off's will differ by a few ps.
