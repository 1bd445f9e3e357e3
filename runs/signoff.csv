name,figure,value
rsd_part,bench_event_cycles,196.03
rsd_part,bench_lost_events,0
rsd_part,cell_area_um2,613552
rsd_part,core_area_um2,2.12261e+06
rsd_part,die_area_um2,2.1963e+06
rsd_part,excepted_endpoints,0
rsd_part,exceptions,4
rsd_part,hold_slack_ns,0.066726
rsd_part,period_ns,7.8125
rsd_part,power_mw,36.6145
rsd_part,setup_slack_ns,0.178892
rsd_part,synth_cells,24551
rsd_part,timed_endpoints,26200
rsd_part,wire_length_um,2.46167e+06
rsd_part_eco1,bench_event_cycles,196.03
rsd_part_eco1,bench_lost_events,0
rsd_part_eco1,cell_area_um2,613552
rsd_part_eco1,core_area_um2,2.12261e+06
rsd_part_eco1,die_area_um2,2.1963e+06
rsd_part_eco1,excepted_endpoints,0
rsd_part_eco1,exceptions,4
rsd_part_eco1,hold_slack_ns,0.066834
rsd_part_eco1,period_ns,7.8125
rsd_part_eco1,power_mw,36.6151
rsd_part_eco1,setup_slack_ns,0.178892
rsd_part_eco1,synth_cells,24644
rsd_part_eco1,timed_endpoints,26200
rsd_part_eco1,wire_length_um,2.46214e+06
rsd_top,bench_event_cycles,196.03
rsd_top,bench_lost_events,0
rsd_top,cell_area_um2,399163
rsd_top,core_area_um2,1.03229e+07
rsd_top,die_area_um2,1.04612e+07
rsd_top,excepted_endpoints,1072
rsd_top,exceptions,20
rsd_top,hold_slack_ns,0.045995
rsd_top,max_delays_ns,67.8125
rsd_top,period_ns,7.8125
rsd_top,power_mw,155.837
rsd_top,setup_slack_ns,1.1127
rsd_top,synth_cells,10259
rsd_top,timed_endpoints,20227
rsd_top,wire_length_um,1.659e+06
rsd_top_eco1,bench_event_cycles,196.03
rsd_top_eco1,bench_lost_events,0
rsd_top_eco1,cell_area_um2,399163
rsd_top_eco1,core_area_um2,1.03229e+07
rsd_top_eco1,die_area_um2,1.04612e+07
rsd_top_eco1,excepted_endpoints,1072
rsd_top_eco1,exceptions,20
rsd_top_eco1,hold_slack_ns,0.04556
rsd_top_eco1,max_delays_ns,67.8125
rsd_top_eco1,period_ns,7.8125
rsd_top_eco1,power_mw,155.839
rsd_top_eco1,setup_slack_ns,1.1127
rsd_top_eco1,synth_cells,10229
rsd_top_eco1,timed_endpoints,20227
rsd_top_eco1,wire_length_um,1.65985e+06
