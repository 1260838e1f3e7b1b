name,figure,value
hre_lane,bench_event_interval_cycles,120
hre_lane,bench_events_lost,0
hre_lane,bench_hits_per_event,24
hre_lane,cell_area_um2,405041
hre_lane,core_area_um2,920989
hre_lane,die_area_um2,937827
hre_lane,excepted_endpoints,576
hre_lane,exceptions,9
hre_lane,hold_slack_ns,0.095207
hre_lane,max_delays_ns,1.5
hre_lane,period_ns,8.3167
hre_lane,power_mw,8.71296
hre_lane,setup_slack_ns,0.452366
hre_lane,synth_cells,16432
hre_lane,timed_endpoints,20088
hre_lane,wire_length_um,1.03047e+06
hre_lane_eco,bench_event_interval_cycles,120
hre_lane_eco,bench_events_lost,0
hre_lane_eco,bench_hits_per_event,24
hre_lane_eco,cell_area_um2,401334
hre_lane_eco,core_area_um2,920989
hre_lane_eco,die_area_um2,937827
hre_lane_eco,excepted_endpoints,576
hre_lane_eco,exceptions,9
hre_lane_eco,hold_slack_ns,0.093099
hre_lane_eco,max_delays_ns,1.5
hre_lane_eco,period_ns,8.3167
hre_lane_eco,power_mw,8.7591
hre_lane_eco,setup_slack_ns,0.492224
hre_lane_eco,synth_cells,16421
hre_lane_eco,timed_endpoints,20088
hre_lane_eco,wire_length_um,1.03719e+06
hre_top,bench_event_interval_cycles,120
hre_top,bench_events_lost,0
hre_top,bench_hits_per_event,24
hre_top,cell_area_um2,348131
hre_top,core_area_um2,4.9497e+06
hre_top,die_area_um2,4.99145e+06
hre_top,die_aspect,2.52289
hre_top,excepted_endpoints,1680
hre_top,exceptions,20
hre_top,hold_slack_ns,0.123889
hre_top,max_delays_ns,14.5
hre_top,period_ns,8.3167
hre_top,power_mw,49.1942
hre_top,setup_slack_ns,0.315228
hre_top,synth_cells,13106
hre_top,timed_endpoints,11145
hre_top,wire_length_um,1.57964e+06
hre_top_eco,bench_event_interval_cycles,120
hre_top_eco,bench_events_lost,0
hre_top_eco,bench_hits_per_event,24
hre_top_eco,cell_area_um2,309272
hre_top_eco,core_area_um2,4.9497e+06
hre_top_eco,die_area_um2,4.99145e+06
hre_top_eco,die_aspect,2.52289
hre_top_eco,excepted_endpoints,1674
hre_top_eco,exceptions,20
hre_top_eco,hold_slack_ns,0.121407
hre_top_eco,max_delays_ns,14.5
hre_top_eco,period_ns,8.3167
hre_top_eco,power_mw,48.3487
hre_top_eco,setup_slack_ns,0.453248
hre_top_eco,synth_cells,11493
hre_top_eco,timed_endpoints,10072
hre_top_eco,wire_length_um,1.455e+06
