name,figure,value
xpic,bench_lanes,4
xpic,bench_pair_cycles,6351.6
xpic,bench_traffic_end_ns,964184
xpic,bench_traffic_start_ns,49844.8
xpic,cell_area_um2,1.55753e+06
xpic,core_area_um2,6.53716e+06
xpic,die_area_um2,6.68326e+06
xpic,excepted_endpoints,344
xpic,exceptions,8
xpic,hold_slack_ns,0.063195
xpic,max_delays_ns,9.4
xpic,pair_cycles_times_lanes,25406.4
xpic,period_ns,9.4118
xpic,power_mw,196.761
xpic,setup_slack_ns,-0.01169
xpic,synth_cells,95836
xpic,timed_endpoints,106815
xpic,wire_length_um,7.90596e+06
