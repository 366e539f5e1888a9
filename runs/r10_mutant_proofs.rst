r10: proofs for the four mutant survivors
=========================================

The mutation check leaves four survivors at five lanes (r05): mutants 17, 93,
99 and 101. We read each again against the RTL and the interface, and then
tried to settle them by proof, because no test can reach a mutant that
changes no output. Mutants 17, 99 and 101 are now proved equal to the frozen
RTL at every output. Mutant 93 is still open. The RTL was not changed, and no
bench run was added.

The mutants
-----------

``tests/mutant_proofs/mutate.py`` puts each mutant back into a copy of the
frozen RTL, so the proofs read exactly that change. For the lane mutants it
gives the copy of ``psw_lane`` an instance index, so that only the named lane
changes and every register keeps its name.

======  =========================================================  ==============
mutant  change                                                     where
======  =========================================================  ==============
17      ``sum_last`` stuck at 1                                    lane 4
93      ``input_beat == b`` stuck at 1 in ``beat_write``           slot 0, beat 3
99      next state of ``product_valid`` stuck at 1                 lane 4
101     ``sum_valid`` stuck at 1                                   lane 3
======  =========================================================  ==============

Note that r05 read mutant 99 as a reset that sets ``product_valid``. The
check's netlist ORs the mutant's select bit into the whole next state, so
``product_valid`` is high in every cycle from the first edge on and
``sum_valid`` in every cycle out of reset. Mutant 99 is therefore the same
kind of change as mutant 101, in lane 4.

Why no test reaches them
------------------------

Each mutant changes registers inside one lane or one row slot, and the ports
see those registers only through paths that a valid bit qualifies.

* 17 lets ``result_q`` load after every step. 99 and 101 also let the
  accumulator run in idle cycles. The packer takes a lane's result only in
  the cycle in which the group's tag leaves the 8-stage tag pipe, one cycle
  after ``result_q`` is loaded from the group's last step. Every group starts
  with ``sum_first``, which reloads the accumulator from the start value, and
  its steps issue back to back, so the value taken is the same in both
  designs.
* 93 writes beat register 3 of slot 0 together with each earlier beat of the
  row. The slot is released one step before the last step of its row, and
  the first refill beat is written no earlier than the edge at which the
  crossbar samples that last step. Beat 3 is rewritten with its own beat
  before ``row_full`` rises again, so no group reads the early copy.

``out_data`` is loaded from the assembly buffer and never from a lane or a
row slot directly, so these differences cannot reach a port in any cycle,
valid or not. A better test is not possible, and the survivors have to be
settled by proof.

Equivalence checker
-------------------

The project's equivalence checker proves a netlist against a reference of
the RTL, and it refused a reference of the mutated RTL as its candidate, so
it cannot compare RTL with RTL. We synthesized mutant 17 from its copy of
the RTL with the project's synthesis script and asked for that netlist
against the frozen RTL, once with free registers and once from a reset of
8 cycles on both reset pins. Both ended undecided at a budget of 900 s,
with no relation found between the registers. tools/README.rst keeps the
lines of its log. The other three mutants were not tried in the checker.

Open-tool proof
---------------

``tests/mutant_proofs.mk`` builds a miter of the frozen and the mutated RTL in
Yosys (``read_slang``) and runs k-induction in SymbiYosys with Yices, to a
depth of 10 cycles. The model is built as follows:

* Each flip-flop on an instantiated clock gate becomes a flip-flop on ``clk``
  whose enable is ``ENA | SE`` of its gate (``cut_design.py``).
* The eight correction macros, the ring node and its reset synchronizer are
  boxes. Both designs share their outputs, and their inputs are compared. The
  rest of the design runs on ``clk`` alone.
* Every input is free, ``scan_en`` and ``test_mode`` included, and both
  designs start from zeros.
* ``build_miter.py`` asserts every output and every box input equal. A
  register that must stay equal is kept once for both designs, and its two
  next states are asserted equal, which holds it equal from the common start.
* The registers that the mutant may change are kept twice. The lane's
  operand, product and sum stages are compared only while the frozen lane's
  valid bit for that stage is high, ``result_q`` only while the lane's tag
  leaves the tag pipe, and the accumulators of 99 and 101 only in the cycle
  after the frozen lane accumulates.
* Invariants of the frozen design tie each stage of the tag pipe to the same
  stage of the lane, and each step that is not the first of its group to a
  step one stage ahead. These are asserted and proved with the rest.
* A product of the mutant lane whose operands equal those of its twin in the
  frozen lane is taken from the twin. This changes no value, and without it
  Yices had to prove two multipliers equal and did not end.

The options of each mutant are in ``tests/mutant_proofs/mutantNUMBER.args``.

Mutant 3 (``result_q[4]`` of lane 0 stuck at 0), which the bench kills, is
the bad input. A bounded run of its miter from zeros fails, as it must::

    failed assertion miter.\register/u_packer.g_place[0].g_entry[0].assembly_entry$assert at step 32
    DONE (FAIL, rc=2)

Results
-------

======  ==============  ==============================================
mutant  result          run
======  ==============  ==============================================
17      proved          base case and induction pass, 199 s
93      open            induction step fails, see below
99      proved          base case and induction pass, 113 s
101     proved          base case and induction pass, 105 s
3       refuted         counterexample at cycle 32, 70 s
======  ==============  ==============================================

Each proof ends as follows (mutant 101)::

    engine_0.induction: ##   0:00:19  Trying induction in step 8..
    engine_0.induction: ##   0:01:32  Temporal induction successful.
    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned pass for induction
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

Induction succeeded from step 8 of 10 for 17 and 101 and from step 6 for 99.
The miters hold 507 to 510 assertions, of which 420 or 421 are the next
states of shared registers.

Earlier forms of the miter did not end. With every register kept twice and
asserted equal, the induction step of mutant 17 was stopped at 2,400 s with
two of its ten frames left. ABC on the bit-level miter (latch and signal
correspondence, then ``pdr``) left 10,880 of 16,741 latches unmerged and did
not end within 1,200 s, and ten-frame correspondence did not finish either.

Mutation check after
--------------------

The check was run again on the final state (``build/mut_final``). With no new
test the draw and the figure are those of r05, and the check passes. Its own
prover gives each mutant about a minute, so it still lists 17, 93, 99 and 101
as survivors. The proofs above stand beside the check and do not change its
figure:

============  ======  ========  ==========  ========
draw          drawn   caught    equivalent  survived
============  ======  ========  ==========  ========
all           32      29        2           1
control       20      17        0           3
============  ======  ========  ==========  ========

Mutant 93, a failed attempt
---------------------------

A later attempt gave the miter builder one-bit expressions for its
conditions and invariants, monitor registers over the frozen design
(``--monitor NAME=EXPR``) and registers cut into parts (``--split``). Its
miter for mutant 93 (``tests/mutant_proofs/mutant93.args``) keeps twice the
registers that the early copy of beat 3 can reach: beat register 3 of
slot 0, the slot 0 half of ``column_broadcast`` and ``broadcast_q``,
``column_start`` and ``start_q`` of each lane, and the operand, product and
sum stages of every lane. Everything else is shared.

* Beat register 3 is compared unless the monitor ``slot0_partial`` is set.
  A slot 0 write of beats 0 to 2 sets it, and the slot 0 write of beat 3 or
  ``scan_en`` clears it, since either loads the register in both designs.
* The crossbar halves of slot 0 are compared while a lane valid at that
  stage has slot 0, the start paths of lane l while lane l is valid there,
  and the lane stages under their valid bits.
* Invariants of the frozen row buffer, sequencer and packer tie a full
  slot 0 to no partial row and no pending write of beats 0 to 2, a lane
  issued on slot 0 to a full or just released slot, an idle block to a
  taken stream or a zero mask, and the packer's final beat to
  ``input_done``. Each is asserted.

The base case passed to depth 10, and the induction step failed on the
packer invariant (``out_valid_q & out_final_q -> input_done``) after
13 min 22 s::

    summary: engine_0 (smtbmc yices) returned pass for basecase
    summary: engine_0 (smtbmc yices) returned FAIL for induction
    DONE (UNKNOWN, rc=4)

The induction step stops at the first assertion it can break, so the other
23 invariants are neither proved nor refuted, and the counterexample was
not read. The packer invariant needs a stronger form, for example no final
beat pending while the sequencer is idle. Mutant 93 stays open, and
``make mutant-proofs MUTANT_PROOF_NUMBERS=93`` fails. With the extended
builder, 17, 99 and 101 still prove and 3 is still refuted (8 min 2 s).

What was not done
-----------------

* Mutant 93 is not proved, and no test can reach it.
  ``make mutant-proofs`` covers 17, 99 and 101.
* The proofs hold for a start from zeros with the ring node and the macros
  as boxes. A start from any state followed by a reset was not proved.
* The full bench was not rerun, because no bench case changed.
* The equivalence checker's runs on mutant 17 were made by hand and are not
  a make rule.

Commands::

    signoff run signoff/trogon_psw.toml --only mutants --out build/mut_so
    make mutant-proofs
    make mutant-proof-fails
    signoff run signoff/trogon_psw.toml --only mutants --out build/mut_final
