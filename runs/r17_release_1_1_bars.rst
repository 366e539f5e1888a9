r17: release bars of release 1.1
================================

On the build of r16, in the same clone of a223fbd with the runs/signoff.csv
that r16 had just written, we ran::

    signoff run signoff/trogon_psw_1_1.toml --release -j 8 --out build/signoff/release_1_1

The release bars leave nothing open. The run took 28 min 29 s and ended in
SIGNOFF PASS, with ``release`` true in its report and no check left unrun.
Every figure agreed with the record (runs/excerpts/r17_release_1_1.txt)::

    PASS  frozen       7 of 7 items passed, 364 s
    PASS  mutants      2 of 2 items passed, 1690 s
    PASS  goals        4 of 4 items passed, 0 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trogon_psw_1_1: 30 passed; not applicable: antenna, rebuilt, levels, faults

The checks that are not applicable say why in the report: the kit has no
antenna rules, no view is listed as rebuilt, no macro is a hardened block,
and no fault is listed. There is no signoff/pending.

The 1.0 release bars were not run again. The 1.0 layout of r16 is the one
that r13 built and r14 passed, and the 1.0 sign-off run of r16 compared its
figures with the 1.0 rows of the record and passed.

Release 1.1 is tagged ``v1.1`` on the commit that records r16 and r17. It
differs from a223fbd only in runs/, doc/ and the README. Of these only
runs/signoff.csv is read by a sign-off run, and it holds the figures that
r16 recorded and r17 compared.
