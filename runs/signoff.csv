name,figure,value
hre_lane,bench_event_interval_cycles,120
hre_lane,bench_events_lost,0
hre_lane,bench_hits_per_event,24
hre_lane,cell_area_um2,397600
hre_lane,core_area_um2,935985
hre_lane,die_area_um2,953023
hre_lane,excepted_endpoints,576
hre_lane,exceptions,9
hre_lane,hold_slack_ns,0.100765
hre_lane,max_delays_ns,1.5
hre_lane,period_ns,8.3167
hre_lane,power_mw,35.4624
hre_lane,setup_slack_ns,0.658853
hre_lane,synth_cells,17974
hre_lane,timed_endpoints,19322
hre_lane,wire_length_um,994982
hre_top,bench_event_interval_cycles,120
hre_top,bench_events_lost,0
hre_top,bench_hits_per_event,24
hre_top,cell_area_um2,292851
hre_top,core_area_um2,5.30421e+06
hre_top,die_area_um2,5.34574e+06
hre_top,excepted_endpoints,1674
hre_top,exceptions,20
hre_top,hold_slack_ns,0.105919
hre_top,max_delays_ns,14.5
hre_top,period_ns,8.3167
hre_top,power_mw,163.026
hre_top,setup_slack_ns,0.338401
hre_top,synth_cells,11507
hre_top,timed_endpoints,9986
hre_top,wire_length_um,1.316e+06
