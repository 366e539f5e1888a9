r34: mutant 93, proved for 1.0 and for 2.0 in functional mode
==============================================================

Mutant 93 ties ``input_beat == b`` to 1 in ``beat_write`` of slot 0, beat 3
of the row buffer, so beat register 3 of slot 0 also takes beats 0 to 2 of
every row written to that slot. It has survived the mutation check since
r05 and stayed open after r10, whose miter failed at the induction step. We
now have a proof for the 1.0 RTL, from zeros with every input free. For the
2.0 RTL the mutant does differ once ``scan_en`` is raised in the middle of a
rebuild, and we have a proof of equality with ``scan_en`` and ``test_mode``
held at 0, which is the functional mode. The RTL, the bench and the
mutation draw are unchanged.

First runs
----------

We first gave r10's miter of 93 to ABC's PDR (``abc pdr`` in SymbiYosys)
for both releases. Each model has 8,834 latches after bit-blasting. The 1.0
run was stopped by its time limit of 45 min in frame 10, with 7 of its
outputs proved and 126 timed out in the last pass. The 2.0 run was stopped
after 14 min, once the counterexample below was known.

r10's k-induction was run again for 1.0, induction step only, to read its
trace. It failed after 16 min on the packer invariant, as in r10. In the
trace the packer's ``head`` is ``111``, the output register and the skid
both hold a final beat, ``busy`` falls when the first one leaves, and a new
``accept`` then clears ``input_done`` while the second one still waits. No
reachable state looks like this, but nothing in the miter said so.

What the 1.0 proof needs
------------------------

The hazard behind the mutant is a start while the input stream is still
running. ``start`` clears ``beat_count`` while ``inv_ready`` was computed
for the old stream, so the first beat of the new rebuild can claim slot 0
while it holds a full row that no group has read. In 1.0 this cannot happen,
because ``start`` needs ``busy`` low, ``busy`` falls only at
``rebuild_end``, and the final beat leaves the packer only with
``input_done``. An inductive
proof must also show that only one final beat exists per rebuild, which
depends on the lanes' walk positions.

``build_miter.py`` now reads vector terms (``NAME[HIGH:LOW]``), unsigned
constants, ``+`` and ``-``, and the comparisons ``==``, ``!=``, ``<``,
``<=``, ``>`` and ``>=`` inside the one-bit expressions of conditions,
monitors and invariants. ``tests/mutant_proofs/mutant93.args`` keeps r10's
monitors and conditions and holds 126 invariants of the frozen design:

==========================================  ==========  ==============================================
group                                       invariants  states
==========================================  ==========  ==============================================
row buffer, slot 0                          8           full slot not written, claims only when free
issue on slot 0                             11          full or released one step before the last step
lane pipes and crossbar                     15          select and column stages follow the valid bits
counts and lane positions                   32          lanes in snake order, one lane at the tone end
packer head                                 2           ``head`` one-hot or zero
busy and the final beat                     58          one final beat in flight, ``busy`` held until it
                                                        leaves, ``input_done`` with it
==========================================  ==========  ==============================================

Every invariant is asserted and proved with the outputs, so none of them
can hide a difference. Three cycles of k-induction are enough, and a deeper
induction was not tried. The miter holds 626 assertions, of which 341 are
the next states of shared registers. The solver spends nearly all of its
time on the induction step at step 1.

The 2.0 counterexample
----------------------

In 2.0 the skid registers sit on a clock gate (``u_skid_gate``) enabled by
``beat_move & out_valid_q``. The RTL has no scan multiplexers, because the
scan flip-flops are swapped in by the layout flow, so in RTL ``scan_en``
does nothing but open every clock gate. A cycle of ``scan_en`` therefore
loads ``skid_final`` from ``beat_final`` without a beat moving.
``beat_final`` is not qualified with ``complete``, and a drained assembly
place keeps its ``final_row`` and ``tone_last`` from the last rebuild. With
the output stalled and the head on such a place, one cycle of ``scan_en``
marks the beat in the skid as final. ``rebuild_end`` then drops ``busy`` in
the middle of a rebuild, and the hazard above follows.

We checked this by simulation of the two cut designs of the 2.0 miter. Both
start from zeros, take a reset pulse on ``rst_n`` and see the same inputs,
with the box outputs driven by the bench. The stimulus has three phases:

#. rebuild with the full mask and the output always ready, to leave the
   final bits in a drained place
#. rebuild with mask 0x0003, the output stalled until the skid is full and
   the head is on that place, then one cycle of ``scan_en``
#. with ``busy`` low, a command with the full mask while slot 0 holds an
   unread row, one input beat, then no more input

``out_data`` differs at cycle 3,511. The same bench with the frozen RTL on
both sides, and the same stimulus without the ``scan_en`` cycle, give no
mismatch. So in RTL, with ``scan_en`` free, the mutant of 2.0 is not equal
to the frozen design. In 1.0 the skid loads only on
``beat_move & ~output_free`` on the free-running clock, so this path does
not exist there. The bench that found the trace was written for this run
and is not kept.

The 2.0 proof with scan_en and test_mode low
--------------------------------------------

The trace needs ``scan_en`` high during functional operation, and that is
not a state of the chip in mission mode. In silicon a cycle of ``scan_en``
shifts every chain, so the registers take their scan inputs and not the
functional D that the RTL gives them. The functional mode ``func`` holds
``scan_en`` and ``test_mode`` at 0 by case analysis, ``doc/interface.rst``
has both low in functional use, and the sign-off's equivalence of the 2.0
netlists compares with the same hold (``hold = { scan_en = 0, test_mode =
0 }`` in ``signoff/trogon_psw_2_0.toml``). We prove 93 for 2.0 under that
envelope and no wider. The proof claims equality with ``scan_en`` and
``test_mode`` at 0 in every cycle, and it says nothing about RTL cycles with
either of them high.

``build_miter.py`` takes ``--constant INPUT=VALUE``. It adds an assumption
on the shared input at every step, the induction step included, and builds
the rest of the miter as before. Without the option the builder writes the
same miters as before, byte for byte, for 3, 17, 93, 93s, 99 and 101 on 1.0
and for 3, 20, 99 and 102 on 2.0. The 2.0 rules of 93 append ``--constant scan_en=0 --constant test_mode=0``
to ``tests/mutant_proofs/mutant93.args`` and use nothing else from outside
that file.

The 126 invariants of 1.0 carry over to 2.0 unchanged. The row buffer, the
crossbar, the sequencer's counters and the packer's assembly keep their 1.0
names and logic, and the 2.0 additions (the lanes' saturation flag,
``rebuild_saturated``, ``cfg_flag_empty`` in the mismatch term, the new
enables of the correction banks) are compared as shared registers and
outputs like the rest. With ``scan_en`` low the skid loads on ``beat_move & out_valid_q``,
which is ``beat_move & ~output_free`` of 1.0 plus the moves that the output
register takes at once. Those extra loads leave ``skid_valid`` low, and
``skid_final`` is read only with ``skid_valid``, so a final beat still
enters the skid only with ``input_done``. The 2.0 miter holds 632
assertions, of which 347 are the next states of shared registers.

The gates are cut as in the other 2.0 proofs. ``cut_design.py`` removes each
``ICGx1_ASAP7_75t_R`` and gives every flop behind it the enable
``ENA | SE`` on ``clk`` (46 gates and 215 flops in 2.0). With the
assumption ``SE`` is 0, so each gated flop loads exactly on its functional
enable. This covers ``u_skid_gate``, the gates of the assembly places, the
correction banks' entry, address, write and read gates, and the gates of
the row buffer, crossbar and lanes. The clock pin of each correction macro
comes from ``u_clock_gate`` and is left undriven in both cut designs, as
for 20, 99 and 102. The macros' other
inputs are compared in every cycle, and their outputs are shared inputs of
the miter.

The other 2.0 miters (20, 99, 102 and 3) leave ``scan_en`` and
``test_mode`` free. They are shared inputs of the miter, so both designs
see the same value in every cycle, and 20, 99 and 102 prove with them free.
Mutant 11 is proved on the ring node alone, which has neither input.

Seen to fail
------------

The same options must fail on a wrong input. Mutant 93s ties the slot term
of the same write enable (``input_slot == s``) to 1 instead, so a slot 1
write of beat 3 also lands in slot 0. With ``scan_en`` and ``test_mode``
held low its 2.0 miter is refuted at step 18, and its k-induction fails at
the induction step, as in 1.0. The counterexample keeps ``scan_en`` and
``test_mode`` at 0 in all of its 19 steps.

The 2.0 miter of 93 without the two assumptions does not prove either. Its
induction step fails after half a minute on the skid invariant
(``skid_valid & skid_final -> input_done & ...``). In the trace the output
is stalled, the skid holds a beat that is not final, and ``scan_en`` is high
for one cycle, after which ``skid_final`` is 1 while ``input_done`` is 0.
This is the first step of the simulated counterexample. A failed induction
step alone shows no difference at the outputs, and the trace of 3,511
cycles is too deep for a bounded run, so the simulation stays our evidence
that the unconstrained miter is false.

Results
-------

=========  =======  =========================================  ==================================================  ========
mutant     RTL      miter                                      result                                              run time
=========  =======  =========================================  ==================================================  ========
93         1.0      every input free                           proved, base case and induction pass, depth 3       1,801 s
93         1.0      every input free                           proved again by ``make mutant-proof-93``            2,398 s
93s        1.0      every input free                           refuted, counterexample at step 17                  322 s
93s        1.0      every input free                           not proved, induction step fails                    111 s
3          1.0      every input free                           refuted, counterexample at step 32                  103 s
93         2.0      every input free                           differs at ``out_data``, cycle 3,511 (simulation)
93         2.0      every input free                           not proved, induction step fails                    32 s
93         2.0      ``scan_en`` and ``test_mode`` at 0         proved, base case and induction pass, depth 3       1,165 s
93         2.0      ``scan_en`` and ``test_mode`` at 0         proved again, ``release-2.0-mutant-proof-93``       1,161 s
93s        2.0      ``scan_en`` and ``test_mode`` at 0         refuted, counterexample at step 18                  50 s
93s        2.0      ``scan_en`` and ``test_mode`` at 0         not proved, induction step fails                    91 s
=========  =======  =========================================  ==================================================  ========

With ``--constant`` in the builder, ``make -j2 mutant-proofs
mutant-proof-fails release-2.0-mutant-proofs release-2.0-mutant-proof-fails``
was run again and passed in 862 s. Mutants 17, 99 and 101 prove on 1.0, 20,
99, 102 and 11 prove on 2.0, and 3 is refuted at step 32 on both, as
before.

For the second 2.0 run we removed the folders of 93, 93s and the
unconstrained miter and ran ``make -j2 release-2.0-mutant-proof-93
release-2.0-mutant-proof-93-fails``, which took 1,167 s. Its failing runs
took 39 s, 79 s and 27 s and gave the same results. The 2.0 proof of 93
ends::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)
    sby exit 0 after 1165 s

Commands::

    make mutant-proof-93
    make mutant-proof-93-fails
    make mutant-proofs mutant-proof-fails
    make release-2.0-mutant-proof-93
    make release-2.0-mutant-proof-93-fails
    make release-2.0-mutant-proofs release-2.0-mutant-proof-fails

What was not done
-----------------

* Mutant 93 is in neither ``MUTANT_PROOF_NUMBERS`` nor
  ``release-2.0-mutant-proofs``, so ``make signoff`` and ``make
  signoff-2.0`` do not run it. The 2.0 proof took 19 min in both runs, but
  the 1.0 proof of the same options took 30 and 40 min, on the same shared
  machine, against the limit of 60 min in ``MUTANT_PROOF_SECONDS``. Two
  runs are too few to call the 2.0 time reliable.
* The 2.0 proof does not cover RTL cycles with ``scan_en`` or ``test_mode``
  high, and no other proof of 93 does.
* The 2.0 counterexample comes from a bench run by hand. It is not a make
  rule.
* The mutation check was not run again, so its figures stay those of r05 and
  r24.
