r35: mutant 93 of 2.0 killed by a bench with one cycle of scan_en
=================================================================

In r34 the 2.0 RTL mutant of 93 differed from the frozen 2.0 RTL once
``scan_en`` was raised for one cycle in the middle of a rebuild, but the
bench that showed it was run by hand and not kept. It is now a make rule of
the project's own suite, outside the locked bench, and CI runs it. The RTL,
the locked bench and the mutation draw are unchanged.

The bench
---------

``tests/mutant93_scan/scan_cycle_tb.sv`` drives the whole 2.0 top on both
clocks, with the locked bench's reference package and macro model, and
writes every output port in every ``clk`` cycle to a trace. It is built by
Verilator once on ``rtl_2_0`` and once on the mutant sources of the 2.0
proof rules, which must differ from ``rtl_2_0`` in the one line of the
edit. ``tests/mutant93_scan/compare_traces.py`` reports the first cycle and
port that differ. The stimulus:

#. Reset, ring writes of SUBSET0 = 0x0003 and CONTROL = 0x0003, and the 448
   correction words of pattern 0.
#. A rebuild with the full mask and the output always ready, all 2,048 input
   beats. It ends at cycle 4,215 and leaves packer place 1 drained with
   ``final_row`` and ``tone_last`` set.
#. A rebuild with mask 0x0003 and the output stalled. After beat 67 the
   input pauses for 64 cycles, so that the skid is full and the head is on
   place 1. Then ``scan_en`` is high for one cycle (the edge of cycle
   4,568).
#. Beats 68 to 135, the output open for two cycles, in which the beat from
   the skid leaves as final and ``busy`` falls, a full-mask strobe while
   slot 0 holds an unread row, one more input beat, then the output open for
   200 cycles and a read of STATUS. The run ends at cycle 5,060.

Named read-only checks of internal state stop the run with ``BENCH FAIL``
if a phase does not reach its state, so a drift in timing fails the test
and does not pass it quietly. ``+no_scan`` leaves out the ``scan_en`` cycle
and keeps the rest of the timing.

Results
-------

``make release-2.0-mutant-93-kill release-2.0-mutant-93-kill-fails`` from
an empty build folder, in 54 s::

    SCAN_EN cycle 4568
    STATE skid beat marked final by the scan_en cycle
    STATE busy low after the beat from the skid
    STATE late beat written to beat 0 of slot 0 while both slots hold unread rows
    first difference in cycle 4671 at out_data: frozen_scan f7af075407bdf4f6f5a20e360e70026f, mutant_scan 070509b0fa3b0f40fd2ff42efa7e0215
    PASS 2.0 mutant 93 killed: mutant_scan.trace differs from frozen_scan.trace after the scan_en cycle

==============================================  ==================================================
comparison                                      result
==============================================  ==================================================
mutant against frozen, with the scan_en cycle   first differ at cycle 4,671 at ``out_data``, equal
                                                through cycle 4,670
mutant against frozen, without it               equal over 5,060 cycles, "not killed"
frozen against a second frozen run              equal, "not killed"
frozen against the mutant's trace cut in half   refused, "no verdict"
frozen without the scan_en cycle                0 violations of the interface note, STATUS 0x0003
frozen with the scan_en cycle                   7 violations, STATUS 0x0001
==============================================  ==================================================

The first difference is beat 3 of row 0 of the new rebuild, which is read
from beat 3 of slot 0 after the late beat has overwritten it in the mutant.
The kill target passes only when the traces differ after the ``scan_en``
cycle and not before, and the stimulus without that cycle keeps to the
interface note on the frozen RTL. The failing target passes only when the
three wrong inputs in the table fail, each for its own reason. A crash, a
time-out of 300 s or a run without ``BENCH DONE`` keeps no trace and fails.

What this does and does not show
--------------------------------

* The kill needs ``scan_en`` high during a rebuild, which is not a state of
  functional use. The frozen RTL itself breaks the interface note after that
  cycle (7 violations), so the test shows that the RTL mutant is not
  equal to the frozen RTL, not that a functional sequence can see it. In
  functional mode 93 stays proved equal (r34, ``make
  release-2.0-mutant-proof-93``).
* The trace of r34 (a difference at cycle 3,511) was not reproduced, since
  its bench was not kept. This stimulus reaches the same hazard by a
  different sequence.
* The bench runs on the RTL only, with registers starting at zero
  (``--x-initial 0``), so it checks no unknown values. Its port checker does
  not check the ring's byte forwarding or the timing of ``corr_ready``.
* The 1.0 mutant 93 still has no test: the skid of 1.0 loads only on a beat
  move, so the sequence does not exist there, and r34's proof stands.
* The mutation check was not run again. Its figures stay those of r24 and
  r30, which count 93 as a survivor of the locked bench.

Commands::

    make release-2.0-mutant-93-kill
    make release-2.0-mutant-93-kill-fails
