r24: the release 2.0 baseline, signed off from a clean checkout
================================================================

Release 2.0 starts from a baseline: the 2.0 RTL (the 1.3 function, REVISION
0x0200) laid out with the 1.0 flow, with the spare islands entering as a
netlist stage of their own and placed before any other cell
(doc/plan.rst, "Release 2.0"). We cloned 0757b8e with an empty build
folder and ran::

    make signoff-2.0 SIGNOFF_2_0_ARGS=--record

with no step by hand. It synthesized the 2.0 RTL, added the islands, laid
out the baseline, wrote its views, ran the whole sign-off of
``signoff/trogon_psw_2_0.toml``, the own scripts and the spare check, the
clock report, the hold at the macro pins, the hand-off checks (with the 1.0
views for the abstract), the 2.0 mutant proofs and the checks of the 2.0
sources against 1.3. It took 66 min 17 s and ended with exit
status 0. The routed DEF is byte for byte the one that the working tree had
built before, so the layout repeats.

Sign-off
--------

::

    PASS  equiv        6 of 6 items passed, 191 s
    PASS  goals        6 of 6 items passed, 0 s
    N/A   record       14 figures were written to runs/signoff.csv, not compared
    figures: bench_rebuild_cycles=4286 synth_cells=43525 die_area_um2=25374 core_area_um2=24524
      cell_area_um2=7934.4 wire_length_um=6.39e+05 power_mw=71.955 period_ns=0.9435 setup_slack_ns=0.037905
      hold_slack_ns=0.008088 timed_endpoints=36049 exceptions=20 excepted_endpoints=228 max_delays_ns=10.944
    SIGNOFF PASS trogon_psw_2_0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every spare flip-flop is decided: the synthesized netlist of the sign-off is
the one with the spares, so equivalence meets each of the 77 in both
designs. The record item is N/A because this run wrote the first
``trogon_psw_2_0`` rows of runs/signoff.csv. The goals hold ``workload_ns``
at 23,347.48 ns and ``bench_rebuild_cycles`` at 4,286, the 1.3 figures
(r23, r22).

===================================  ==============  ===============  ===============
figure                               limit           1.3 (r22)        2.0 baseline
===================================  ==============  ===============  ===============
setup at SS, func                    ≥ 0             +35.6 ps         +37.9 ps
hold at FF                           ≥ 0             +9.0 ps          +8.1 ps
placed cells                         about 50,000    52,665           52,514
synthesized cells                                    42,884           43,525
starting utilization                 52%             51.95% (1.0)     52.38%
SLVT share                           ≤ 28%           0%               0%
static IR drop                       ≤ 2%            0.63% (4.41 mV)  0.77% (5.41 mV)
clock slew at TT                     ≤ 60 ps         33.9 ps          28.0 ps
port skew                            5% or 30 ps     18.7 ps          19.9 ps
wire length                                          644,625 um       639,003 um
power on the workload                                71.4 mW          72.0 mW
bench, coverage, mutants             ≥ 90%, ≥ 85%    100/100, 96.7%   100/100, 93.3%
===================================  ==============  ===============  ===============

The synthesized cells include the 749 spares and the 18 REVISION cells. The
starting utilization counts the spares as well. The mutants item passes at
93.3% (28 of 30) and 85% (17 of 20): survivors 20, 99 and 102 are 1.3's 19,
99 and 102, and the new survivor 10 holds a REVISION tie-low at 0, which
changes nothing. Mutant 93 stays unproved as in every release.

Spares and own scripts
----------------------

::

    PASS islands: 48 islands, 48 of the full mix, 749 cells
    PASS reach: worst 27.00 um from rebuffer12312 (177.66, 52.24) to island 28, limit 30.0 um
    PASS clocks: ring_clk pairs in islands {3}, clk pairs in islands {5}, 17 south-band islands (y < 36.264 um) on
      their lane's gate, 5 more than 12 um from their lane's registers {0 42 44 47 9}
    PASS scan chains: 77 spare flip-flops in chains of their own clock, 8 chains traced
    PASS dont_touch: on 672 logic and tie cells, on none of 77 flip-flops
    PASS scan shift: 8 chains, 8665 flip-flops, every bit out as shifted in
    PASS utilization: 52.38% (target 52%) in 2_floorplan.def

The spare check fails as it must on the four spoiled copies of 1.2 and on a
copy with its ``clk`` pairs split (``spare-check-pair-fails``). The
four-state reset on the RTL and the netlist, the SLVT share and the columns
pass. The check of the spare netlist stage (``scripts/check_spare_netlist.py``)
was written after 0757b8e and is not part of this run. It passed on the
working tree's netlist, which is the same as this run's, and failed on a
spare inverter moved onto a net of the design.

Two first layouts of the working tree failed the spare check before this
run: islands 23 and then 12 lay within 12 um of a lane's registers with no
flip-flop on that lane's gate, because the 2.0 placement differs from that
of 1.1, on which the 1.2 table was made. Islands 12, 23 and 31 now take a
lane flip-flop. A race of two makes on one folder also cut a spare
flip-flop out of one of those layouts. Since then the 2.0 stages are rules
of the top make alone.

Macro pins and clocks
---------------------

The hold at FF into each macro's pins (``make release-2.0-macro-hold``) is
the figure that the macro clock gates of step 2 must keep:

==========  ========  ========  ========  ========  ========
macro       clock     ce_in     we_in     addr_in   wd_in
==========  ========  ========  ========  ========  ========
g_macro[0]  150.20    72.54     82.34     63.56     45.63
g_macro[1]  149.43    58.65     59.72     55.97     38.49
g_macro[2]  145.68    77.51     49.96     35.88     40.88
g_macro[3]  149.01    59.56     58.73     45.40     39.30
g_macro[4]  156.38    54.50     65.52     45.38     36.17
g_macro[5]  145.09    44.68     49.94     43.53     55.29
g_macro[6]  147.72    78.94     76.59     44.39     45.95
g_macro[7]  144.07    56.38     71.83     58.49     45.51
==========  ========  ========  ========  ========  ========

All in ps: the clock arrival at the macro's pin and the worst hold slack of
each pin group, on the flow's final parasitics. The macros' timing view is
typical only, so these are estimates.

The clock reports of 1.3 (on the rebuilt 1.3 layout) and of the baseline,
for the registers on port paths, are the reference for the port timing of
step 2 (PR8):

=======  ========  ===========================  ===========================
clock    corner    1.3: mean, skew              2.0 baseline: mean, skew
=======  ========  ===========================  ===========================
clk      SS        385.9 ps, 15.7 ps            369.5 ps, 18.5 ps
clk      FF        220.3 ps, 10.7 ps            219.4 ps, 12.1 ps
ring_clk SS        92.9 ps, 2.9 ps              115.3 ps, 4.6 ps
ring_clk FF        49.8 ps, 1.8 ps              61.6 ps, 3.5 ps
=======  ========  ===========================  ===========================

The baseline's ``ring_clk`` arrives 22 ps later at SS than 1.3's. Its tree
is built afresh and carries 139 flip-flops against 134, the new west-strip
spares among them. We did not look further into the cause. The port
budgets count from the mean arrival, so the views carry the new reference,
and the read-back passes at every corner.

Power against 1.3
-----------------

``scripts/power_breakdown.py`` on r23's power run of 1.3 and this run's::

    power_mw                        71.447          71.955      +0.508
    clock_power_mw                   4.041           4.316      +0.275
    sequential_power_mw              9.185           9.128      -0.057
    combinational_power_mw          10.247          10.528      +0.281
    macro_power_mw                  47.974          47.983      +0.009

The baseline draws 0.51 mW (0.7%) more. The clock trees take 0.28 mW of it,
a tree built afresh with more wire behind the gates and on the trunk, and
the other logic 0.25 mW, spread over the lanes by placement. The 52 more
spares add 0.01 mW and the 26 more hold buffers 0.04 mW. The full tables,
by unit and by class, are in the excerpt. The duty of the macro enables and
clock gates is that of r23, since 2.0 runs the same workload on the same
function.

Hand-off and proofs
-------------------

The views read back clean at SS, TT and FF, and the abstract is the 1.0 one
pin for pin (398 pins). The 2.0 bench passes on the 2.0 RTL and fails on
the 1.3 RTL on the REVISION read alone, the bench comparison with 1.3 passes
and fails on a changed argument, and eqcheck proves the 2.0 RTL with
REVISION at 0x0103 equal to the 1.3 RTL and refutes it at 0x0200. The
mutant proofs prove 20, 99 and 102 equal to the 2.0 RTL and 10 equal at
every output of the ring node (the box in which it lies), and refute
mutant 3.

The tool items of 1.3, tried again
----------------------------------

On the rebuilt 1.3 layout, ``signoff run signoff/trogon_psw_1_3.toml --only
equiv,frozen`` still leaves 36 unused spare flip-flops undecided and counts
49 new V1 vias as M1 changes, so both 1.3 rows of signoff/pending stand.

What was not run
----------------

* The release bars (``--release``) of 2.0, which is no release.
* The IR drop rose from 4.41 to 5.41 mV against 1.3, still 0.77% of the
  supply. Its cause was not looked for.
* A tie move on REVISION was not rehearsed.
