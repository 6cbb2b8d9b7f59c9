run,date,commit,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,utilization_pct
00_previous,2026-12-23,3c66ad8,place,-2.96,-92.30,0.14,,,3594051,59
01_canceller_region,2026-12-24,3c66ad8+,place,-0.54,-0.95,0.14,,,3601124,59
02_reset_synchronisers,2026-12-24,3c66ad8+,place,-0.06,-0.06,0.14,,,3590932,59
03_first_route,2026-12-24,3c66ad8+,global route (failed),0.00,0.00,0.10,50637,,,
04_routability,2026-12-24,3c66ad8+,place,-0.75,-34.08,0.14,28902,,,
05_write_channels,2026-12-24,3c66ad8+,place,0.00,0.00,0.14,21844,,3607769,59
06_outline,2026-12-24,3c66ad8+,place,-0.21,-0.71,0.14,8860,,3617292,54
07_first_detailed_route,2026-12-24,3c66ad8+,detailed route (stopped),-3.97,,-0.07,15227,292,3656630,54
08_repair_on_global_routes,2026-12-24,3c66ad8+,detailed route (stopped),-3.61,,-0.22,14520,4405,,
09_regions_released,2026-12-24,3c66ad8+,place,0.00,0.00,0.14,,,3613642,53
10_first_clean_route,2026-12-24,3c66ad8+,final (extracted),0.26,0.00,-0.37,5460,132,,
11_routed,2026-12-24,3c66ad8+,final GDS,0.00,0.00,0.13,3513,0,3690281,55
12_rules_and_port_buffers,2026-12-24,3c66ad8+,final (extraction refused),0.23,0.00,0.10,5607,2,,
13_routed_final,2026-12-24,3c66ad8+,final GDS,0.22,0.00,0.14,3636,0,3709180,55
14_fixed_outline,2026-12-24,9a6cfdb,final (extracted),-0.94,,0.09,6587,3,3682394,56
15_signed_layout_first,2026-12-24,9c84c93,final GDS (sign-off run),0.21,0.00,0.10,4201,0,3680080,56
16_clock_trunk,2026-12-24,f403ff6,final (extracted),0.22,0.00,0.10,4615,0,3692159,56
17_npc_padding,2026-12-24,db4ad86,final GDS (sign-off run),0.21,0.00,0.10,3351,0,3692146,55
18_corrected_extraction,2026-12-24,f73a435,final (extracted),0.34,0.00,0.10,3961,0,3720508,55
19_clock_stubs_reroute,2026-12-24,9bbd682,final (sign-off slack and electrical),0.38,0.00,0.13,3961,0,3726119,55
19a_port_cells_in_channels,2026-12-24,f73a435+,global route (failed),,,,32542,,,
19b_channels_80um,2026-12-24,9bbd682+,global route,-1.76,,0.09,5830,,,
19c_lane_reach_200,2026-12-24,9bbd682+,global route,-3.17,,0.08,6682,,,
20_signoff,2026-12-24,51add45,final GDS (sign-off run),0.38,0.00,0.13,3961,0,3726213,55
21_release,2026-12-24,0a54cf0,final GDS (release run),0.38,0.00,0.13,3961,0,3726213,55
22_release_1_1,2026-12-25,3406db2,final GDS (release 1.1 run),0.23,0.00,0.10,7488,0,3747315,56
23_release_1_1,2026-12-25,4f0e52a,final GDS (release 1.1 run),0.30,0.00,0.11,8274,0,3744291,56
24_release_1_1,2026-12-25,7356445,final GDS (release 1.1 run),0.30,0.00,0.11,8628,0,3744291,56
25_release_1_1,2026-12-25,b7914f4,final GDS (release 1.1 run),0.29,0.00,0.11,10254,0,3743662,56
26_native_monitor,2026-12-25,bdd3e5b,final GDS,0.23,0.00,0.10,5658,0,3731109,55.43
27_sram_clock_gates,2026-12-25,f32ebb9,final GDS,0.23,0.00,0.10,5169,0,3720092,55.26
28_history_sub_rings,2026-12-25,fadadbe,final GDS,0.24,0.00,0.09,5423,0,3748519,55.69
29_reset_trees_and_spares,2026-12-25,d631223,clock tree,0.21,0.00,0.09,,,3718618,56
30_release_candidates,2026-12-26,d31141a,final GDS (c1),0.26,0.00,0.08,8389,0,3742012,55.59
31_release_candidates,2026-12-26,d31141a+,final GDS (c1b),0.22,0.00,0.10,6452,0,3731174,55.43
32_release_candidates,2026-12-26,67585fd,final GDS (c2),0.17,0.00,0.10,9280,0,3749097,55.70
33_release_candidates,2026-12-26,0be46f0,final GDS (c3),0.22,0.00,0.10,6452,0,3731174,55.43
34_release_2_0,2026-12-26,f30098d,whole sign-off (SIGNOFF PASS),0.22,0.00,0.10,6452,0,3731174,55.43
35_release_2_0,2026-12-26,dae6745,release run (SIGNOFF PASS; pins moved),0.22,0.00,0.10,6452,0,3731174,55.43
36_release_2_0,2026-12-26,175d43f,release run (stopped; antenna and electrical failed),0.06,0.00,0.07,10008,0,3740072,55.56
37_release_2_0,2026-12-26,2655012,release run,0.21,0.00,0.09,11917,0,3738655,55.54
38_release_2_0_mends,2026-12-26,bb28587,final GDS; sign-off slack and electrical (electrical failed),0.21,0.00,0.09,11917,0,3738848,
39_release_2_0_mends,2026-12-26,65f09de,whole sign-off (SIGNOFF PASS),0.00,0.00,0.09,8692,0,3754472,55.78
40_release_2_0_mends,2026-12-26,6e5c530,release run (SIGNOFF PASS),0.00,0.00,0.09,8692,0,3754472,55.78
41_release_2_0_mends,2026-12-26,6e5c530+,final GDS (trial t41a),0.00,0.00,0.09,10590,0,3749593,
41_release_2_0_mends,2026-12-26,6e5c530+,final GDS (trial t41b),-0.10,0.00,0.09,8080,0,3750037,
42_late_core_reset,2026-12-26,e9964ff+,final GDS; sign-off crossings failed,0.24,0.00,0.08,,0,,55.66
43_late_core_reset,2026-12-26,e9964ff+,final GDS; sign-off crossings and slack passed,0.10,0.00,0.07,10022,0,,55.73
44_late_core_reset,2026-12-26,e9964ff+,final GDS; sign-off crossings and slack failed,-0.19,-0.37,0.09,8592,0,,55.67
45_late_core_reset,2026-12-26,0329bb1,final GDS; sign-off crossings and slack passed,0.21,0.00,0.10,8675,0,,55.60
46_late_core_reset,2026-12-26,d536c7a,whole sign-off (electrical failed),0.21,0.00,0.08,8231,0,,55.69
47_late_core_reset,2026-12-26,6b963e6,whole sign-off (SIGNOFF PASS),0.29,0.00,0.10,8533,0,3746453,55.66
48_late_core_reset,2026-12-26,b91b9e6,release run (SIGNOFF PASS),0.29,0.00,0.10,8533,0,3746453,55.66
49_routed_clock_balance,2026-12-27,0d63592,whole sign-off (SIGNOFF PASS),0.29,0.00,0.08,8533,0,3746717,55.67
50_routed_clock_balance,2026-12-27,2ee97cd,release run (SIGNOFF PASS),0.29,0.00,0.08,8533,0,3746717,55.67
