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

It writes to ``build/flat/a/`` one log, one table of results (``.tsv``) and
one path report for each mode (``.rpt``) a session, and ``summary.txt``,
which it also prints.

Inputs
------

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
of exactly the size of ``lue_lane_slow.spef`` (94,566,859 bytes). The kit
has one set of extraction rules, so the wires are the same at both corners.
Each corner still extracts its own file, and a file named for the other
corner is refused.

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

Dry run
-------

The top was not routed yet, so the script was first run on the global route
of 01:04 (``routed/5_1_grt.odb``), with the estimated wires of that stage
and a netlist written from the same database. This is a dry run of the
script, and its figures are not the block's:

::

    python3 scripts/flat_timing.py --revision a --estimate \
        --top-db build/lue_top-a/results/asap7/lue_top/routed/5_1_grt.odb \
        --out build/flat/dry-a-grt --jobs 2 --pnr "..."

Each flat session took about a minute for 205,510 endpoints, the others a
few seconds. Every driven net was annotated (976 drivers without wires, all
outputs that drive nothing, such as unused memory bits and adder carries).

=====  ======  =========  =========  ========  ========  =======  =========
Mode   Corner  Setup WNS  Setup TNS  Hold WNS  Hold TNS  Failing  Endpoints
=====  ======  =========  =========  ========  ========  =======  =========
func   SS      -165.4     -24,452    21.6      0         593      205,510
shift  SS      -4,065.4   -4,065     21.6      0         1        205,493
func   FF      147.2      0          9.6       0         0        205,510
shift  FF      -3,703.4   -3,703     9.6       0         1        205,493
=====  ======  =========  =========  ========  ========  =======  =========

Slacks are in ps. Setup at SS follows the estimated wires of the global
route, and the shift figure is the reset path described below.
