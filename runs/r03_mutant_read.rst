r03: mutation run fails on the unmutated design
===============================================

The first mutation run stopped before drawing any mutant:

::

    error run: with no mutant on, run test=workload of trogon_psw_tb does not
    pass on the RTL as Yosys reads it: BENCH FAIL (10 errors in workload)
    rebuild 1 mask fc1f pattern 0 beat 0 ... got last 0 data 04700ca9...,
    expected last 0 data 3b31efc3...

Framing was right and the data wrong from the first beat, while the same bench
passed on the RTL in plain simulation. We wrote the design out as Yosys reads
it for the mutation run, simulated both with waveforms and compared them. The
first difference was ``u_sequencer.bank_offset``: zero in the read-back form,
``1001001000`` in the RTL. That vector was built in a combinational loop that
assigned through a variable part-select (``bank_offset[3*position +: 3] =``).
Every correction read therefore went to word 0 of its bank.

The sequencer now builds each bank's word as the OR of the words of the lanes
that hit it. Lanes that meet in one bank read the same word, so the result is
the same. With that change all ten bench runs pass on the read-back form, and
the mutation run starts.
