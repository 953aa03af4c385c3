run,commit,stage reached,WNS ns,TNS ns,hold ns,overflow,DRC count,area um2,utilization %
r02_first_placement,ba2b280+,placement,-2.685,-419.09,0.382,not run,not run,1551822,55.3
r03_density_075,ba2b280+,global route,-0.950,-73.43,0.465,23543,not run,1551822,55.3
r04_routability,ba2b280+,global route,-4.742,-106.54,0.359,14008,not run,1568379,55.4
r05_no_early_buffers,ba2b280+,global route,-1.850,-138.48,0.337,20660,not run,1250315,55.6
r06_channels_repair,ba2b280+,global route,0.169,0.00,0.288,20599,not run,1400144,54.7
r07_east_column,ba2b280+,global route,-1.972,-240.24,0.315,12903,not run,1266009,54.7
r08_density_062,ba2b280+,global route,-1.224,-49.20,0.353,25386,not run,1382371,54.7
r09_density_078,86cb4d7,global route,-1.423,-115.64,0.298,2370,not run,1245361,55.1
r10_density_070,86cb4d7,global route,-1.801,-265.83,0.330,20802,not run,1267366,55.1
r11_sizing_repair,d1a55c4,global route,0.173,0.00,0.350,9524,not run,1344294,55.1
r12_density_085,d1a55c4,global route,0.151,0.00,0.387,22969,not run,1330402,55.1
r13_outline_2645_078,d1a55c4,global route,0.230,0.00,0.306,1464,not run,1371101,43.4
r14_outline_2645_070,d1a55c4,global route,0.215,0.00,0.391,653,not run,1385966,43.4
r15_outline_2600_070,d1a55c4,global route,0.168,0.00,0.244,7802,not run,1369626,47.4
r16_read_registers,57c0f61,global route,0.151,0.00,0.327,4225,not run,1321984,55.1
r17_repeat,d62f0ff,global route,0.151,0.00,0.327,4225,not run,1321984,55.1
r18_no_size_down,aeb3e0f,global route,0.166,0.00,0.303,4320,not run,1334658,55.1
r19_placement_apart,4f21fa0,global route,-14.662,-1471.54,0.364,98584,not run,not measured,55.2
r20_net_weights,e883f63,global route,-0.079,-0.32,0.319,17400,not run,1379123,55.4
c1_cts_default_tree,1737373+,clock tree,-0.438,-4.13,0.098,not run,not run,1374583,55.4
c2_cts_max_skew,1737373+,clock tree,-0.284,-1.98,0.099,not run,not run,1375009,55.4
c3_cts_split_at_mouth,1737373+,global route,-1.468,-217.08,-0.277,36667,not run,1375025,55.4
c4_cts_repair_buffers,1737373+,global route,-0.773,-44.25,-0.140,17851,not run,1382856,55.4
c5_cts_late_sinks,49f5ae3,global route,-0.775,-54.98,-0.075,19199,not run,1375641,55.4
r21_route_model,9f0e90e+,global route,-0.079,-0.32,0.319,32986,not run,1379123,55.4
r22_density_cap,9f0e90e+,global route,-0.079,-0.32,0.319,32986,not run,1379123,55.4
r23_outer_strips,9f0e90e+,global route,0.045,0.00,0.359,6326,not run,1366264,55.3
r24_outer_strip_rows,9f0e90e+,global route,0.160,0.00,0.327,8410,not run,1367537,55.0
r24_seed2,9f0e90e+,global route,0.174,0.00,0.443,20165,not run,1362327,55.0
r25_east_strip_wide,9f0e90e+,global route,-0.919,-13.44,0.336,9235,not run,1364342,55.0
r26_east_strip_soft,9f0e90e+,global route,0.085,0.00,0.304,5505,not run,1395831,55.0
r26_seed2,9f0e90e+,global route,-0.214,-3.39,0.320,10460,not run,1372372,55.0
r26_seed3,9f0e90e+,global route,-0.650,-3.76,0.426,10830,not run,1397489,55.0
r27_early_routes,9f0e90e+,global route,-16.303,-1410.92,0.415,77759,not run,1303989,55.0
r27_seed2,9f0e90e+,global route,-10.193,-591.10,0.402,82692,not run,1397883,55.0
r28_solve_room_1,9f0e90e+,global route,-2.599,-161.19,0.347,10645,not run,1388066,55.0
r28_solve_room_2,9f0e90e+,global route,-4.458,-11.53,0.317,5013,not run,1407925,55.0
r29_east_flush,9f0e90e+,global route,0.197,0.00,0.348,4605,not run,1373916,54.2
r29_seed2,9f0e90e+,global route,0.175,0.00,0.382,7377,not run,1374461,54.2
r29_seed3,9f0e90e+,global route,0.170,0.00,0.398,3319,not run,1377820,54.2
r30_mouths_soft,9f0e90e+,global route,-4.750,-65.99,0.427,2642,not run,1375532,54.2
r30_seed2,9f0e90e+,global route,-0.554,-2.55,0.349,6455,not run,1376568,54.2
r31_committed,1ce5514,global route,0.197,0.00,0.348,4605,not run,1373916,54.2
r32_full_flow,dcc5ad6,placement,-6.088,-349.02,0.355,not run,not run,1264549,54.1
r32_full_flow,dcc5ad6,global route,-12.859,-1054.70,not measured,8498,not run,1264549,54.1
r32_full_flow,dcc5ad6,clock tree (stopped),0.186,0.00,not measured,not run,not run,not measured,54.1
r32d_stops_lifted,dcc5ad6+,clock tree,0.190,0.00,0.097,not run,not run,1443802,54.1
r32d_stops_lifted,dcc5ad6+,global route,-2.993,-19.55,-0.041,10292,not run,1443802,54.1
r32d_stops_lifted,dcc5ad6+,detailed route,-0.614,-76.46,0.013,10107,0,1486260,54.1
r33_reader_stage,ccf91de+,global route,-4.694,-125.07,0.515,10114,not run,not measured,not measured
r34_balanced_tree,9348037-,clock tree,-2.973,-9.83,0.091,not run,not run,not measured,54.1
r35_first_routed,020ecd9,final (signoff),-0.596,not measured,-2.022,7255,0,not measured,54.0
r36_slew_and_shift,020ecd9+,final (signoff),-0.505,not measured,-0.030,8690,0,not measured,54.0
r37_clock_layers,020ecd9+,final (signoff),-0.499,not measured,-0.010,not recorded,0,not measured,54.0
r38_scan_controls,020ecd9+,final (signoff),-0.460,not measured,-0.180,not recorded,0,not measured,54.0
r39_gate_copies,020ecd9+,final (signoff),-0.157,not measured,0.050,not recorded,0,not measured,54.0
r40_leaf_moves,644e691,final (signoff),-0.0075,not measured,0.042,15232,0,not measured,54.0
r41_tree_slew,644e691+,final (signoff),-0.104,not measured,0.054,15232,0,not measured,54.0
r42_signoff,8b084b4,final (whole signoff),0.032,0.00,-0.307,2457,0,1417556,54.0
r43_finish_changes,8b084b4+,final (signoff),-0.489,not measured,met,2457,0,not measured,54.0
r45_shift_hold_antenna,0998982,final (signoff),0.026,not measured,0.031,2457,0,not measured,54.0
r47_make_signoff,db051a2,final (whole signoff),met,0.00,0.0996,not recorded,0,1450000,54.0
r48_clock_trials,b2e789d+ (RTL 020ecd9),routed repair (flow extraction),-0.567,-55.5,0.065,not measured,0,not measured,54.0
r49_make_signoff,b2e789d,final (whole signoff),-7.071,-382,0.0716,not measured,0,1473367,53.8
r52_clean_flow,b403102,routed repair (flow extraction),-0.495,-63.75,0.091,not measured,not run,not measured,53.8
r54_make_signoff,1679019,final (whole signoff),-0.143,-1.836,0.0816,not measured,0,1471371,53.8
r55_make_signoff,c44da81,final (signoff stopped in DRC),-0.130,-0.166,met,not measured,not run,not measured,53.8
r56_make_signoff,950e09c,final (whole signoff),-0.181,-0.940,0.0808,not measured,0,1471709,53.8
r57_matched_tree,d1312b6,clock stage (placement estimate),-1.602,not measured,-0.153,34718,not run,not measured,not measured
r58_control_trees,6aa9075,final (signoff slack subset),-0.930,not measured,not measured,not measured,0,not measured,not measured
r59_narrowed_outline,fe610a3,placement (placed timing),0.161,not measured,0.389,6909,not run,not measured,54.98
r60_leaf_balance,6573287,routed (signoff slack subset),-0.718,not measured,0.0509,not measured,not run,not measured,not measured
r61_build_A,f6762d0,routed repair (flow extraction),-0.987,-414.998,0.088,37364,0,not measured,53.6
r61_build_C,f6762d0 without run 58,routed repair (flow extraction),-1.583,-604.263,0.036,not measured,0,not measured,53.6
r62_make_signoff,f6762d0,final (whole signoff),-0.925,-241,-0.0059,not measured,0,1491400,54.3
r63_build_A,950e09c,global route (flow estimate),-0.547,-38.664,-0.043,4672,not run,not measured,not measured
r63_build_B,950e09c netlist + 6f2af2e flow,global route (flow estimate),-2.120,-384.206,-0.041,12157,not run,not measured,not measured
r63_build_C,0874017 netlist + 950e09c flow,global route (flow estimate),-3.532,-263.187,-1.635,27823,not run,not measured,not measured
r63_build_F1,950e09c netlist + ff4d743 flow,global route (flow estimate),-0.581,-42.521,-0.020,7429,not run,not measured,not measured
r63_build_F2,0874017 netlist + ff4d743 flow,global route (flow estimate),-0.656,-97.561,0.007,7266,not run,not measured,not measured
r63_build_F3,f6762d0 netlist + ff4d743 flow,global route (flow estimate),-0.421,-28.446,-0.013,10801,not run,not measured,not measured
r63_build_M,81d6c8d,global route (flow estimate),-0.616,-51.738,0.008,6529,not run,not measured,not measured
r63_build_R,d2c3771,global route (flow estimate),-0.143,-0.991,not recorded,3042,not run,not measured,not measured
r63_build_P,d2c3771 without 7b56edf,global route (flow estimate),-1.078,-168.400,-0.131,8989,not run,not measured,not measured
r64_make_signoff,ea7798b,final (whole signoff),0.064,0,0.105,not measured,0,not recorded,not recorded
r65_trial_X1,4c75eff + limits pass in finish,final (signoff slack subset),-0.512,not measured,0.106,not measured,0,not measured,not measured
r65_trial_V1,4c75eff + delay cells moved,final (signoff slack subset),0.033,0,0.093,not measured,0,not measured,not measured
r65_trial_V3,4c75eff + repair_design in finish,final (signoff slack subset),-1.835,not measured,0.110,not measured,0,not measured,not measured
r65_trial_V4,4c75eff + finish ECO on all drivers,final (signoff slack subset),0.009,0,0.104,not measured,0,not measured,not measured
r65_trial_V10,4c75eff + finish ECO on new cells,final (signoff slack subset),-0.051,not measured,0.104,not measured,0,not measured,not measured
r65_trial_V9,routing-stage ECO + finish ECO,final (signoff slack subset),0.023,0,0.105,not measured,0,not measured,not measured
r65_trial_V11,V9 + marked cells held,final (signoff slack subset),0.041,0,0.108,not measured,0,not measured,not measured
r65_trial_V12,9f4c9cf,final (signoff slack subset),0.041,0,0.109,not measured,0,not measured,not measured
r66_make_signoff,449bbc1,final (whole signoff),0.0636,0,0.1055,not measured,0,1491340,54.4
r67_make_signoff,1a7bb7f,final (whole signoff),0.0406,0,0.1092,not measured,0,1492028,54.4
r67_trial_8544dba,8544dba (CI routed signoff),final (signoff slack subset),-0.0004,-0.0004,0.0967,not measured,0,1492114,not measured
r68_trial_a,f649cd5+ (twins at 0.42 ns before the balance),clock tree,-1.295,not measured,0.009,not run,not run,not measured,not measured
r68_trial_c,f649cd5+ (clock-stage repair margin 20% and wire limit),global route,-0.637,-31.95,-0.073,5280,not run,not measured,not measured
r68_trial_e,f649cd5+ (scan paths; clock stage wire limit and repeaters),routed repair (stopped in finish),-0.132,-0.54,0.082,5144,not run,not measured,not measured
r68_trial_f,f649cd5+ (trial e without clock repeaters),global route,-0.930,-7.47,0.087,6272,not run,not measured,not measured
r68_trial_g2,f649cd5+ (scan paths alone),global route,-0.419,-6.93,-0.027,3949,not run,not measured,not measured
r68_trial_g3,f649cd5+ (clock-stage changes of trial e alone),global route,-0.476,-5.66,-0.057,4072,not run,not measured,not measured
r68_trial_g4,f649cd5+ (shift-mode hold stage alone),global route,-0.163,-1.13,-0.051,3188,not run,not measured,not measured
r68_trial_h,f649cd5+ (g4 with routed changes),final (signoff slack subset),0.1233,0,0.0872,3188,0,not measured,not measured
r68_trial_p1,f649cd5+ (h with clock repeaters over 0.42 ns),routed (stopped),-0.580,-73.51,0.088,1938,not run,not measured,not measured
r68_trial_p2,f649cd5+ (h with clock repeaters over 0.45 ns),routed (stopped),-0.615,-49.18,0.050,3429,not run,not measured,not measured
r68_trial_r1,f649cd5+ (clock repeaters before the balance),global route,-0.263,not measured,not measured,8043,not run,not measured,not measured
r68_trial_q,d2e0ecc (flow of commits b37338f and d2e0ecc),final (signoff slack subset),0.1188,0,0.0856,3188,0,not measured,not measured
r69_make_signoff,f598787,final (whole signoff),0.1188,0,0.0856,3188,0,1491334,54.4
r70_trial_e,be1318a+ (matched levels; trial e of run 70),routed (routing stage),0.018,0,0.099,2225,0,not measured,not measured
r70_trial_j,be1318a+ (matched levels; trial j of run 70),final (signoff slack subset),-0.153,-0.708,0.082,3510,0,not measured,not measured
r70_trial_A,be1318a+ (matched levels; variant A of run 70),final (signoff slack subset),0.099,0,0.095,3244,0,not measured,not measured
r70_trial_B,be1318a+ (matched levels; variant B of run 70),final (signoff slack subset),0.076,0,0.098,3146,0,not measured,not measured
r70_trial_C,7649e3d (matched levels; variant C of run 70),final (signoff slack subset),-0.323,-0.323,0.097,3363,0,not measured,not measured
r70_trial_D,b2b5ae2 (matched levels; variant D of run 70),routed (stopped in the routed ECO),-0.352,-24.270,0.093,6469,not run,not measured,not measured
r70_trial_E,0520dfe (matched levels; variant E of run 70),final (signoff slack subset),0.136,0,0.051,3315,0,not measured,not measured
r70_trial_E2,0adf3b7 (matched levels; variant E with the finish stage's tree repeaters),final (signoff slack subset),0.136,0,0.052,3315,0,not measured,not measured
r71_make_signoff,e5b41bc,final (whole signoff),0.1356,0,0.0522,3315,0,1491931,54.4
r72_trial_T16,fd81a31 before its commit (fourth attempt; trial 16 of run 72),final (signoff slack subset),0.036,0,0.107,2399,not run,not measured,not measured
r72_trial_T17,fd81a31 before its commit (fourth attempt; trial 17 of run 72),final (signoff slack subset),0.168,0,0.104,2550,not run,not measured,not measured
r72_trial_T18,fd81a31 before its commit (fourth attempt; trial 18 of run 72),final (signoff slack subset),-0.055,not measured,0.043,3028,not run,not measured,not measured
r72_trial_T19,89bd5e0 before its commit (fourth attempt; trial 19 of run 72),final (signoff slack subset),0.003,0,0.043,3028,not run,not measured,not measured
r72_trial_T20,89bd5e0 before its commit (fourth attempt; trial 20 of run 72),final (signoff slack subset),0.168,0,0.104,2550,not run,not measured,not measured
r72_trial_T21,89bd5e0 (fourth attempt; trial 21 of run 72),final (signoff slack subset),0.112,0,0.097,2414,not run,not measured,not measured
r72_trial_T22F,967774e (fourth attempt; trial 22 with the finish stage of 967774e),final (signoff slack subset),0.228,0,0.090,2291,not run,not measured,not measured
r72_trial_T23,967774e with six children on level 4 (trial 23 of run 72),final (signoff slack subset),-0.478,-9.11,0.070,7521,not run,not measured,not measured
r73_make_signoff,967774e,final (whole signoff),0.2277,0,0.0900,2291,0,1496986,54.4
r74_t2_lanes6_auto_outline,44575ec (N = 6; outline automatic),placement,-8.138,-1219.08,0.647,not run,not run,not measured,62.9 (estimate at 2640.4 um)
r74_t2b_lanes6_frozen,44575ec (N = 6; outline 2585.2 um),clock stage (stopped),-22.292,-2643.40,0.627,not run,not run,not measured,65.5 (estimate)
r74_t3_lanes6_density090,44575ec (N = 6; density 0.90),clock stage (stopped),-26.026,-1997.37,0.632,not run,not run,not measured,65.5 (estimate)
r74_t4_lanes4_four_multipliers,44575ec with N = 4 (97622 cells),clock stage,-1.950,not measured,not measured,not run,not run,not measured,56.7 (estimate)
r74_t5_lanes4_density078,57efbaf,detailed route (stopped),-0.316,-0.544,0.005,41641,71517 (iteration 2),not measured,55.3 (estimate)
r74_t6_west_soft_blockage,57efbaf with a soft blockage on the west strip,clock stage,-11.653,not measured,not measured,not run,not run,not measured,55.3 (estimate)
r74_t7_72_density072,57efbaf with density 0.72,detailed route (stopped),0.137,not measured,not measured,20657,3363 (iteration 7),not measured,55.3 (estimate)
r74_t7_66_density066,57efbaf with density 0.66,ECO stage,-0.255,-9.585,0.095,14425,0,not measured,55.3 (estimate)
r74_t7_60_density060,57efbaf with density 0.60 (the flow of 063ea61),final (signoff slack subset),-0.0117,-0.0117,0.0632,8118,0,not measured,55.3 (estimate)
r74_t8_finish_aims,t7_60 with finish-stage aims of 0.40 and 0.42 ns,final (signoff slack subset),-0.0847,-0.1222,0.0703,8118,0,not measured,55.3 (estimate)
r74_t9a_finish_coupled_repair,t7_60 with a coupled design repair (slew margin 15%),final (signoff slack subset),-0.6209,not measured,0.0613,8118,0,not measured,55.3 (estimate)
r74_t9b_finish_coupled_repair,t7_60 with a coupled design repair (slew margin 10%),final (signoff slack subset),-1.3432,not measured,0.0639,8118,0,not measured,55.3 (estimate)
r74_t10_finish_repeat,t7_60 with the tree step repeated and a last pass after the antennas,final (signoff slack subset),-0.0177,-0.0177,0.0708,8118,0,not measured,55.3 (estimate)
r75_make_signoff,3560359,final (whole signoff),-0.01169,-0.01169,0.0632,8118,0,1557530,56.1
r77_closure_trial_b1,85a46e4+,final (sign-off slack and limits),-1.0345,not read,0.0808,not read,0,not read,not read
r77_closure_trial_c5a,85a46e4+,final (sign-off slack and limits),-0.99517,not read,0.0792,not read,0,not read,not read
r77_make_signoff,5494615,final (whole signoff),-0.63168,-17.98,0.08082,11387,0,1551290,55.8
r79_trial_A,a6f53ec+default synthesis effort,route (sign-off extractor on the routed database),-0.105,-0.394,not read,14778,0,not read,55.81
r79_trial_RD,1aa7de6+default synthesis effort,route (sign-off extractor on the routed database),-0.645,-7.402,not read,15134,0,not read,not read
r79_trial_H,5494615 routes+fbfd4b2,closure (its own reading before routing),-0.285,not read,0.076,11387,not read,not read,55.8
r79_trial_R0,1aa7de6,final (sign-off slack and limits),-0.55498,-4.843,not read,9718,0,not read,55.50
r79_trial_R1c,a28f571,final (this session's sign-off extractor reading),0.177,0,not read,9718,0,not read,55.50
r79_make_signoff,a28f571,final (whole signoff),0.17815,0,0.092674,9718,0,1558420,55.5
