name,figure,value
xpic,bench_lanes,4
xpic,bench_latency_aligned,1776
xpic,bench_latency_alone,1003
xpic,bench_latency_odd,3074
xpic,bench_pair_cycles,6351.5
xpic,bench_traffic_end_ns,964184
xpic,bench_traffic_start_ns,49844.8
xpic,cell_area_um2,1.55842e+06
xpic,core_area_um2,6.53716e+06
xpic,die_area_um2,6.68326e+06
xpic,excepted_endpoints,344
xpic,exceptions,8
xpic,hold_slack_ns,0.092017
xpic,max_delays_ns,9.4
xpic,pair_cycles_times_lanes,25406
xpic,period_ns,9.4118
xpic,power_mw,198.984
xpic,setup_slack_ns,0.178152
xpic,synth_cells,95532
xpic,timed_endpoints,106835
xpic,wire_length_um,8.01387e+06
