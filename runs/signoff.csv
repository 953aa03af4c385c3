name,figure,value
xpic,bench_lanes,6
xpic,bench_pair_cycles,4236.5
xpic,bench_traffic_end_ns,659321
xpic,bench_traffic_start_ns,49704.8
xpic,cell_area_um2,1.41756e+06
xpic,core_area_um2,6.53716e+06
xpic,die_area_um2,6.68326e+06
xpic,hold_slack_ns,-0.307166
xpic,period_ns,9.4118
xpic,power_mw,188.549
xpic,setup_slack_ns,0.031823
xpic,synth_cells,89895
