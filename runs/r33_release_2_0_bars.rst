r33: the release bars on 2.0 of the release run
===============================================

On the build of r32, in the same clone of cfa4ebc, we ran::

    signoff run signoff/trogon_psw_2_0.toml --release -j 8 --out build/signoff/r33_release_bars

It ended in **SIGNOFF PASS** with 29 checks passed, the record
item among them (16 of 16 figures against the ``trogon_psw_2_0`` rows of
runs/signoff.csv, which r32 wrote with r30's values), and nothing open. It
started while the last steps of r32 (the 2.0 mutant proofs, the proof of
step 2 and the port timing) were still running, and took 27 min 31 s (06:11:12 to 06:38:43 UTC).
Excerpts are in runs/excerpts/r33_release_bars_2_0.txt.
