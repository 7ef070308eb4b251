name,figure,value
tower_rwc,bench_frame_cycles,8192
tower_rwc,cell_area_um2,10574.1
tower_rwc,core_area_um2,30824.5
tower_rwc,die_area_um2,31633.7
tower_rwc,excepted_endpoints,5126
tower_rwc,exceptions,6
tower_rwc,hold_slack_ns,0.005633
tower_rwc,max_delays_ns,1
tower_rwc,period_ns,1
tower_rwc,power_mw,71.9675
tower_rwc,setup_slack_ns,0.021878
tower_rwc,synth_cells,74952
tower_rwc,timed_endpoints,44436
tower_rwc,wire_length_um,345461
