name,figure,value
trogon_psw,bench_rebuild_cycles,4286
trogon_psw,cell_area_um2,7816.34
trogon_psw,core_area_um2,24523.6
trogon_psw,die_area_um2,25373.9
trogon_psw,excepted_endpoints,216
trogon_psw,exceptions,20
trogon_psw,hold_slack_ns,0.009938
trogon_psw,max_delays_ns,10.9435
trogon_psw,period_ns,0.9435
trogon_psw,power_mw,71.4869
trogon_psw,setup_slack_ns,0.036108
trogon_psw,synth_cells,42590
trogon_psw,timed_endpoints,35827
trogon_psw,wire_length_um,636739
trogon_psw_1_1,bench_rebuild_cycles,4286
trogon_psw_1_1,cell_area_um2,7858.17
trogon_psw_1_1,core_area_um2,24523.6
trogon_psw_1_1,die_area_um2,25373.9
trogon_psw_1_1,excepted_endpoints,230
trogon_psw_1_1,exceptions,20
trogon_psw_1_1,hold_slack_ns,0.009086
trogon_psw_1_1,max_delays_ns,10.9435
trogon_psw_1_1,period_ns,0.9435
trogon_psw_1_1,power_mw,71.4164
trogon_psw_1_1,setup_slack_ns,0.035775
trogon_psw_1_1,synth_cells,42715
trogon_psw_1_1,timed_endpoints,35886
trogon_psw_1_1,wire_length_um,641621
trogon_psw_1_2,bench_rebuild_cycles,4286
trogon_psw_1_2,cell_area_um2,7937.48
trogon_psw_1_2,core_area_um2,24523.6
trogon_psw_1_2,die_area_um2,25373.9
trogon_psw_1_2,excepted_endpoints,230
trogon_psw_1_2,exceptions,20
trogon_psw_1_2,hold_slack_ns,0.009376
trogon_psw_1_2,max_delays_ns,10.9435
trogon_psw_1_2,period_ns,0.9435
trogon_psw_1_2,power_mw,71.5121
trogon_psw_1_2,setup_slack_ns,0.035641
trogon_psw_1_2,synth_cells,42715
trogon_psw_1_2,timed_endpoints,36026
trogon_psw_1_2,wire_length_um,643873
trogon_psw_1_3,bench_rebuild_cycles,4286
trogon_psw_1_3,cell_area_um2,7937.48
trogon_psw_1_3,core_area_um2,24523.6
trogon_psw_1_3,die_area_um2,25373.9
trogon_psw_1_3,excepted_endpoints,234
trogon_psw_1_3,exceptions,20
trogon_psw_1_3,hold_slack_ns,0.008979
trogon_psw_1_3,max_delays_ns,10.9435
trogon_psw_1_3,period_ns,0.9435
trogon_psw_1_3,power_mw,71.4472
trogon_psw_1_3,setup_slack_ns,0.035641
trogon_psw_1_3,synth_cells,42884
trogon_psw_1_3,timed_endpoints,36032
trogon_psw_1_3,wire_length_um,644625
trogon_psw_2_0,bench_rebuild_cycles,4286
trogon_psw_2_0,cell_area_um2,8030.05
trogon_psw_2_0,core_area_um2,24523.6
trogon_psw_2_0,die_area_um2,25373.9
trogon_psw_2_0,excepted_endpoints,228
trogon_psw_2_0,exceptions,20
trogon_psw_2_0,hold_slack_ns,0.012047
trogon_psw_2_0,max_delays_ns,10.9435
trogon_psw_2_0,period_ns,0.9435
trogon_psw_2_0,power_mw,55.2369
trogon_psw_2_0,setup_slack_ns,0.042064
trogon_psw_2_0,synth_cells,44142
trogon_psw_2_0,timed_endpoints,36083
trogon_psw_2_0,wire_length_um,670715
trogon_psw_2_1,bench_rebuild_cycles,4286
trogon_psw_2_1,cell_area_um2,7986.41
trogon_psw_2_1,core_area_um2,24523.6
trogon_psw_2_1,die_area_um2,25373.9
trogon_psw_2_1,excepted_endpoints,230
trogon_psw_2_1,exceptions,20
trogon_psw_2_1,hold_slack_ns,0.006113
trogon_psw_2_1,max_delays_ns,10.9435
trogon_psw_2_1,period_ns,0.9435
trogon_psw_2_1,power_mw,54.9653
trogon_psw_2_1,setup_slack_ns,0.039577
trogon_psw_2_1,synth_cells,43449
trogon_psw_2_1,timed_endpoints,36084
trogon_psw_2_1,wire_length_um,649884
