r14: release bars of release 1.0
================================

On the build of r13, in the same clone of 3db32e4 with the runs/signoff.csv
that r13 had just written, we ran::

    signoff run signoff/trogon_psw.toml --release -j 8 --out build/signoff/release

The release bars leave nothing open. The run took 31 min 28 s and ended in
SIGNOFF PASS, with ``release`` true in its report and no check left unrun.
Every figure agreed with the record (runs/excerpts/r14_release.txt)::

    PASS  slack        36 of 36 items passed, 530 s
    PASS  mutants      2 of 2 items passed, 1882 s
    PASS  record       16 of 16 items passed, 0 s
    SIGNOFF PASS trogon_psw: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The checks that are not applicable say why in the report: the configuration
freezes nothing, the kit has no antenna rules, no view is listed as rebuilt,
no macro is a hardened block, and no fault is listed. There is no
signoff/pending.

Release 1.0 is tagged ``v1.0`` on the commit that records r13 and r14. It
differs from 3db32e4 only in runs/, doc/ and the README. Of these only
runs/signoff.csv is read by a sign-off run, and it holds the figures that
r13 recorded and r14 compared.
