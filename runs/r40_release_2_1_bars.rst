r40: the release bars on 2.1 of the release run
===============================================

On the build of r39, in the same clone of 053a730, after r39 had ended, we
ran::

    signoff run signoff/trogon_psw_2_1.toml --release -j 8 --out build/signoff/release_2_1

It ended in **SIGNOFF PASS** with 29 checks passed, the record item among
them (16 of 16 figures against the ``trogon_psw_2_1`` rows of
runs/signoff.csv, which r37 wrote and r39 wrote again with the same values),
and nothing open. It took 19 min 22 s (22:13 to 22:32 UTC). Excerpts are in
runs/excerpts/r40_release_bars_2_1.txt.

Its figures are those of r39: +39.6 ps of setup at SS, +6.1 ps of hold at
FF, 54.965 mW on the workload, 4,286 cycles for the rebuild.
