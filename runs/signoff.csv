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
rsd_top,bench_event_cycles,196.03
rsd_top,bench_lost_events,0
rsd_top,cell_area_um2,394106
rsd_top,core_area_um2,1.00614e+07
rsd_top,die_area_um2,1.01981e+07
rsd_top,excepted_endpoints,1020
rsd_top,exceptions,20
rsd_top,hold_slack_ns,0.041592
rsd_top,max_delays_ns,67.8125
rsd_top,period_ns,7.8125
rsd_top,power_mw,145.798
rsd_top,setup_slack_ns,0.839314
rsd_top,synth_cells,10163
rsd_top,timed_endpoints,20207
rsd_top,wire_length_um,1.64641e+06
