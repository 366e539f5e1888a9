r20: sign-off of releases 1.0, 1.1 and 1.2 from a clean checkout
================================================================

We cloned commit d7a6d75 into an empty folder beside the locked limits, with
no build folder, and ran::

    make signoff SIGNOFF_1_2_ARGS=--record

It rebuilt 1.0 from synthesis to the GDS and the views, the 1.1 sources,
synthesis, ECO, GDS and views, and the 1.2 spare ECO, GDS, views and spare
list, and then ran for each release the whole sign-off, the project's own
scripts, the clock report, the hand-off checks and the mutant proofs, and
the metal-only rehearsal with its sign-off. Only the 1.2 run was to record,
so the 1.0 and 1.1 runs compared their figures with the rows of r13 and
r16.

One fault of the make rules showed. The 1.2 sign-off run found no
``build/release_1_2/design_1_2.json`` and failed every check but the lock::

    ERROR design       0 of 1 items passed, 0 s
            error run: design: there is no file build/release_1_2/design_1_2.json
    SIGNOFF FAIL trogon_psw_1_2 (not signed off): 1 passed; failed: design, bench, coverage, ...

Only the rehearsal and CI named that file as a prerequisite, and in the
working build it had been made before. The rest of ``make signoff-1.2`` (own
scripts, spare check, clock report, hand-off, equivalence, proofs) ran and
passed, and the rehearsal built the file on its way. We ran
``make release-1.2-source`` in the same clone and then the 1.2 sign-off run
by hand, as ``signoff-1.2`` starts it::

    signoff run signoff/trogon_psw_1_2.toml -j 8 --record

Commit faed9b5 makes ``signoff-1.2`` depend on the 1.2 sources. The final
DEF and netlist of each release are byte for byte those of the working
builds of r13, r16 and r18.

Release 1.0
-----------

The closing lines (runs/excerpts/r20_signoff_1_0.txt)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trogon_psw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks passed on 6_final
    mutant proofs: 17 99 101 proved equal to the frozen RTL

Release 1.1
-----------

The closing lines (runs/excerpts/r20_signoff_1_1.txt)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trogon_psw_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks passed on 6_final
    PASS abstract: 398 pins of build/trogon_psw_1_1/views/trogon_psw.lef against 398 of build/trogon_psw/views/trogon_psw.lef
    1.1 mutant proofs: 19 99 102 proved equal to the 1.1 RTL

The views rule now takes a file of reference registers, which 1.1 does not
use, and its read-back gives the figures of r16 (input hold −23.59 ps at
SS).

Release 1.2
-----------

The closing lines of the run by hand (runs/excerpts/r20_signoff_1_2.txt)::

    OPEN  equiv        5 of 6 items passed, 364 s
            error registers: 38 of 8651 registers' next states are undecided: spare_10_dff_0, spare_11_dff_0, spare_11_dff_1, spare_13_dff_1, spare_17_dff_1 and 33 more [open: tool: ...]
    PASS  frozen       7 of 7 items passed, 371 s
    PASS  gatesim      24 of 24 items passed, 1641 s
    PASS  mutants      2 of 2 items passed, 1840 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN trogon_psw_1_2 (not signed off): 28 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults, record

Every check passes but ``equiv``, which is open on the tool item of
signoff/pending: sign-off's equivalence leaves 38 of the 48 spare
flip-flops on gated clock leaves undecided and proves every other register.
The run took 31 min. The figures are those of r18, since the layout is the
same:

==============================  =========================
figure                          1.2
==============================  =========================
setup, func, SS / TT / FF       +35.6 / +186.2 / +240.4 ps
hold, func, FF                  +9.4 ps
setup, shift, SS                +5,200 ps
placed cells                    52,665
cells added, sign-off count     655 (goal 900)
nets rerouted                   515 (goal 1,200)
worst clock slew                33.9 ps
port-register skew              18.7 ps
power on the workload           71.5 mW
IR drop, worst rail             4.41 mV
router violations, DRC          0, 0
mutants, all and control        100%, 85%
==============================  =========================

The mutation check of 1.2 runs on the 1.1 RTL with the 1.2 bench. Of the
1.1 survivors, mutant 19 is now set aside by the command's own analysis and
93, 99 and 102 survive, as in 1.1. Mutants 19, 99 and 102 are proved equal
to the 1.1 RTL (``make release-1.1-mutant-proofs``, which ``signoff-1.2``
runs), and 93 has no proof, as in 1.0 and 1.1.

Own scripts, spare check, hand-off and equivalence of 1.2::

    PASS scan shift: 8 chains, 8655 flip-flops, every bit out as shifted in
    PASS four-state reset: no unknown control output in 1529 core and 140 ring samples (6_final.v)
    PASS columns: 4125 registers in 5 lane and 4 slot columns (2845 lane, 256 output, 1024 row_buffer) inside their columns (6_final.def)
    own checks passed on 6_final
    PASS islands: 45 islands, 45 of the full mix, 700 cells
    PASS reach: worst 27.03 um from _73406_ (254.10, 28.75) to island 36, limit 30.0 um
    PASS scan chains: 70 spare flip-flops in chains of their own clock, 8 chains traced
    FAIL reach: 35 cells lie over 30.0 um from a full island, worst 50.87 um from input10442 (294.27, 78.97) to island 42
    FAIL outputs: spare_0_inv_0/Y drives output10718/A
    FAIL clocks: island 7 in the south band of lane column 0 has no flip-flop behind g_lane[0].u_lane/u_lane_gate/u_icg (clk ungated, clk behind u_packer/g_place[0].u_gate/u_icg)
    FAIL scan chains: spare_0_dff_0 is in no chain
    PASS abstract: 398 pins of build/trogon_psw_1_2/views/trogon_psw.lef against 398 of build/trogon_psw/views/trogon_psw.lef
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, with registers free (not paired one to one), assuming inputs held at constants: scan_en=0

The four FAIL lines are the spare check on its spoiled copies, as
``spare-check-fails`` wants them. The read-back of the 1.2 views gives the
worst input hold with undriven inputs as −10.84 ps at SS, −8.59 ps at TT and
−6.89 ps at FF, and the models agree with the flat netlist within 0.66 ps.

The rehearsal
-------------

``make signoff-rehearsal`` rebuilt the rehearsal on the 1.2 layout. It chose
island 3 and the same register and nets as r19, and its closing lines
(runs/excerpts/r20_rehearsal.txt) are those of r19::

    OPEN  frozen       8 of 9 items passed, 307 s
            fail layer/M1: 8 changes: _08443_ (VIA12 new at 11.205 66.771), _41039_ (VIA12 new at 11.367 62.019), ...
    OPEN  equiv        5 of 6 items passed, 310 s
    PASS  routing      6 of 6 items passed, 891 s
    PASS  drc          3 of 3 items passed, 1223 s
    SIGNOFF PARTIAL trogon_psw_1_2_rehearsal (not signed off): 12 passed; open: equiv, frozen
    PASS masks: 27 layers outside V1 to M7 are equal as masks
    FAIL masks: 1 of 27 layers outside V1 to M7 differ
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The two open items are the tool items of signoff/pending. The mask
comparison and eqcheck stand in for them, and the second mask line is the
comparison failing on a copy with one square drawn on M1, as it must.

``make signoff`` took 2 h 33 min and ended with the make error of the first
1.2 run. With the 1.2 run by hand, every part of it has run once on this
build.

What was not run
----------------

* ``signoff run signoff/trogon_psw_1_2.toml --release`` was not run. The
  release bars admit no open item, and 1.2 has one.
