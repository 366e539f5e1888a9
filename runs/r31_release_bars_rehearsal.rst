r31: the release bars on 2.0, rehearsed on r30's layout
=======================================================

Before the release run, the release bars of 2.0 were run once on the layout
that r30 signed off, in the working tree::

    signoff run signoff/trogon_psw_2_0.toml --release -j 8 --out build/signoff/r31_release_bars

It ended in **SIGNOFF PASS** with 29 checks passed, the record item among
them (16 of 16 figures against r30's rows of runs/signoff.csv), and nothing
open. It took 29 minutes beside other runs. Excerpts are in
runs/excerpts/r31_release_bars_2_0.txt.

This is no release run: the layout was not rebuilt from a clean checkout,
and 1.0 to 1.3 were not signed off with it. The release run (``make
signoff`` from a clean checkout of the release commit, then the release
bars on its build) is still to be made.
