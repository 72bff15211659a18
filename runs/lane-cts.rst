Lane, revision A: clock tree and global route
=============================================

Run lane-a-04 took the lane RTL of commit 2a808b4 (52,113 cells, 9,756
registers) through placement, the clock tree and global routing with
``make lane grt``. The floorplan check passed at 57.2%.

Clock tree
----------

The tree builder reached all 9,766 clock sinks through 386 buffers, with the
eleven clock gates of the RTL kept:

::

    [INFO CTS-0901]  Latency 229.7 - 244.1 ps, skew 14.3 ps, largest slew at a register 37.4 ps, wire 15237 um

With propagated clocks the timer reads 206.8 to 256.3 ps of latency at the
registers. Setup holds with 15.1 ps and hold with 21.7 ps before any hold
repair.

The lane's views had first been written from the placed lane. Their clock pin
then carried every sink of the unbuffered clock net:

::

    capacitance : 3576.0432;

At the top that put 4.4 ns of slew on a clock net and 1.8 ns of latency on the
tree. The views are now written from the clock tree stage, where the clock
pin sees the root buffer (9.0 fF) and each arc carries the lane's latency.

Global route
------------

Global routing over M2 to M6 left 210 gcell edges above the router's adjusted
capacity by one track each, all of them with tracks still free. The tightest
spot lies at (62.7, 102.6) um, at 112% of what detailed routing can fill, in
the west logic region next to the pin edge of the inner column memory.

::

    M6              489405        183669           37.53%             1 /  0 / 341
    [INFO GRT-9010] 210 gcell edges exceed the adjusted capacity by 210 tracks; all have free tracks.

After the flow's repair at global route, setup holds with 10.7 ps at the slow
corner and no endpoint misses hold. Hold repair took 1,608 buffers, and the
endpoints it reported were scan inputs (``SI`` pins) of the input, sumcheck
and inverter registers, with the data inputs of ``u_input.data`` first.

=============  ==========  ==========  =======
Stage          WNS (ps)    Hold (ps)   Cells
=============  ==========  ==========  =======
placement      +18.6       +11.0       56,033
clock tree     +15.1       +21.7       57,822
global route   +10.7       met         59,439
=============  ==========  ==========  =======

Revision B
----------

Run lane-b-02 took the same RTL through ``make lane REVISION=b``. The floorplan
check passed at 63.1%, placement met with 20.5 ps and the clock tree with
16.4 ps, with 230.0 to 242.0 ps of latency and 12.0 ps of skew. Hold at
placement reads -5.9 ps under ideal clocks, and +18.5 ps once the tree is
built.

Not checked
-----------

Detailed routing, DRC and IR drop were not run. Hold at the fast corner rests
on the flow's two-corner repair and was not read in a session of its own.
