r30: the recovered 2.0 signed off
=================================

The recovered 2.0 (R1, R2, R4 and R5 of doc/plan.rst, "Release 2.0", with the
spare islands chosen again on its placement) was laid out with the 2.0 flow
in the working tree at 3beaa54 and signed off there with::

    make signoff-2.0 SIGNOFF_2_0_ARGS=--record

The make started on a layout already built from the same commit; it wrote
the views and ran the whole sign-off of ``signoff/trogon_psw_2_0.toml``,
which ended in **SIGNOFF PASS** with 28 checks passed and ``power_mw`` at
55.237 mW, under the goal of 57.0 mW. The sign-off took 27 minutes and the
whole make 45 minutes.
Three of the steps after the sign-off failed for reasons of the rules, not
of the design, and were run again on the same layout once the rules were
mended (below). The routed DEF, netlist, database and GDS after those
reruns are byte for byte those that the sign-off read (md5 of the four
files compared). Excerpts are in runs/excerpts/r30_signoff_2_0.txt.

Figures
-------

===================================  ==============  ===============  ===============  ===============
figure                               limit           1.3 (r22)        baseline (r24)   2.0 (r30)
===================================  ==============  ===============  ===============  ===============
power on the workload                ≤ 57.0 mW       71.4 mW          71.955 mW        55.237 mW
setup at SS, func                    ≥ 0, plan +10   +35.6 ps         +37.9 ps         +42.1 ps
hold at FF                           ≥ 0             +9.0 ps          +8.1 ps          +12.0 ps
placed cells                         about 50,000    52,665           52,514           53,944
synthesized cells                                    42,884           43,525           44,142
starting utilization                 52%             51.95% (1.0)     52.38%           52.50%
SLVT share                           ≤ 28%           0%               0%               0%
static IR drop, VDD / VSS            ≤ 2%            4.41 / 4.24 mV   4.20 / 5.41 mV   4.00 / 3.91 mV
clock slew at TT                     ≤ 60 ps         33.9 ps          28.0 ps          30.6 ps
port skew                            5% or 30 ps     18.7 ps          19.9 ps          29.3 ps
wire length                                          644,625 um       639,003 um       670,715 um
bench, coverage, mutants             ≥ 90%, ≥ 85%,   100/100,         100/100,         100/100,
                                     ≥ 70%           96.7%, 85%       93.3%, 85%       93.3%, 85%
===================================  ==============  ===============  ===============  ===============

The IR figures of 1.3 and the baseline are those of the ir check run again on
both layouts, rail by rail (build/signoff/h2_ir_1_3, h2_ir_baseline); r24's
table had set VDD of 1.3 against VSS of the baseline. The port skew of
29.3 ps is that of mode shift at SS, whose limit is 500 ps; in mode func it is
25.5 ps at SS against 47.2 ps.

Power against the baseline (``scripts/power_breakdown.py``, r30 against r24):
the macros 32.070 mW against 47.983 mW, the standard cells and trees
23.167 mW against 23.972 mW.

Function
--------

* The locked bench (``tb/release_2_0/`` from the lock) passes 16 of 16 on the
  RTL and 24 of 24 in gatesim on the netlists; coverage 100/100; mutants
  93.3% and 85% with survivors 11, 20, 93, 99 and 102. They are the edits of
  the baseline's survivors (10 there), and ``make release-2.0-mutant-proofs``
  proves 20, 99 and 102 equal to the recovered RTL and 11 equal at the ring
  node's outputs, and refutes mutant 3. Mutant 93 stays unproved. The draw of
  53 mutants met one new enable (mutant 4, the address gate's enable inverted,
  caught by the workload run) and left no survivor on a new enable.
* ``make release-2.0-step2-proof`` proves the recovered RTL equal to the
  baseline RTL at every output, by k-induction and bounded to depth 32, and
  its points that differ are those expected (macro clock pins, write entries,
  skid registers). ``-fails`` refutes a macro gate enabled by ``we_q`` and a
  write entry gate held open. The proof holds ``scan_en`` at 0; shift is
  covered by the scan shift run below.
* Four-state reset: no unknown control output in 1,529 core and 140 ring
  samples, on the RTL and on the final netlist. Scan shift: 8 chains,
  8,665 flip-flops, every bit out as shifted in.
* ``make release-2.0-rtl-equivalence`` now proves the baseline RTL with
  REVISION 0x0103 equal to the 1.3 RTL (the recovered RTL differs from 1.3's
  in its gated registers by design; the proof above carries it to the
  baseline).

Layout and closure
------------------

* The flow met timing without an ECO of its own beyond the 1.0 flow's
  post-route stage: setup +42.1 ps at SS in func (floor +10 ps), hold
  +12.0 ps at FF. The SDC, its uncertainties, derates and budgets and the
  6 ps hold margin are those of 1.0.
* Columns: 4,125 lane, output and row-buffer registers inside their columns
  after detailed placement and in the final layout.
* Spares: the whole check passes with the gate reach on. 41 unused gated
  spare flip-flops each lie within 12 um of a register of their gate, the
  worst ``spare_9_dff_0`` at 11.56 um on lane 0's gate, which the lane rule
  of the clocks item asks for. Equivalence decided every spare flip-flop.
* Spare flip-flops on the ungated ``clk`` (PR6), 28 of them, island by
  island with their leaves (``views/trogon_psw_spares.txt``): 0
  (leaf_40), 1 (leaf_35), 4, 5 (the pair) and 6 (leaf_37), 8 (leaf_31), 9
  (leaf_41), 15 (leaf_76), 16 (leaf_48), 17 (leaf_53), 18 (leaf_82), 19 (two,
  leaf_52), 20 (leaf_51), 22 (leaf_62), 23 and 24 (leaf_60), 25 (leaf_68), 26
  (leaf_69), 27 (leaf_83), 29 (leaf_75), 30 (leaf_95), 31 (leaf_96), 38 (two,
  leaf_109) and 42 (leaf_114), each net named ``clknet_leaf_N_clk``.
* Hold at the macro pins at FF (``make release-2.0-macro-hold``): 26.2 to
  102.0 ps of slack, the least at ``addr_in`` of ``g_macro[6]``, against
  35.9 to 45.6 ps on the baseline. The gates were tapped 32.5 to 42.7 ps
  ahead of each macro's earliest launching register at FF (6_3_repair log).

IR drop and ``ring_clk``
------------------------

* IR drop. On 1.3 and on the baseline every rail peaked at one of the eight
  BUFx12f buffers that the 1.0 tree stage puts beside the macros' clock pins
  in the top row. On the baseline the sequencer moved into the channel
  between macro pairs 1 and 2, and the tree put a branch buffer and six
  leaves beside the buffer of ``g_macro[5]``, which raised VSS there by
  1.17 mV (own drop solves with those cells taken out leave 3.72 mV against
  3.87 mV); VDD fell by 0.21 mV. In 2.0 the buffers are gone: each macro's
  gate switches on its ``ce`` cycles only, and the worst points lie at leaf
  buffers of the tree in the middle of the core (VDD 4.00 mV at
  ``clkbuf_leaf_11__09108_``, VSS 3.91 mV).
* ``ring_clk``. The 1.0 tree of 1.3 is a root and ten BUFx8 leaves. The
  baseline's builder made three levels on its placement (+14.8 ps at SS for
  the extra level) and put the root 11 um east and 10 um south of the port
  (+7.6 ps). 2.0 keeps three levels (13 buffers, 101.7 to 102.7 ps after the
  tree), and its port registers see ``ring_clk`` 25.6 ps later at SS and
  14.5 ps later at FF than 1.3's. Building ``ring_clk`` alone, or with the
  spare flip-flops off it, gave two levels on the baseline's placement; the
  builder's choice was not forced, since the 10 ns clock has over 450 ps of
  setup at its ports in the views.

Port timing against 1.3
-----------------------

``make port-timing`` (build/port_timing/table.txt), arrival at the port
registers (mean) and the views' worst arcs, SS:

==========  ================  ================  =======================================
interface   arrival 1.3       arrival 2.0       arcs that moved
==========  ================  ================  =======================================
inv_*       385.1 ps          365.4 ps          ``inv_ready`` clock to output +79 ps
                                                (595.1 ps), ``inv_valid`` setup +46 ps
corr_*      381.7 ps          381.0 ps          ``corr_valid`` setup −5 ps, now into
                                                the write entry gates (R2)
cmd_*       375.4 ps          369.4 ps          ``cmd_strobe`` setup −14 ps
out_*       389.4 ps          377.3 ps          ``out_ready`` setup +11 ps; 138 port
                                                registers against 268 (the skid no
                                                longer captures ``out_ready``)
ring_*      92.9 ps           118.5 ps          arrival +25.6 ps; ``ring_in_valid``
                                                setup −232 ps (456.7 ps left)
==========  ================  ================  =======================================

The FF columns and every row are in the table; doc/integration.rst says what
the top must time again.

Against the baseline (``make port-timing PORT_TIMING_OLD=build/trogon_psw_2_0_baseline``,
the baseline's own views), step 2 itself moved the mean arrival at the port
registers by −2.1 to +11.8 ps at SS, the most on ``out_*``, whose 130 skid
registers no longer capture ``out_ready``. ``corr_valid`` became the
``corr_*`` pin that sets the interface's setup arc (−9.4 ps against 30.9 ps
for ``corr_addr[10]``), since it now reaches the entry gates' latches;
``inv_ready`` leaves 29.6 ps later and ``ring_in_valid`` keeps 62.1 ps less
setup margin (456.7 ps). The rest of the change against 1.3 was in the
baseline already.

Steps that failed and were run again
------------------------------------

* ``release-2.0-handoff``: its sub-make held the 1.0 rules for the 2.0 folder
  and rebuilt 4_1_place to 5_place with them (the same bytes as before),
  then stopped in the 1.0 tree stage, which cannot take the macro gates.
  f037b27 names every 2.0 stage file old in those sub-makes; the rerun
  passed (views read back at SS, TT and FF, slice placement, abstract 1.0's
  pin for pin, 398 pins).
* ``release-2.0-rtl-equivalence``: it compared the recovered RTL with 1.3's
  and could not pass. It now compares the baseline RTL (10cfbac) and passed
  on the rerun.
* The mutant proofs ran in r30 and passed with the baseline's label 10 for
  the REVISION mutant, which is 11 in this draw; the label was changed in
  10cfbac.

Not done
--------

* The whole of ``make signoff-2.0`` was not run again after the fixes; the
  three steps above were.
* No clean clone: the run reused the working tree's layout of 3beaa54.
* The views' notes and the integration notes rest on this run; a release run
  from a clean checkout has not been made.
* No REVISION tie move was rehearsed.
