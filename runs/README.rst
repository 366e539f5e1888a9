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
r09    ‡         GDS, closure series    +25.4 (flow)     0          +10.7     91          0      51,508    13,519
r09    ‡         whole sign-off (x15)   +36.1            0          +9.9                  0      51,508
r10    1513b65   mutant proofs
r11    482a4ba   sign-off at FF, XOR2
r12    f27b082   r08 views read back
r13    3db32e4   SIGNOFF PASS, release  +36.1            0          +9.9      91          0      51,508    13,519
r14    3db32e4   release bars, PASS
r15    §         1.1 ECO, GDS, views    +35.8            0          +9.1                  0      51,965    13,561
r16    a223fbd   SIGNOFF PASS, 1.0+1.1  +35.8 (1.1)      0          +9.1                  0      51,965    13,561
r17    a223fbd   1.1 release bars PASS
r18    ¶         1.2 ECO, GDS, views    +35.6            0          +9.4                  0      52,665    13,640
r19    0b32eff   1.2 metal rehearsal    +35.6            0          +9.4                  0      52,665
r20    d7a6d75   1.0 and 1.1 PASS, 1.2  +35.6 (1.2)      0          +9.4                  0      52,665    13,640
                 OPEN (tool item)
r21    bf9a873   1.3 metal-only fix     +24.9 (flow)     0          +12.3                 0      52,665
r22    75d6d42   1.0 and 1.1 PASS, 1.2  +35.6 (1.3)      0          +9.0                  0      52,665    13,640
                 and 1.3 OPEN (tool
                 items)
r23    ‖         1.3 power breakdown
r24    0757b8e   2.0 baseline, SIGNOFF  +37.9 (2.0)      0          +8.1      79          0      52,514
                 PASS
r25    91d0f90   2.0 R1, power 58.137   +34.2 (flow)     0          +12.8                        56,205
r26    d65828b   2.0 R1, power 56.125   +27.2 (flow)     0          +14.0                        53,591
r27    02fb475   2.0 R2, power 55.474   +30.6 (flow)     0          +14.1                        52,954
r28    eda52eb   2.0 R4, power 55.529   +28.6 (flow)     0          +13.8                        53,720
r29    a42daea   2.0 R5, power 55.262   +25.3 (flow)     0          +12.4                        54,033
r30    3beaa54   2.0 SIGNOFF PASS,      +42.1 (2.0)      0          +12.0                 0      53,944
                 power 55.237
r31    3beaa54   2.0 release bars on
                 r30's layout, PASS
r32    cfa4ebc   1.0, 1.1 PASS, 1.2,    +42.1 (2.0)      0          +12.0                 0      53,944
                 1.3 OPEN (tool), 2.0
                 PASS, clean checkout
r33    cfa4ebc   2.0 release bars on
                 r32's build, PASS
r34    5c15a2e   mutant 93, 1.0 proved
                 and 2.0 proved with
                 scan_en at 0
r35    73eb6c6   mutant 93 of 2.0
                 killed with a cycle
                 of scan_en
r36    89ca8ff   1.2, 1.3 OPEN (tool),  +35.6 (1.3)      0          +9.0                  0      52,665
                 signed off alone
r37    ◊         2.1 layouts, spare     +39.6 (2.1)      0          +6.1                  0      53,414
                 clocks, SIGNOFF PASS
r38    9ba6b8c   CI on 2.1, 24 passed,
                 12 min 21 s
r39    053a730   2.1 SIGNOFF PASS,      +39.6 (2.1)      0          +6.1                  0      53,414
                 clean checkout
r40    053a730   2.1 release bars on
                 r39's build, PASS
=====  ========  =====================  ===============  =========  ========  ==========  =====  ========  ===========

† Flow of c0ac616 on an earlier, uncommitted state of the RTL.
‡ Working trees of the flow between 84adc2c and d0fe6d2; each change that held is committed and named in the
record.
§ Working tree of the ECO from 85f1556 to 0733fa1; its last layout is the one that r16 rebuilt.
¶ Working trees of the spare ECO from 5b45866 to 6e30282; its last layout is the one that r20 rebuilt.
‖ Working tree on a3b744f; the scripts that it ran were committed unchanged in 85723b5.
◊ Working trees of 3ccd4f8, d2082f9 and 4e71316 with the 2.1 bench merged; its last layout is the one that r39
rebuilt.

Records: r01_first_placement.rst, r02_lane_count.rst, r03_mutant_read.rst,
r04_placement_five_lanes.rst, r05_mutant_survivors.rst, r06_core_reset_copy.rst, r07_back_end.rst,
r08_whole_signoff.rst, r09_closure.rst, r10_mutant_proofs.rst, r11_fast_corner_arcs.rst, r12_views.rst,
r13_release_signoff.rst, r14_release_bars.rst, r15_eco_release_1_1.rst, r16_release_1_1_signoff.rst,
r17_release_1_1_bars.rst, r18_eco_release_1_2.rst, r19_metal_rehearsal.rst, r20_release_1_2_signoff.rst,
r21_fix_release_1_3.rst, r22_release_1_3_signoff.rst, r23_power_1_3.rst,
r24_release_2_0_baseline.rst, r25_recovery_steps.rst (r25 to r29),
r30_release_2_0_closure.rst, r31_release_bars_rehearsal.rst,
r32_release_2_0_signoff.rst, r33_release_2_0_bars.rst, r34_mutant_93.rst,
r35_mutant_93_scan.rst, r36_tool_items_again.rst, r37_release_2_1_layout.rst,
r38_ci_release_2_1.rst, r39_release_2_1_signoff.rst, r40_release_2_1_bars.rst.

runs/signoff.csv is written by ``signoff run signoff/trogon_psw.toml --record``
for 1.0 (rows ``trogon_psw``) and by the same runs of
``signoff/trogon_psw_1_1.toml`` for 1.1 (rows ``trogon_psw_1_1``) and
``signoff/trogon_psw_1_2.toml`` for 1.2 (rows ``trogon_psw_1_2``) and
``signoff/trogon_psw_1_3.toml`` for 1.3 (rows ``trogon_psw_1_3``, r22) and
``signoff/trogon_psw_2_0.toml`` for 2.0 (rows ``trogon_psw_2_0``, r30, written again with the same values by r32; r24 wrote the baseline's) and
``signoff/trogon_psw_2_1.toml`` for 2.1 (rows ``trogon_psw_2_1``, r37, written again with the same values by r39), and holds
the figures that later whole runs are held to. runs/excerpts/ keeps
the closing lines of the sign-off reports.
