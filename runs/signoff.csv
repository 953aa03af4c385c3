name,figure,value
xpic,bench_lanes,6
xpic,bench_pair_cycles,4236.6
xpic,bench_traffic_end_ns,659464
xpic,bench_traffic_start_ns,49844.8
xpic,cell_area_um2,1.49699e+06
xpic,core_area_um2,6.53716e+06
xpic,die_area_um2,6.68326e+06
xpic,excepted_endpoints,344
xpic,exceptions,8
xpic,hold_slack_ns,0.089959
xpic,max_delays_ns,9.4
xpic,pair_cycles_times_lanes,25419.6
xpic,period_ns,9.4118
xpic,power_mw,206.676
xpic,setup_slack_ns,0.227731
xpic,synth_cells,93155
xpic,timed_endpoints,103171
xpic,wire_length_um,7.37795e+06
