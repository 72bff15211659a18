Surviving mutants
=================

The sign-off command's mutant check passes its bars on the top, but the notes
of its eighth whole run on revision A (26 December, commit 3f494b0) list three
control mutants that no bench run catches::

    note: survivor 93 (control): rtl/top/lue_sumcheck_ctl.sv:183: 'state == SC_IDLE' stuck at 0, in the logic of u_sumcheck_ctl.parts_clear
    note: survivor 97 (control): rtl/lane/lue_sumcheck.sv:419: '!busy && table_inverse_valid' inverted as the condition of 'end else if (!busy && table_inverse_valid) begin', in the logic of u_lane_5.u_sumcheck.write_address
    note: survivor 98 (control): rtl/lane/lue_batch_inverter.sv:636: 'frame_cycle == BACKWARD_LAST' inverted as the condition of 'if (frame_cycle == BACKWARD_LAST) begin', in the logic of u_lane_1.u_inverter.meta_query

The bench README argued that none of them shows at the ports, without proof.
We took each one into a copy of the RTL of its own, with the mutant in its
instance alone (lane 5 or lane 1 gets a copy of the lane module), and looked
for a test, then for a proof. All runs below are on the RTL of commit
f467bc1, on the branch's own build folder, at two threads. The bench README's
section Mutants gives the reasoning and the answers, and this record the runs.

Runs
----

``make -f tests/survivors/Makefile all survive`` ran from 08:20 to 08:28 on
27 December. The equivalence checker's run (``equiv``) ran alone from 07:59
to 08:13.

======================================  =========================================  ============
Target                                  Result                                     Time
======================================  =========================================  ============
``proof``, write address (b)            proved, k-induction at depth 2 on          96 s
                                        ``lue_top``
``fault``, the same with a planted      no proof, the induction does not close     98 s
fault
``query-proof``, query flags (c)        proved at the lane, depth 2, under the     8 s
                                        condition on ALPHA
``query-fault``, without the condition  no proof, the induction does not close     9 s
``observe``, (a) and (c)                24 of 24 runs pass, no error               50 s
``observe-fault``                       an error in 11 of 12 runs for each         65 s
                                        planted fault
``survive``, the three mutants          36 of 36 runs pass                         75 s
``equiv``, write address (b)            no answer within 1,200 s                   14 min
======================================  =========================================  ============

The proof of (b) holds both write-address registers in lane 5's sumcheck
unit, the design's and the mutant's, and proves that the column macros'
addresses formed from them are equal in every cycle after the lane's reset.
Its log reads::

    prove_lockstep: \lue_top.u_lane_5.u_sumcheck.mutant_pins_agree asserted where \lue_top.u_lane_5.u_sumcheck.mutant_pins_armed is high
    prove_lockstep: summary: engine_0 (smtbmc yices) returned pass for basecase
    prove_lockstep: summary: engine_0 (smtbmc yices) returned pass for induction
    prove_lockstep: summary: successful proof by k-induction.

It cut 194 registers, by name, that run on other clocks than ``clk``: 21 in
each lane (the down-bus payload, the alpha registers and the input buffer's
rows, all behind clock gates) and 26 of the ring's. Tried on the lane alone,
the induction does not close at depth 1 and closes at 2 and 3, for (b) and
for (c) alike.

The equivalence checker's run synthesized the mutant's lane with the flow's
script and proved it against the reference of the lane's RTL from the reset,
with free registers. It ended without an answer (exit status 2) at 933 s,
when its search for a relation between the two designs' registers had used up
its share of the time without finding one. Its log lines stand among the
tools' log excerpts.

An earlier run of the same proof, started directly before the runner
existed, had ended the same way after 927 s.

What stays open
---------------

==================================  ================================  ==========================================
Mutant                              Before                            After
==================================  ================================  ==========================================
``lue_sumcheck_ctl`` line 183 (a)   argued unobservable               argued, observed equal in every cycle of
                                                                      the twelve runs, not proved
``lue_sumcheck`` line 419 (b)       argued unobservable               proved equal at the ports of ``lue_top``
                                                                      from the core reset
``lue_batch_inverter`` line 636     argued unobservable               proved at the lane under a condition on
(c)                                                                   ALPHA, which held in every run, not
                                                                      proved at the ports
==================================  ================================  ==========================================

No test catches (a) or (c), and we found no legal sequence that could, so
both stay in the bench README as weaknesses. The sign-off's draw and its
survivor notes are unchanged, since the mutants still survive every run. We
did not run the sign-off command, and did not add a bench run, so no line of
``designs/lue_top.json`` changes. A sequence with a core reset shorter than
three cycles would likely show (a) at the ports, and was not run.
