name,figure,value
rsd_part,bench_event_cycles,196.03
rsd_part,bench_lost_events,0
rsd_part,cell_area_um2,615704
rsd_part,core_area_um2,2.12261e+06
rsd_part,die_area_um2,2.1963e+06
rsd_part,excepted_endpoints,0
rsd_part,exceptions,4
rsd_part,hold_slack_ns,0.021228
rsd_part,period_ns,7.8125
rsd_part,power_mw,36.9269
rsd_part,setup_slack_ns,0.01104
rsd_part,synth_cells,24665
rsd_part,timed_endpoints,26200
rsd_part,wire_length_um,2.48126e+06
rsd_part_deep,bench_event_cycles,196.03
rsd_part_deep,bench_lost_events,0
rsd_part_deep,cell_area_um2,613626
rsd_part_deep,core_area_um2,2.6757e+06
rsd_part_deep,die_area_um2,2.75907e+06
rsd_part_deep,excepted_endpoints,0
rsd_part_deep,exceptions,4
rsd_part_deep,hold_slack_ns,0.030749
rsd_part_deep,period_ns,7.8125
rsd_part_deep,power_mw,40.3624
rsd_part_deep,setup_slack_ns,0.130663
rsd_part_deep,synth_cells,24685
rsd_part_deep,timed_endpoints,26281
rsd_part_deep,wire_length_um,2.4137e+06
rsd_top,bench_event_cycles,196.03
rsd_top,bench_lost_events,0
rsd_top,cell_area_um2,396991
rsd_top,core_area_um2,1.03229e+07
rsd_top,die_area_um2,1.04612e+07
rsd_top,excepted_endpoints,1072
rsd_top,exceptions,20
rsd_top,hold_slack_ns,0.027904
rsd_top,max_delays_ns,67.8125
rsd_top,period_ns,7.8125
rsd_top,power_mw,157.374
rsd_top,setup_slack_ns,1.12153
rsd_top,synth_cells,10238
rsd_top,timed_endpoints,20227
rsd_top,wire_length_um,1.64806e+06
rsd_top_deep,bench_event_cycles,196.03
rsd_top_deep,bench_lost_events,0
rsd_top_deep,cell_area_um2,400469
rsd_top_deep,core_area_um2,1.27418e+07
rsd_top_deep,die_area_um2,1.28954e+07
rsd_top_deep,excepted_endpoints,1088
rsd_top_deep,exceptions,20
rsd_top_deep,hold_slack_ns,0.030622
rsd_top_deep,max_delays_ns,67.8125
rsd_top_deep,period_ns,7.8125
rsd_top_deep,power_mw,171.313
rsd_top_deep,setup_slack_ns,0.647734
rsd_top_deep,synth_cells,10269
rsd_top_deep,timed_endpoints,20263
rsd_top_deep,wire_length_um,1.71507e+06
