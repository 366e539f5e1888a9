r08: first whole sign-off run
=============================

The whole sign-off run (``signoff run signoff/trogon_psw.toml``, both modes,
SS, TT and FF) read the routed layout built from commit bf30f56. Its first
attempt stopped on the netlist reader: the flow had given the macro clock
buffers and the rebuilt scan-enable buffers the same names as their nets
(``clock_macro_0``). That also left 554 nets without parasitics. The flow
now names each buffer apart from its net, and the layout was rebuilt.

On the rebuilt layout 28 checks passed, five had nothing to judge, and one
failed (excerpt in runs/excerpts/r08_signoff.txt):

::

    PASS  slack        36 of 36 items passed, 789 s
    PASS  drc          3 of 3 items passed, 1994 s
    PASS  ir           2 of 2 items passed, 2022 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for trogon_psw: run once with --record, and commit it
    SIGNOFF FAIL trogon_psw (not signed off): 28 passed; failed: record; ...

The only failure was the missing record of figures. A second whole run on
the same layout with ``--record`` wrote runs/signoff.csv and ended in
``SIGNOFF PASS trogon_psw: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (runs/excerpts/r08_signoff_record.txt).

======================================  ==============  ============================
figure                                  limit           measured
======================================  ==============  ============================
setup slack, worst mode and corner      ≥ 0             +36.0 ps (func, SS)
hold slack, worst mode and corner       ≥ 0             +11.5 ps (func and shift, FF)
clock skew at port registers            5% or 30 ps     22.7 ps
clock-pin slew at TT                    ≤ 60 ps         29.3 ps
static IR drop                          ≤ 2%            1.03% (7.2 mV)
router violations, DRC                  0               0, 0
placed cells                                            59,274
utilization after routing                               57.8%
power on the workload                                   72.6 mW (48.0 in macros)
mutants caught                          85%, 70%        96.7%, 85%
lines and branches covered              90%             100%, 100%
rebuild cycles (workload)               ≤ 5,520         4,286
======================================  ==============  ============================

The drop of 7.2 mV is within the limit of 2% a rail, but 0.2 mV over the 1%
that doc/plan.rst sets aside for the block so that the chip grid keeps the
other half. The drop was computed with the supplies ideal at the 29 M9 pin
shapes of each rail, as the sign-off command does with no sources given.
The macros have only a typical timing view, so paths that touch them are
estimates with a 10% derate.

Our own clock report (``make clock-report``) on the same layout gives the
insertion delay over all register clock pins and the skew of the registers
on port paths about their mean:

=======  ==========================  ==============================
corner   ``clk`` insertion, skew     ``ring_clk`` insertion, skew
=======  ==========================  ==============================
SS       349.6 ps, 24.8 ps           91.1 ps, 2.6 ps
TT       258.3 ps, 22.6 ps           63.7 ps, 1.7 ps
FF       207.8 ps, 21.3 ps           48.4 ps, 1.3 ps
=======  ==========================  ==============================

It counts 585 port registers on ``clk`` and 77 on ``ring_clk``, and fails on
the placed layout, whose clock nets have no tree (``make clock-report-fails``).
