r32: release run of 2.0, with 1.0 to 1.3, from a clean checkout
================================================================

We cloned commit cfa4ebc into an empty folder beside the locked limits, with
no build folder, and ran::

    make signoff SIGNOFF_2_0_ARGS=--record

It rebuilt 1.0 from synthesis to the GDS and the views, the 1.1 sources and
ECO, the 1.2 spare ECO, the 1.3 sources and metal-only fix, and the 2.0
sources, synthesis, spares and layout with the 2.0 flow, each with its
views. For each release it then ran the whole sign-off and the steps that
follow it in the make rules: the own scripts and spare checks, the clock
report, the hand-off checks, eqcheck where it applies and the mutant proofs,
and for 2.0 also the hold at the macro pins, the final-make check, the proof
of step 2 against the baseline RTL, the bench and RTL comparisons with 1.3
and the port timing against 1.3, each with its failing copy. No step was run
by hand. Only 2.0 was to record; 1.0 to 1.3 compared their figures with the
rows of r13, r16, r20 and r22.

The run started at 01:58:48 UTC and ended at 06:29:14 UTC, after 4 h 30 min,
with exit status 0 and no make error. It shared the machine with proof runs
of up to four threads, so its steps took longer than in r22 (2 h 50 min for
1.0 to 1.3) and r30. Its peak resident memory was 10.7 GB.

Verdicts
--------

=======  ==============================================================  ==================================
release  verdict                                                         excerpt
=======  ==============================================================  ==================================
1.0      SIGNOFF PASS, 29 passed, record 16 of 16                        runs/excerpts/r32_signoff_1_0.txt
1.1      SIGNOFF PASS, 30 passed, record 16 of 16                        runs/excerpts/r32_signoff_1_1.txt
1.2      SIGNOFF OPEN on ``equiv`` (tool item), 29 passed, record 16/16  runs/excerpts/r32_signoff_1_2.txt
1.3      SIGNOFF OPEN on ``equiv`` and ``frozen`` (tool items), 28       runs/excerpts/r32_signoff_1_3.txt
         passed, record 16 of 16
2.0      SIGNOFF PASS, 28 passed, figures recorded                       runs/excerpts/r32_signoff_2_0.txt
=======  ==============================================================  ==================================

These are the released verdicts. The tool items of 1.2 and 1.3 were run
again with the same sign-off command (1.6d) and ended as in r22: 38 and 36
undecided spare flip-flops on gated leaves, and 49 new V1 vias counted as M1
changes on 1.3. eqcheck proves the 1.2 and 1.3 netlists equal to their RTL
again, and the 1.3 masks outside V1 to M7 are those of 1.2.

Reproduction
------------

The builds agree with the working builds that the earlier records rest on:

* 1.0, 1.2 and 1.3: ``6_final.def`` and ``6_final.v`` byte for byte. The
  GDS files have the same records in the same order and differ only in the
  dates of the library and structure headers.
* 1.1: the synthesized netlist and the ECO database ``6_6_eco.odb`` byte for
  byte.
* 2.0: the synthesized netlist with its spares and every stage database from
  ``3_pdn.odb`` to ``6_final.odb``, the final DEF and netlist byte for byte
  those of r30's layout, and its GDS alike but for the header dates.

So 2.0 of this run is the layout that r30 signed off, and its figures are
r30's to the last digit. The ``--record`` run rewrote the ``trogon_psw_2_0``
rows of runs/signoff.csv with the same values, and the file did not change.

2.0 figures
-----------

=====================================  ==============  ===============
figure                                 limit           2.0 (r32)
=====================================  ==============  ===============
power on the workload                  ≤ 57.0 mW       55.237 mW
setup at SS, func                      ≥ 0, plan +10   +42.1 ps
hold at FF                             ≥ 0             +12.0 ps
workload                                               23,347.48 ns
rebuild from strobe to last beat       ≤ 5,520 cycles  4,286 cycles
placed cells                           about 50,000    53,944
SLVT share                             ≤ 28%           0%
static IR drop                         ≤ 2%            0.57% (4.00 mV)
router violations, DRC                 none            0, 0
coverage, mutants                      ≥ 90%; ≥ 85%,   100/100;
                                       ≥ 70%           93.3%, 85%
=====================================  ==============  ===============

The steps after the sign-off ended as in r30 after its reruns: the own
scripts and the spare check with its gate reach item (worst 11.56 um against
12 um), the clock report, hold at the macro pins (26.23 ps least, at
``addr_in`` of ``g_macro[6]``, against the 6 ps floor), the final-make check,
the hand-off (views read back at SS, TT and FF, abstract 1.0's pin for pin),
the mutant proofs (20, 99, 102 and 11 proved, 3 refuted), the proof of step 2
(equal at every output, bounded and by induction, points that differ as
expected, both spoiled copies refuted), the bench and RTL comparisons with
1.3, and the port timing against 1.3, each with its failing copy.

Not done
--------

* The layout picture was drawn again from this run's DEF (``make picture-2.0
  PICTURE_RUN=r32``); it shows the same layout as r30's.
* The 1.2 rehearsal is not part of ``make signoff`` and was not run.
