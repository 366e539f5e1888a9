r39: release run of 2.1 from a clean checkout
=============================================

We cloned commit 053a730 into an empty folder beside the locked limits, with
no build folder, and ran::

    make signoff SIGNOFF_2_1_ARGS=--record

It synthesized and laid out 2.0 and 2.1 with the 2.0 flow, wrote the views of
both, built the 1.1 sources for the benches' cases, and ran
``make signoff-2.1``: the whole 2.1 sign-off, the own scripts with the spare
check, the spare netlist check, the clock report, the hold at the macro
pins, the final-make check, the hand-off checks with the abstract compared
with 2.0's, the 2.1 mutant proofs, the bench comparison with 2.0, the short
core reset run on the 2.1 and the 2.0 reset, and the port timing against
2.0, each with its failing copies. No step was run by hand.

The run started at 21:29:24 UTC and ended at 22:05:03 UTC, after 35 min 39 s,
with exit status 0. The 1.1 to 1.3 ECOs are no longer part of
``make signoff``, which took 4 h 30 min in r32 for 1.0 to 2.0.

An earlier attempt, on a clean clone of 9ba6b8c, ended the sign-off in
SIGNOFF FAIL on ``equiv``, ``size`` and ``gatesim``::

    ERROR equiv        0 of 1 items passed, 36 s
            error run: files.synth: there is no file build/trogon_psw_2_1/1_synth.v

Since 4e71316 the placed netlist is written from synthesis with the 2.0
table's spare clocks, so nothing built the synthesized netlist of sign-off
any more; the working tree still held it from the second layout of r37.
Commit 053a730 makes ``release-2.0-layout`` build it and ``signoff-2.1`` ask
for the 2.1 layout. That attempt was stopped during its mutant proofs.

Verdict
-------

``SIGNOFF PASS trogon_psw_2_1: 28 passed; not applicable: frozen, antenna,
rebuilt, levels, faults, record`` (runs/excerpts/r39_signoff_2_1.txt). The
record is not applicable because the run wrote it; runs/signoff.csv came out
the same as the rows that r37 wrote.

=========================  ==============  ================
figure                     limit           2.1 (r39)
=========================  ==============  ================
setup at SS, func          ≥ 0             +39.6 ps
hold at FF                 ≥ 0             +6.1 ps
power on the workload      ≤ 57.0 mW       54.965 mW
rebuild                    ≤ 5,520 cycles  4,286 cycles
placed cells               about 50,000    53,414
IR drop, VDD / VSS         ≤ 2%            3.77 / 3.25 mV
port skew, func SS         5% or 30 ps     16.4 ps
coverage                   ≥ 90%           100 / 100%
mutants                    ≥ 85%, ≥ 70%    93.3%, 85%
router violations, DRC     none            0, 0
=========================  ==============  ================

The worst hold is ``ring_in_valid`` into ``u_ring_node/previous_valid`` at
FF in both modes. The own scripts passed: scan shift through 8 chains of
8,665 flip-flops, four-state reset on the RTL and the netlist, SLVT 0%,
4,125 registers in their columns after placement and at the end, starting
utilization 52.30%, the spare check with a worst gate reach of 11.93 um, the
clock report (port skew of ``clk`` 16.0 ps at SS), the macro pins at
22.71 ps of hold at the least, and the abstract 398 pins alike with 2.0's.

Reproduction
------------

The routed 2.1 DEF has the md5 sum d1ebf61ddedb96e45a956d82fda08b19 in this
build and in the working build of r37, and the 2.0 DEF
92bf7a0f169c877e843da2da9dacb688 in both, so r37's record describes this
layout. doc/layout_2_1.png was drawn from this build
(``make picture-2.1 PICTURE_RUN=r39``).

Not run here: the 1.0 and 2.0 sign-offs (``make signoff-1.0``,
``make signoff-2.0``), the 1.1 to 1.3 ECOs, the mutant 93 proofs, and the
proof of step 2 of 2.0, which CI runs.
