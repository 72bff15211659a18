Run records
===========

Each run below was made with ``make`` from the project's root, four threads a
run. Slacks are the functional mode at the slow corner (SS, 0.63 V, 100 C) on
the placed layout, with ideal clocks, 5% derates, 27 ps setup and 8 ps hold
uncertainty, and the scan flops and clock gates in place. Hold is read before
the clock tree, so it only says that no path is short by construction. Area is
the placed standard cells and macros, as the placer reports it. Global and
detailed routing were not run, so overflow and DRC are not known yet.

==========  ============  ==========  ==========  ========  ========  =======  ===========
Run         Stage         WNS (ps)    TNS (ns)    Hold      Overflow  DRC      Area (um2)
==========  ============  ==========  ==========  ========  ========  =======  ===========
lane-a-01   placement     -116.1      -4.62       +6.1      not run   not run  not recorded
lane-a-02   placement     +13.2       0           +1.2      not run   not run  not recorded
lane-a-03   placement     +17.5       0           +5.5      not run   not run  18,179
lane-b-01   placement     +10.2       0           +3.6      not run   not run  18,117
top-a-01    placement     -281.2      -80.78      +27.4     not run   not run  264,674
==========  ============  ==========  ==========  ========  ========  =======  ===========

The records that decided something:

* ``lane-a.rst``: the lane's floorplan from its synthesized area, and setup
  repair at placement (lane-a-01 to lane-a-03, lane-b-01);
* ``top-a.rst``: the top on the derived outline, and the paths that miss
  (top-a-01).
