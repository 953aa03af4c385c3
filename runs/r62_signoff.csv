name,figure,value
xpic,bench_lanes,6
xpic,bench_pair_cycles,4236.5
xpic,bench_traffic_end_ns,659321
xpic,bench_traffic_start_ns,49704.8
xpic,cell_area_um2,1.4914e+06
xpic,core_area_um2,6.53716e+06
xpic,die_area_um2,6.68326e+06
xpic,excepted_endpoints,346
xpic,exceptions,8
xpic,hold_slack_ns,-0.005899
xpic,max_delays_ns,9.4
xpic,pair_cycles_times_lanes,25419
xpic,period_ns,9.4118
xpic,power_mw,207.812
xpic,setup_slack_ns,-0.924641
xpic,synth_cells,91573
xpic,timed_endpoints,103090
xpic,wire_length_um,8.24958e+06
