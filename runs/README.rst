Runs
====

One row a run that decided something. Slacks are at SS in ``func`` unless
noted. Hold is the worst over modes and corners. Overflow counts the tracks
over the router's reserve. Blank cells were not measured at that stage.

=====  ========  =====================  ===============  =========  ========  ==========  =====  ========  ===========
run    commit    stage reached          WNS (ps)         TNS (ns)   hold      overflow    DRC    cells     area (um²)
=====  ========  =====================  ===============  =========  ========  ==========  =====  ========  ===========
r01    c0ac616†  detailed placement     +46.4            0                                       48,347    12,726
r02    806b123   detailed placement     +47.9 (L = 4)    0                                       44,880
r02    806b123   detailed placement     +49.6 (L = 5)    0                                       51,927    13,502
r03    8681317   mutants, failed
r04    309cbaf   detailed placement     +49.6            0                                       51,927    13,502
r05    309cbaf   mutants, 4 survivors
r06    309cbaf   bench, core reset
r07    bf30f56   GDS and views          +36.0            0          +11.5     1,203       0      59,274    14,169
r08    bf30f56   SIGNOFF PASS           +36.0            0          +11.5                 0      59,274
=====  ========  =====================  ===============  =========  ========  ==========  =====  ========  ===========

† Flow of c0ac616 on an earlier, uncommitted state of the RTL.

Records: r01_first_placement.rst, r02_lane_count.rst, r03_mutant_read.rst,
r04_placement_five_lanes.rst, r05_mutant_survivors.rst, r06_core_reset_copy.rst, r07_back_end.rst,
r08_whole_signoff.rst.

runs/signoff.csv is written by ``signoff run signoff/trogon_psw.toml --record``
and holds the figures that later whole runs are held to. runs/excerpts/ keeps
the closing lines of the sign-off reports.
