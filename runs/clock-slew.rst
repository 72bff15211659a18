Clock slew at every corner
==========================

The clock-tree report (``scripts/clock_tree_report.py`` with
``scripts/clock_tree_report.tcl``) now holds every pin of the clock network
to the kit's 60 ps at the slow, typical and fast corners, in both modes.
Before this change the limit bound at the slow corner only, the fast corner
was reported without a verdict, and the typical corner was not run at all.
The requirements ask for a failure wherever a pin of the tree is over the
limit, at any corner and in any mode.

Each corner still runs in a session of its own, with only that corner's
libraries loaded, because a session with several corners would time the
fast corner with the slow delays. The typical corner reads the kit's TT
libraries beside the SS and FF ones, and at the top the lane's
``lue_lane_typical.lib`` view. The first mode of a corner extracts the wires
and the second reads that SPEF. The option that named the binding corners
(``--limit-corners``) is gone, since the limit now binds wherever the report
measures. ``--corners`` and ``--modes`` can still narrow a run, and the
summary then names what was not measured.

The summary gains a table of the worst pin of each corner and mode, with
the limit and a verdict. The rows of ``signoff/pending`` work as before: a
run whose only failures are pins over the limit passes while the level's
``flow_clock_slew_LEVEL-REVISION`` row is listed, and a listed row under
which nothing fails fails the run. A session that states a failure now also
has its constraints and parasitics checked for unexpected messages, so that
a listed slew miss can't hide a badly read constraint.

The ``clock_tree`` target of the Makefile needs no change, because it takes
the script's default corners.

Runs
----

All runs used commit e416f46 on 27 December, with two sessions side by side
and one thread a session. ``$PNR`` is the Makefile's place-and-route command
``$(PNR)`` with ``THREADS=1`` (see ``tools/``). We called the script
directly with ``--out`` rather than through ``make clock_tree``, so that
the earlier reports in ``build/clock/`` stay as they were:

::

    python3 scripts/clock_tree_report.py --level lue_lane --revision a --pnr "$PNR" \
        --db build/lue_lane-a/results/asap7/lue_lane/routed/6_final.odb \
        --pending signoff/pending --jobs 2 --out build/clock_s12/lue_lane-a

The other three differ only in ``--level``, ``--revision``, ``--db`` and
``--out``. The tops read the ECO's database and, by default, the lane views
of their own revision.

==========  ================================================  ========  =============  =====  ====
Layout      Database                                          SHA-1     Started (UTC)  Wall   Exit
==========  ================================================  ========  =============  =====  ====
lane-a-08   ``lue_lane-a/results/asap7/lue_lane/routed/``     16a4dff7  07:17:28       48 s   0
lane-b-08   ``lue_lane-b/results/asap7/lue_lane/routed/``     d77169f0  07:18:24       47 s   0
top-a-41    ``lue_top-a/results/asap7/lue_top/eco/``          1e304f55  07:19:11       107 s  0
top-b-08    ``lue_top-b/results/asap7/lue_top/eco/``          06c6bdcf  07:20:58       120 s  0
==========  ================================================  ========  =============  =====  ====

Each database is the folder's ``6_final.odb``. A functional session took
16 to 20 s on a lane and 39 to 48 s on a top, and a shift session, which
reads the SPEF of its corner, 5 to 14 s. Every session linked every cell,
read its constraints with no message but the tops' case-analysis note on
the lanes' tied pins (``STA-3793``), and annotated every driven net (the
unannotated drivers, 113 to 283 of them, drive nothing).

Results
-------

No pin of any of the four clock networks is over 60 ps at any corner, in
either mode. The slow corner binds everywhere, and the closest pins are on
top-a-41 (58.9 ps, 1.1 ps to spare) and lane-a-08 (58.1 ps). The slow
figures equal those that the earlier report gave on the same layouts, in
the records "Upper straps, bump plan and clock slew" and "Sign-off from a
clean checkout".

All slews are in ps, and the limit is 60 ps in every row.

==========  =======  =====  =====  ========  ============================================
Layout      Corner   Mode   Slew   Clock     Pin
==========  =======  =====  =====  ========  ============================================
lane-a-08   slow     func   58.1   clk       ``clkbuf_leaf_159_clk/A``
lane-a-08   slow     shift  58.1   clk       ``clkbuf_leaf_159_clk/A``
lane-a-08   typical  func   48.6   clk       ``clkbuf_2_0_0_clk/A``
lane-a-08   typical  shift  48.6   clk       ``clkbuf_2_0_0_clk/A``
lane-a-08   fast     func   45.7   clk       ``clkbuf_2_0_0_clk/A``
lane-a-08   fast     shift  45.7   clk       ``clkbuf_2_0_0_clk/A``
lane-b-08   slow     func   56.5   clk       ``clkbuf_leaf_196_clk/A``
lane-b-08   slow     shift  56.5   clk       ``clkbuf_leaf_196_clk/A``
lane-b-08   typical  func   40.8   clk       ``clkbuf_leaf_196_clk/A``
lane-b-08   typical  shift  40.8   clk       ``clkbuf_leaf_196_clk/A``
lane-b-08   fast     func   35.0   clk       ``clkbuf_leaf_5_clk/A``
lane-b-08   fast     shift  35.0   clk       ``clkbuf_leaf_5_clk/A``
top-a-41    slow     func   58.9   clk       ``clkbuf_leaf_300_clk/A``
top-a-41    slow     shift  58.9   clk       ``clkbuf_leaf_300_clk/A``
top-a-41    typical  func   48.1   clk       ``clkbuf_6_0_0_clk/A``
top-a-41    typical  shift  48.1   clk       ``clkbuf_6_0_0_clk/A``
top-a-41    fast     func   44.6   clk       ``clkbuf_2_2_0_clk/A``
top-a-41    fast     shift  44.6   clk       ``clkbuf_2_2_0_clk/A``
top-b-08    slow     func   52.7   clk       ``u_sumcheck_ctl.value_2[32]$_DFFE_PP_/CLK``
top-b-08    slow     shift  52.7   clk       ``u_sumcheck_ctl.value_2[32]$_DFFE_PP_/CLK``
top-b-08    typical  func   40.3   clk       ``clkbuf_leaf_21_clk/A``
top-b-08    typical  shift  40.3   clk       ``clkbuf_leaf_21_clk/A``
top-b-08    fast     func   37.8   clk_ring  ``clkbuf_2_0_0_clk_ring/A``
top-b-08    fast     shift  37.8   clk_ring  ``clkbuf_2_0_0_clk_ring/A``
==========  =======  =====  =====  ========  ============================================

The two modes give the same figures at every corner, as before, because
their case analysis changes no arc of the trees. The ring clock of the tops
stays well inside the limit. On top-a-41 its worst pin is
``clkwire_1_clkbuf_0_clk_ring/A`` at 35.6, 30.2 and 27.9 ps (slow, typical,
fast), and on top-b-08 it is ``clkbuf_2_0_0_clk_ring/A`` at 46.0, 40.2 and
37.8 ps. Note that on every layout the worst pin changes at least once
between the corners, so a pass at the slow corner does not name the worst
pin of the others.

Before and after, on the same four layouts:

=======  =========================  ==================================
Corner   Before                     After
=======  =========================  ==================================
slow     limit binds                limit binds, worst 58.9 (top-a-41)
typical  not run                    limit binds, worst 48.6 (lane-a-08)
fast     reported, no verdict       limit binds, worst 45.7 (lane-a-08)
=======  =========================  ==================================

Failing on bad input
--------------------

We ran lane-a-08 again with the limit set below its measured worst at some
corners, each time into a folder of its own under ``build/clock_s12/``.
With ``--slew-limit 47`` (07:23:13, 45 s, exit 1) the slow and typical
corners fail in both modes and the fast corner meets:

::

    typical_func: slew 48.6 ps at clkbuf_2_0_0_clk/A (clk) over the limit of 47.0 ps
    slow_func: slew 58.1 ps at clkbuf_leaf_159_clk/A (clk) over the limit of 47.0 ps
    fast     func   45.7        47     met      clk    clkbuf_2_0_0_clk/A
    Slew limit 47 ps at the slow, typical, fast corners in modes func, shift. FAILED:
      slow_func: 218 clock pins over the slew limit of 47.0 ps at the slow corner in mode func
      slow_shift: 218 clock pins over the slew limit of 47.0 ps at the slow corner in mode shift
      typical_func: 1 clock pins over the slew limit of 47.0 ps at the typical corner in mode func
      typical_shift: 1 clock pins over the slew limit of 47.0 ps at the typical corner in mode shift

With ``--slew-limit 45`` (07:23:58, 47 s, exit 1) the fast corner fails
too, on ``clkbuf_2_0_0_clk/A`` at 45.7 ps, in both modes:

::

      fast_func: 1 clock pins over the slew limit of 45.0 ps at the fast corner in mode func
      fast_shift: 1 clock pins over the slew limit of 45.0 ps at the fast corner in mode shift

The same run at 47 ps against a scratch pending list that holds
``flow_clock_slew_lue_lane-a`` (07:24:49, 45 s) exited 0 and printed
``LISTED clock slew of lue_lane`` with the four failures, so the listed case
covers the new corners as it did the slow one.

Not run
-------

* ``make clock_tree``, ``make signoff`` and the test command were not run.
  The report was called directly, with the arguments that the target
  gives and an ``--out`` folder of our own.
* The kit has one set of extraction rules, so the wires are the same at
  all three corners and only the cells differ. We did not repeat the
  cross-check against the flow's own SPEF (``--slow-spef``).
* A listed row under which nothing fails was not tried again. The code for
  it is unchanged.
