r36: the 1.2 and 1.3 tool items run again, and two sign-off targets run alone
==============================================================================

On a build folder that started empty, we ran the 1.2 and 1.3 sign-offs
without the rest of ``make signoff``, to try their tool items again with
the installed sign-off command (1.6d)::

    make signoff-1.2 signoff-1.3

The first attempt, on cbb56a4, built 1.0 to 1.2 and ran the 1.2 sign-off,
which ended in SIGNOFF FAIL on ``frozen`` and ``goals``::

    ERROR frozen       0 of 1 items passed, 0 s
            error run: frozen.start: there is no file build/trogon_psw_1_1/6_final.def

The 1.2 spare ECO starts from the 1.1 ECO database, so nothing in
``signoff-1.2`` made the routed 1.1 DEF that its frozen check compares
with, and the goals on ``cells_added`` and ``nets_rerouted`` had no figure
without it. ``release-1.2-handoff`` stopped in the same way on the 1.0
abstract (``build/trogon_psw/views/trogon_psw.lef``). ``make signoff``
builds both before any sign-off, so r22 and r32 did not meet this. Commit
89ca8ff names the routed DEF of the earlier release as a prerequisite of
``signoff-1.2`` and ``signoff-1.3``, and the 1.0 abstract as one of the 1.1,
1.2 and 1.3 hand-off checks, as the 2.0 hand-off check already had it. The
1.1 and 2.0 sign-offs were not run alone.

With that change the same command ran from 08:32 to 09:27 UTC and ended with
exit status 0. The layouts were not rebuilt between the two attempts.

======= ==================================================== ==============================
release verdict                                              excerpt
======= ==================================================== ==============================
1.2     SIGNOFF OPEN on ``equiv`` (tool item), 29 passed,    runs/excerpts/r36_signoff_1_2.txt
        record 16 of 16
1.3     SIGNOFF OPEN on ``equiv`` and ``frozen`` (tool       runs/excerpts/r36_signoff_1_3.txt
        items), 28 passed, record 16 of 16
======= ==================================================== ==============================

The tool items end as in r20, r22 and r32: 38 undecided spare flip-flops
on gated leaves in 1.2 and 36 in 1.3, and 49 new V1 vias counted as M1
changes in 1.3. eqcheck proves the 1.2 and 1.3 netlists equal to their RTL,
the 1.3 masks outside V1 to M7 are those of 1.2, and the own checks,
hand-off checks and mutant proofs of both releases pass. The figures match
their recorded rows (power 71.512 and 71.447 mW, setup +35.6 ps at SS, hold
+9.4 and +9.0 ps at FF).

Not done: 1.0, 1.1 and 2.0 were not signed off again here, and the 1.2
rehearsal was not run.
