name,figure,value
tower_rwc,bench_frame_cycles,8192
tower_rwc,cell_area_um2,10512.8
tower_rwc,core_area_um2,30797.6
tower_rwc,die_area_um2,31606.6
tower_rwc,excepted_endpoints,5104
tower_rwc,exceptions,6
tower_rwc,hold_slack_ns,0.005752
tower_rwc,max_delays_ns,1
tower_rwc,period_ns,1
tower_rwc,power_mw,71.8025
tower_rwc,setup_slack_ns,0.045001
tower_rwc,synth_cells,74595
tower_rwc,timed_endpoints,44304
tower_rwc,wire_length_um,343362
