name,figure,value
tower_rwc,bench_frame_cycles,8192
tower_rwc,cell_area_um2,10879.2
tower_rwc,core_area_um2,30797.6
tower_rwc,die_area_um2,31606.6
tower_rwc,excepted_endpoints,4339
tower_rwc,exceptions,7
tower_rwc,hold_slack_ns,0.010969
tower_rwc,max_delays_ns,1
tower_rwc,period_ns,1
tower_rwc,power_mw,73.2236
tower_rwc,setup_slack_ns,0.038197
tower_rwc,synth_cells,74613
tower_rwc,timed_endpoints,44320
tower_rwc,wire_length_um,347651
tower_rwc_l64,bench_frame_cycles,8192
tower_rwc_l64,cell_area_um2,12487.8
tower_rwc_l64,core_area_um2,33201.3
tower_rwc_l64,die_area_um2,34040.2
tower_rwc_l64,excepted_endpoints,4405
tower_rwc_l64,exceptions,7
tower_rwc_l64,hold_slack_ns,0.011272
tower_rwc_l64,max_delays_ns,1
tower_rwc_l64,period_ns,1
tower_rwc_l64,power_mw,80.1631
tower_rwc_l64,setup_slack_ns,0.026924
tower_rwc_l64,synth_cells,86100
tower_rwc_l64,timed_endpoints,49316
tower_rwc_l64,wire_length_um,430646
tower_rwc_l64_pair,bench_frame_cycles,8192
tower_rwc_l64_pair,cell_area_um2,33.534
tower_rwc_l64_pair,core_area_um2,73287.2
tower_rwc_l64_pair,die_area_um2,73574.6
tower_rwc_l64_pair,excepted_endpoints,16
tower_rwc_l64_pair,exceptions,6
tower_rwc_l64_pair,hold_slack_ns,-0.243237
tower_rwc_l64_pair,max_delays_ns,1
tower_rwc_l64_pair,period_ns,1
tower_rwc_l64_pair,power_mw,160.401
tower_rwc_l64_pair,setup_slack_ns,-0.338499
tower_rwc_l64_pair,synth_cells,0
tower_rwc_l64_pair,timed_endpoints,738
tower_rwc_l64_pair,wire_length_um,3673.16
tower_rwc_pair,bench_frame_cycles,8192
tower_rwc_pair,cell_area_um2,33.534
tower_rwc_pair,core_area_um2,68222.3
tower_rwc_pair,die_area_um2,68498.5
tower_rwc_pair,excepted_endpoints,16
tower_rwc_pair,exceptions,6
tower_rwc_pair,hold_slack_ns,-0.260402
tower_rwc_pair,max_delays_ns,1
tower_rwc_pair,period_ns,1
tower_rwc_pair,power_mw,146.515
tower_rwc_pair,setup_slack_ns,-0.275145
tower_rwc_pair,synth_cells,0
tower_rwc_pair,timed_endpoints,738
tower_rwc_pair,wire_length_um,3644.93
