r16: sign-off of releases 1.0 and 1.1 from a clean checkout
===========================================================

We cloned commit a223fbd into an empty folder beside the locked limits, with
no build folder, and ran::

    make signoff SIGNOFF_1_1_ARGS=--record

It rebuilt 1.0 from synthesis to the GDS and the views, built the 1.1
sources, their synthesis, the ECO, its GDS and its views, and then ran for
each release the whole sign-off, the project's own scripts, the clock report
and the mutant proofs, and for 1.1 the hand-off checks. Only the 1.1 run
recorded, so the 1.0 rows of runs/signoff.csv stayed as r13 wrote them and
the 1.0 run compared its figures with them. The run took 1 h 35 min 47 s. Both
sign-off runs ended in SIGNOFF PASS and every own script, clock report,
hand-off check and proof passed. runs/signoff.csv is committed from this
run, with the rows of ``trogon_psw_1_1`` added.

The final DEF and netlist of 1.1 are byte for byte those of the working
tree of r15, and the final DEF of 1.0 is that of r13.

Release 1.0
-----------

The closing lines (runs/excerpts/r16_signoff_1_0.txt)::

    PASS  mutants      2 of 2 items passed, 1771 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trogon_psw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    own checks passed on 6_final
    mutant proofs: 17 99 101 proved equal to the frozen RTL
    mutant proofs: 3 refuted, as it must be

Every figure is that of r13: setup +36.1 ps at SS, hold +9.9 ps at FF,
51,508 cells, 71.5 mW, 4.41 mV of drop.

Release 1.1
-----------

The closing lines (runs/excerpts/r16_signoff_1_1.txt)::

    PASS  frozen       7 of 7 items passed, 431 s
    PASS  gatesim      24 of 24 items passed, 1599 s
    PASS  mutants      2 of 2 items passed, 1792 s
    PASS  goals        4 of 4 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS trogon_psw_1_1: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``record`` is not applicable in a run that records. The 1.1 run has two
checks that the 1.0 run has not: ``frozen``, against the 1.0 layout, and the
ECO's goals.

==============================  =========================  =========================
figure                          1.0                        1.1
==============================  =========================  =========================
setup, func, SS / TT / FF       +36.1 / +186.6 / +241.2    +35.8 / +186.4 / +240.2
                                ps                         ps
hold, func, SS / TT / FF        +24.5 / +15.9 / +9.9 ps    +24.5 / +15.9 / +9.1 ps
setup, shift, SS                +5,205 ps                  +5,200 ps
port-register skew, SS          18.5 ps                    18.6 ps
clock slew                      28.6 ps                    28.6 ps
placed cells                    51,508                     51,965
cell area                       7,816 um²                  7,858 um²
wire                            636,739 um                 641,621 um, 691,859 vias
router violations, DRC          0, 0                       0, 0
IR drop, worst rail             4.41 mV (0.63%)            4.41 mV (0.63%)
power on the workload           71.5 mW                    71.4 mW
rebuild                         4,286 cycles               4,286 cycles
coverage, lines and branches    100%, 100%                 100%, 100%
mutants, all and control        96.7%, 85%                 96.7%, 85%
cells added, removed                                       457, 0
cells resized, moved                                       0, 0
nets rerouted                                              1,082
==============================  =========================  =========================

The macros have a typical timing view only, so slacks of paths through them
and the drop are estimates, as in 1.0.

Own scripts, clock report, hand-off and proofs of 1.1
-----------------------------------------------------

::

    PASS scan shift: 8 chains, 8585 flip-flops, every bit out as shifted in
    PASS four-state reset: no unknown control output in 1529 core and 140 ring samples (RTL)
    PASS four-state reset: no unknown control output in 1529 core and 140 ring samples (6_final.v)
    PASS SLVT share: 0.00% of 51965 cells (limit 28%) in 6_final.def
    PASS columns: 4125 registers in 5 lane and 4 slot columns (2845 lane, 256 output, 1024 row_buffer) inside their columns (6_final.def)
    PASS utilization: 51.95% (target 52%) in 2_floorplan.def
    PASS clock clk at SS: insertion 393.3 ps mean over 8464 registers (275.2 to 420.0), port registers 587 with mean 385.6 ps and skew 15.6 ps (limit 47.2)
    PASS readback model SS: 396 pins alike in abstract and model and routed clean; 376 ports agree with the flat netlist within 0.66 ps (limit 2.0 ps)
    PASS readback gds: top trogon_psw, 315.36 x 80.46 um as the abstract, 44 layers, macro cells fakeram_256x64 (8, empty)
    PASS slice placement: 4125 registers of 1 copy inside their columns, 0 placed (6_final.odb)
    PASS abstract: 398 pins of build/trogon_psw_1_1/views/trogon_psw.lef against 398 of build/trogon_psw/views/trogon_psw.lef
    1.1 mutant proofs: 19 99 102 proved equal to the 1.1 RTL
    1.1 mutant proofs: 3 refuted, as it must be

The columns check read the placed 1.0 DEF as well, with 4,120 registers
inside. The utilization is that of the 1.0 floorplan, which the ECO starts
from. The slice-placement script's failing cases and the abstract
comparison on a copy with one pin moved failed as they must. The flat
read-back's input hold with undriven inputs, −23.59, −18.04 and −14.44 ps at
SS, TT and FF, is in doc/integration.rst.

Not run: the second draw of the mutation check that found the open survivor
of the README was run once on the 1.1 RTL before this run and is not part of
sign-off.
