Design review
=============

The plan was reviewed before any design work, by reading the requirements and
the plan alone and working concrete cases through it. A second round of cases
followed on the same plan. Each row gives the case that failed, how serious it
was, what the plan does now, and the test or run that covers it. A cover marked
*open* has not run yet.

First round
-----------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - R1
     - Lane 0's next batch overwrites the input buffer at cycle 448, while the
       backward pass of batch 0 still needs alpha - v_i up to about cycle 1008.
     - serious
     - The forward pass writes {P_(i-1), alpha - v_i} into one prefix word, so
       the input buffer is free once the forward pass has read it.
     - bench run ``workload``: back-to-back batches on every lane, every
       inverse checked
   * - R2
     - Left-to-right exponentiation is 59 dependent products (about 660 cycles
       of latency against 590) and queues totals that arrive every 56 cycles.
     - serious
     - Right-to-left exponentiation on two 2-stage multipliers, two totals in
       flight, fixed latency below 100 cycles.
     - unit bench of the top inverter (edge values, two in flight); bench
       run ``workload`` (equal latency); placed timing of the inverter
   * - R3
     - At M = 6 the frame is 5 cycles while a 3-stage product takes 6 or 7,
       and a goal fixed at 7 would not catch it.
     - serious
     - An extension product must complete within F = ceil(27 / M); M = 5 and
       6 use a 2-stage multiplier. The goals follow the chosen M.
     - bench figure ``inverse_interval_cycles``
   * - R4
     - Counters power up unknown and a reset in mid-count leaves counts that
       the next trace would add to.
     - serious
     - Each lane zeroes its counters (128 cycles) and columns (256 cycles)
       after every core reset, with ``in_ready`` low.
     - bench run ``core_reset``; gate-level runs from random starts
   * - R5
     - A pause inside a batch leaves a value missing when its frame needs it.
     - serious
     - Pauses are allowed up to each beat's deadline. A missed deadline is an
       underrun: the batch is dropped and flagged. (Settled again by case 2
       of the second round.)
     - bench runs ``pauses`` and ``errors``
   * - R6
     - A 601 x 376 um die leaves a 34 um spine in revision B and an 18 um pin
       band, too small for the east pins.
     - serious
     - Die about 620 x 388 um (B 620 x 349), spines about 63 and 54 um, west
       and east pins in the 39 um band that both spines cover.
     - floorplan check on both revisions, which also compares B's pin
       offsets from the north-west corner with A's (runs top-a-17 and
       top-b-04); B is now 704.496 x 388.26 um with a 52.92 um spine, and the
       band is 33.21 um; the routed tops' pin orders compared, none of 893
       moved (top-a-41 and top-b-08, ``doc/pins/``)
   * - R7
     - About 1,410 wires cross the middle of the spine against 1,236 tracks
       in B.
     - moderate
     - One shared bus each way between a lane and the top; cross-lane sums
       accumulated along the spine.
     - global-route overflow of the top, run top-a-07 (3,033 edges over
       the adjusted capacity after the up path was chained along the
       spine, from 78,533); top-a-17 routes with 0 router violations;
       revision B routes clean with 4,049 edges over once M4 to M7 hold
       back 10% of their tracks in its spine, and meets setup by 14.0 ps
       after the ECO (top-b-06); with the denser upper straps, 4,863 edges
       over in A (top-a-41) and 6,958 in B (top-b-08), both routed with no
       router violation
   * - R8
     - All lanes finish an inverse in the same cycle, and the egress takes two
       a beat, so the latency would depend on the lane.
     - moderate
     - Replaced by case 1 of the second round.
     - bench run ``workload``: equal latency for every batch
   * - R9
     - Registers behind a clock gate whose enable is low during reset never
       see the synchronous reset.
     - moderate
     - The clock-gate wrapper enables the clock while the reset is asserted.
     - four-state reset run of the routed netlists of both levels
       (``make -f tests/gate/Makefile xcheck``, in the test command)

Second round
------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - 1
     - Slots at multiples of 7 make all eight lanes finish an inverse in the
       same cycle, so four pairs need the 256-bit egress at once. Sending
       them in turn makes latency depend on the lane.
     - serious
     - Lane L's slot opens at 56L + floor(L / 2). Lane pairs then finish in
       successive cycles and every lane has the same latency.
     - bench run ``workload`` (every inverse beat, equal latency)
   * - 2
     - A one-cycle pause on the valid/ready ingress inside a batch drops the
       whole batch, although the forward pass reads beat 3 only 168 cycles
       later. What happens to the rest of the batch was not said.
     - serious
     - Beat j may be taken up to T0 + 56j. Past that the batch is dropped and
       flagged, and the rest of its eight beats are taken and discarded.
     - bench runs ``pauses`` and ``errors``
   * - 3
     - Alpha had no defined arrival, and a new alpha would corrupt batches of
       the previous operation still in their backward pass.
     - serious
     - Alpha comes in the inversion's command beat and is latched into each
       batch at its first beat. The prefix word holds alpha - v_i, so the
       backward pass needs no alpha.
     - bench run ``mixed``: operations back to back, each with its own
       alpha
   * - 4
     - The top's tree balances its registers to the lanes' clock pins, so the
       lanes' registers are later by the lanes' own insertion delay, which
       only flat timing shows.
     - serious
     - The top's tree balances its registers against the lanes' registers,
       using the lane's insertion delay from its views at each corner. The
       lane's port budgets are half a period each way.
     - flat timing across the levels (``runs/flat-timing-a.rst``): the
       paths into and out of the lanes agree with the views within 5 ps,
       and hold inside a lane equals the lane's own run

Later findings
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Failing case
     - Severity
     - Fix
     - Cover
   * - L1
     - A batch with one value equal to a base-field alpha has a zero total,
       and the backward pass then gave zero for all 64 values, not only for
       that one.
     - serious
     - A zero difference enters the chain as 1 with a flag, and only its own
       inverse is zero.
     - bench runs ``mixed`` and ``case`` (small table)
   * - L2
     - The plan's up path brought every lane's 256-bit bus to central
       registers, so global route of the top overflowed by 78,533 edges in
       the middle of the spine.
     - serious
     - Inverse beats, totals, round parts and FINAL pairs travel east along
       the spine through one register stage a column, and the sums are
       accumulated on the way.
     - run top-a-07; R7
   * - L3
     - The plan's rule for the number of multipliers assumed the pool to be
       60% of a lane; it is a fifth, so no M comes near the planned size.
     - moderate
     - M stays at 4; the cell count is listed against the estimate.
     - trial synthesis record (``runs/sizing.rst``)
   * - L4
     - The challenge enters at the east end of the spine and reaches the
       column registers through the down bus's shared mux at the west end,
       so its second register's path crosses the spine twice in one cycle
       (-165 ps after global route).
     - serious
     - The register is written a cycle before the sequencer offers the
       CHALLENGE message, so that path has two cycles. The capture registers
       are held by the east pins.
     - assertion in the top on every sequencer message, seen to fail on a
       late register (``tests/assert_fail``); top-a-11 meets at global route

Review of the routed block
--------------------------

A review of the routed and signed block (commit fc5413f) raised six more
findings. They concern the hand-off and the evidence rather than the plan.

.. list-table::
   :header-rows: 1
   :widths: 4 30 8 30 28

   * - No.
     - Finding
     - Severity
     - Fix
     - Cover
   * - C1
     - The hand-off SDC files sourced the sign-off command's SDC procedures,
       which a chip's timing setup does not have.
     - serious
     - The timer writes a plain SDC for each mode and corner from the final
       database, because the port budgets' reference register differs
       between corners.
     - ``make handoff_sdc_check`` on all four layouts, within 0.005 ps of
       the flow's report (``runs/handoff.rst``); in ``make signoff`` and CI
   * - C2
     - The clock-slew limit of the clock-tree report bound at the slow corner
       only.
     - moderate
     - The report binds at the slow, typical and fast corners in both modes.
     - ``runs/clock-slew.rst``: no pin over 60 ps on any layout, and the
       report seen to fail at 47 and 45 ps
   * - C3
     - Three surviving mutants were argued unobservable, without a test or a
       proof.
     - moderate
     - None to the design. The write-address mutant is proved equal at the
       ports of ``lue_top`` by k-induction. The other two stay listed as
       weaknesses.
     - ``runs/mutant-survivors.rst``, ``tests/survivors``; two
       survivors *open*
   * - C4
     - The rule deck had checked two sampled draws of each layout.
     - moderate
     - A third draw on each lane, and a count of the distinct windows of
       every draw. The tops' third draws, about 18 core-hours each, were not
       run.
     - ``runs/outline-signoff.rst``; the tops' third draws *open*
   * - C5
     - CI took 54 minutes against its 30-minute aim.
     - minor
     - Units, source checks and the flow run side by side, and the flow's
       checks beside its chain of layout steps.
     - CI on commit 6e3597b, 21 minutes alone on the machine
   * - C6
     - The top's setup margin is narrow, and near-identical runs move it by
       20 to 40 ps.
     - moderate
     - None to the RTL. The worst endpoints are on record. They are deep
       single-cycle logic, not the down bus, with 96 to 98% of the delay in
       cells.
     - ``runs/top-setup-paths.rst``; the specification, section Up path
       along the spine
