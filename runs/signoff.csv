name,figure,value
hre_lane,bench_event_interval_cycles,120
hre_lane,bench_events_lost,0
hre_lane,bench_hits_per_event,24
hre_lane,cell_area_um2,397767
hre_lane,core_area_um2,920989
hre_lane,die_area_um2,937827
hre_lane,excepted_endpoints,576
hre_lane,exceptions,9
hre_lane,hold_slack_ns,0.09289
hre_lane,max_delays_ns,1.5
hre_lane,period_ns,8.3167
hre_lane,power_mw,8.98927
hre_lane,setup_slack_ns,0.281098
hre_lane,synth_cells,16276
hre_lane,timed_endpoints,19913
hre_lane,wire_length_um,1.03108e+06
hre_lane_eco,bench_event_interval_cycles,120
hre_lane_eco,bench_events_lost,0
hre_lane_eco,bench_hits_per_event,24
hre_lane_eco,cell_area_um2,398682
hre_lane_eco,core_area_um2,920989
hre_lane_eco,die_area_um2,937827
hre_lane_eco,excepted_endpoints,576
hre_lane_eco,exceptions,9
hre_lane_eco,hold_slack_ns,0.09289
hre_lane_eco,max_delays_ns,1.5
hre_lane_eco,period_ns,8.3167
hre_lane_eco,power_mw,9.02448
hre_lane_eco,setup_slack_ns,0.273547
hre_lane_eco,synth_cells,16334
hre_lane_eco,timed_endpoints,19928
hre_lane_eco,wire_length_um,1.04976e+06
hre_top,bench_event_interval_cycles,120
hre_top,bench_events_lost,0
hre_top,bench_hits_per_event,24
hre_top,cell_area_um2,300428
hre_top,core_area_um2,4.9497e+06
hre_top,die_area_um2,4.99145e+06
hre_top,die_aspect,2.52289
hre_top,excepted_endpoints,1674
hre_top,exceptions,20
hre_top,hold_slack_ns,0.12868
hre_top,max_delays_ns,14.5
hre_top,period_ns,8.3167
hre_top,power_mw,49.1009
hre_top,setup_slack_ns,0.633625
hre_top,synth_cells,11460
hre_top,timed_endpoints,10060
hre_top,wire_length_um,1.39444e+06
hre_top_eco,bench_event_interval_cycles,120
hre_top_eco,bench_events_lost,0
hre_top_eco,bench_hits_per_event,24
hre_top_eco,cell_area_um2,300428
hre_top_eco,core_area_um2,4.9497e+06
hre_top_eco,die_area_um2,4.99145e+06
hre_top_eco,die_aspect,2.52289
hre_top_eco,excepted_endpoints,1674
hre_top_eco,exceptions,20
hre_top_eco,hold_slack_ns,0.12868
hre_top_eco,max_delays_ns,14.5
hre_top_eco,period_ns,8.3167
hre_top_eco,power_mw,49.242
hre_top_eco,setup_slack_ns,0.611494
hre_top_eco,synth_cells,11460
hre_top_eco,timed_endpoints,10060
hre_top_eco,wire_length_um,1.39444e+06
