r22: sign-off of releases 1.0 to 1.3 from a clean checkout
==========================================================

We cloned commit 75d6d42 into an empty folder beside the locked limits, with
no build folder, and ran::

    make signoff SIGNOFF_1_3_ARGS=--record

It rebuilt 1.0 from synthesis to the GDS and the views, the 1.1 sources,
synthesis, ECO, GDS and views, the 1.2 spare ECO, GDS, views and spare
list, and the 1.3 sources, synthesis, metal-only fix, GDS, views and spare
list, and then ran for each release the whole sign-off, the project's own
scripts, the clock report, the hand-off checks and the mutant proofs, with
eqcheck, the spare check and the mask comparison where they apply. No step
was run by hand. Only the 1.3 run was to record, so the runs of 1.0 to 1.2
compared their figures with the rows of r13, r16 and r20. The run took 2 h 50 min, ended with exit status 0, and printed no make
error.

The final DEF and netlist of each release are byte for byte those of the
working builds of r13, r16, r18 and r21, and so is the 1.3 fix's list of
used spares.

Release 1.0
-----------

The closing lines (runs/excerpts/r22_signoff_1_0.txt)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trogon_psw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks passed on 6_final
    mutant proofs: 17 99 101 proved equal to the frozen RTL

Release 1.1
-----------

The closing lines (runs/excerpts/r22_signoff_1_1.txt)::

    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trogon_psw_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults
    own checks passed on 6_final
    PASS abstract: 398 pins of build/trogon_psw_1_1/views/trogon_psw.lef against 398 of build/trogon_psw/views/trogon_psw.lef
    1.1 mutant proofs: 19 99 102 proved equal to the 1.1 RTL

Release 1.2
-----------

The closing lines (runs/excerpts/r22_signoff_1_2.txt)::

    OPEN  equiv        5 of 6 items passed, 646 s
            error registers: 38 of 8651 registers' next states are undecided: spare_10_dff_0, ... [open: tool: ...]
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF OPEN trogon_psw_1_2 (not signed off): 29 passed; open: equiv; not applicable: antenna, rebuilt, levels, faults
    own checks passed on 6_final
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

In r20 the 1.2 run had to be repeated by hand; here ``make signoff-1.2``
ran it as written, and its record now compares with the rows of r20 and
passes. The equivalence item is the tool item of signoff/pending, with 38
undecided spare flip-flops, as in r20.

Release 1.3
-----------

The closing lines (runs/excerpts/r22_signoff_1_3.txt)::

    OPEN  frozen       11 of 12 items passed, 299 s
            fail layer/M1: 49 changes: _07931_ (VIA12 new at 6.453 61.947), ... [open: tool: ...]
    OPEN  equiv        5 of 6 items passed, 761 s
            error registers: 36 of 8653 registers' next states are undecided: spare_10_dff_0, ... [open: tool: ...]
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF OPEN trogon_psw_1_3 (not signed off): 27 passed; open: equiv, frozen; not applicable: antenna, rebuilt, levels, faults, record

Every check passes but the two tool items of signoff/pending. The run's
``equiv/points.txt`` lists 36 undecided registers, every one named
``spare_<island>_dff_<n>``: unused spare flip-flops of 1.2. The three
renamed spares and every other register of the 1.3 function are proved.
The frozen check holds base_layers, ports, pins, pin order, outline and the
clock tree, with the three renamed spares excepted, and counts 49 new V1
vias as M1 changes, though each pad lies inside its pin. The mask
comparison and eqcheck stand in for the two items:

Own scripts, spare check, masks, hand-off and equivalence of 1.3::

    PASS scan shift: 8 chains, 8655 flip-flops, every bit out as shifted in
    PASS four-state reset: no unknown control output in 1529 core and 140 ring samples (6_final.v)
    PASS columns: 4125 registers in 5 lane and 4 slot columns (2845 lane, 256 output, 1024 row_buffer) inside their columns (6_final.def)
    own checks passed on 6_final
    PASS used gates: 24 used gates, every unused input on the tie that does not control it, every output on a net of the fix
    PASS reach: worst 27.08 um from input10351 (1.46, 79.25) to island 3 for nor2, limit 30.0 um
    spare checks passed on 6_final.odb
    FAIL used gates: spare_2_oai/B2 is on the tie-high spare_2_high, which controls the OAI22
    metal V1 21/0: changed, 133 pieces
    metal M7 70/0: changed, 12 pieces
    PASS masks: 27 layers outside V1 to M7 are equal as masks
    FAIL masks: 1 of 27 layers outside V1 to M7 differ
    PASS readback model SS: 396 pins alike in abstract and model and routed clean; 376 ports agree with the flat netlist within 0.66 ps (limit 2.0 ps)
    PASS abstract: 398 pins of build/trogon_psw_1_3/views/trogon_psw.lef against 398 of build/trogon_psw/views/trogon_psw.lef
    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace, ...

The FAIL lines are the checks on their spoiled copies, as the ``-fails``
targets want them: the spare check on a used OAI22 with its unused input
moved onto its controlling tie (besides the four spoils of 1.2, which fail
on 1.3 too), and the mask comparison with one square drawn on M1. Every one
of V1 and M2 to M7 changed. The read-back gives the worst input hold with
undriven inputs as −10.84 ps at SS, −8.59 ps at TT and −6.89 ps at FF, as
in 1.2. The 1.3 mutant proofs::

    1.3 mutant proofs: 19 99 102 proved equal to the 1.3 RTL
    1.3 mutant proofs: 3 refuted, as it must be

Mutant 93 survives in 1.3 as in 1.0 to 1.2, with no proof.

==============================  ===========================
figure                          1.3
==============================  ===========================
setup, func, SS / TT / FF       +35.6 / +186.2 / +240.1 ps
hold, func, SS / TT / FF        +26.7 / +15.9 / +9.0 ps
setup, shift, SS                +5,063 ps
placed cells                    52,665
nets rerouted                   57 (goal 300)
cells moved, resized            0, 0
worst clock slew                33.9 ps
port-register skew              18.7 ps
power on the workload           71.4 mW
IR drop, worst rail             4.41 mV
router violations, DRC, LVS     0, 0, pass
bench, coverage                 12 runs pass, 100%, 100%
mutants, all and control        96.7%, 85%
==============================  ===========================

The shift-mode setup fell from +5,200 to +5,063 ps at SS. Its worst path
now runs from ``ring_rst_n`` through the read select into the fix's NOR2
and inverter on island 0 (``spare_0_nor_1``, ``spare_0_inv_0``) and on to
``out_data[0]``, whose D sits about 57 um away. Mode shift gives that
path its 10 ns period. In mode func, setup is within 0.1 ps and hold within
0.4 ps of 1.2's (+9.4 ps at FF).

What was not run
----------------

* ``signoff run signoff/trogon_psw_1_3.toml --release`` and the same for
  1.2 were not run. The release bars admit no open item, and both carry the
  tool items.
* The metal-only rehearsal of 1.2 left ``make signoff``; its own target
  ``make signoff-rehearsal`` was not run in r22.
