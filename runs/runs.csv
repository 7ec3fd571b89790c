run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
p01_no_parasitics,2026-12-20,uncommitted,ecmp_partition,3_place,-30.2,-105.9,-14.7,0.10,,7301,14510
p01_with_parasitics,2026-12-20,uncommitted,ecmp_partition,3_place,-107.1,-1406.9,-1.9,0.10,,7295,14414
p02_outline_54pct,2026-12-20,uncommitted,ecmp_partition,2_floorplan,,,,,,,13142
p03_scan_data_on_d,2026-12-20,uncommitted,ecmp_partition,3_place,-68.4,-475.4,-2.3,0.10,,7345,14697
p03_scan_data_on_qn,2026-12-20,uncommitted,ecmp_partition,3_place,-65.2,-254.0,0.1,0.10,,7350,14750
p04_control_first,2026-12-20,uncommitted,ecmp_partition,3_place,-89.7,-748.0,-2.3,0.10,,7345,14697
p04_control_changed,2026-12-20,uncommitted,ecmp_partition,3_place,-35.2,-65.1,-4.8,0.10,,7352,14745
t01_grid_8p64,2026-12-20,uncommitted,ecmp_top,3_place,-209.1,-103202.2,-0.4,0.10,,57949,16790
t01_grid_1p728,2026-12-20,uncommitted,ecmp_top,3_place,-262.1,-141858.7,1.1,0.10,,58222,16721
c01_moved_pin,2026-12-20,uncommitted,ecmp_partition,check,,,,,,,14745
rebuild_partition,2026-12-20,uncommitted,ecmp_partition,3_place,-32.0,-58.7,-4.0,0.10,,7352,14741
rebuild_top,2026-12-20,uncommitted,ecmp_top,3_place,-255.8,-138018.3,1.1,0.10,,58223,16720
p05_kogge_stone,2026-12-20,0e29f07,ecmp_partition,3_place,19.0,0.0,-4.9,,,7356.5,14793
t02_kogge_stone,2026-12-20,0e29f07,ecmp_top,3_place,-91.1,-11214.9,0.7,,,,16036
t03_drop_register,2026-12-20,0e29f07,ecmp_top,3_place,-24.0,-7217.3,0.0,,,,
t04_band_register,2026-12-20,b1d43e4,ecmp_top,3_place,-12.3,-24.4,0.5,,,,
p05_member_pins_at_boundary,2026-12-20,uncommitted,ecmp_partition,5_2_route,,,,0,DRT-0255,,
p06_macro_tree,2026-12-20,uncommitted,ecmp_partition,5_1_grt,-37.8,-76.1,-23.4,0,,7599,17030
p06_gates_on_register_tree,2026-12-20,uncommitted,ecmp_partition,5_1_grt,-35.4,-35.4,0.4,0,,7594,17030
p07_scan_stitched,2026-12-20,uncommitted,ecmp_partition,3_place,12.6,0.0,-4.7,,,7357,14793
p08_srams_at_core_edge,2026-12-20,uncommitted,ecmp_partition,5_2_route,,,,0,55,,
p08_srams_on_pitch,2026-12-20,uncommitted,ecmp_partition,5_2_route,4.1,0.0,2.8,0,0,7611,17196
s01_partition_signoff,2026-12-20,uncommitted,ecmp_partition,signoff,5.0,0.0,3.2,0,0,7603,17181
t02_top_tree_builder_balance,2026-12-20,uncommitted,ecmp_top,4_1_cts,-386.6,-106576.4,-775.9,,,,
t02_top_chains_cut,2026-12-20,uncommitted,ecmp_top,4_1_cts,-261.5,-928.7,-405.3,,,,
s02_partition_signoff,2026-12-20,uncommitted,ecmp_partition,signoff,19.0,0.0,2.9,0,0,7611,17201
t03_top_grt,2026-12-20,uncommitted,ecmp_top,5_1_grt,-41.6,-1649.7,-172.0,0,,58550,18706
t03_top_final,2026-12-20,uncommitted,ecmp_top,6_final,-35.2,-592.8,-120.2,0,0,58556,18787
f01_flat_func_ss,2026-12-20,uncommitted,ecmp_top,flat,-11.2,-400.5,6.5,,,,
f01_flat_func_ff,2026-12-20,uncommitted,ecmp_top,flat,117.1,0.0,-20.5,,,,
f01_flat_shift_ss,2026-12-20,uncommitted,ecmp_top,flat,4939.7,0.0,-233.6,,,,
f01_flat_shift_ff,2026-12-20,uncommitted,ecmp_top,flat,4938.9,0.0,-183.1,,,,
c02_checks_on_bad_inputs,2026-12-20,uncommitted,both,check,,,,,,,
s03_top_signoff,2026-12-20,uncommitted,ecmp_top,signoff,-13.0,-534.6,-50.2,0,0,58556,18787
p09_straps_gates_grt,2026-12-21,46ac158,ecmp_partition,5_1_grt,2.1,0.0,7.3,0,,,17227
p09_straps_gates_final,2026-12-21,46ac158,ecmp_partition,6_final,17.6,0.0,5.5,0,0,7614,17243
s04_partition_gates_moved,2026-12-21,46ac158,ecmp_partition,signoff,17.7,0.0,5.5,0,0,7614,17243
p10_leaf_buffers_grt,2026-12-21,c828798,ecmp_partition,5_1_grt,-1.7,-2.6,0.0,0,,,17145
s04_partition_signoff_pass,2026-12-21,c828798,ecmp_partition,signoff,9.3,0.0,4.8,0,0,7609,17160
t04_top_both_corners_grt,2026-12-20,b1d43e4,ecmp_top,5_1_grt,-41.6,-1649.7,,0,,,18706
t04_top_ss_alone_grt,2026-12-21,uncommitted,ecmp_top,5_1_grt,-6.2,-65.5,,0,,,16800
t05_top_grt,2026-12-21,9df8362,ecmp_top,5_1_grt,-12.8,-12.8,8.6,0,,,17287
t05_top_final,2026-12-21,a4441d0,ecmp_top,6_final,-18.2,-121.0,13.4,0,0,58495,17939
s05_top_signoff,2026-12-21,a4441d0,ecmp_top,signoff,-17.5,-102.8,-1.5,0,,58495,17939
f02_flat_func_ss,2026-12-21,a4441d0,ecmp_top,flat,-43.3,-528.8,8.5,,,,
f02_flat_func_ff,2026-12-21,a4441d0,ecmp_top,flat,122.7,0.0,-1.5,,,,
f02_flat_shift_ss,2026-12-21,a4441d0,ecmp_top,flat,4946.2,0.0,-346.7,,,,
f02_flat_shift_ff,2026-12-21,a4441d0,ecmp_top,flat,4940.8,0.0,-243.2,,,,
m01_make_signoff_clean,2026-12-21,e03d071+111003d,both,signoff,-18.2,-102.8,-1.5,0,0,,
f03_flat_shift_ss,2026-12-21,a4441d0,ecmp_top,flat,4589.7,0.0,8.5,,,,
f03_flat_shift_ff,2026-12-21,a4441d0,ecmp_top,flat,4763.1,0.0,-1.5,,,,
p10_row_old_outline,2026-12-21,d6f92f4+,ecmp_partition,5_1_grt,4.8,0.0,5.2,0,,7189,17308
p10_column_pair,2026-12-21,d6f92f4+,ecmp_partition,5_1_grt,6.7,0.0,6.3,0,,7189,17655
p10_band,2026-12-21,d6f92f4+,ecmp_partition,5_1_grt,2.4,0.0,-17.8,0,,7189,17916
p10_column_pair_signoff_margin6,2026-12-21,3b86002,ecmp_partition,signoff,5.1,0.0,-5.6,0,0,13696,13868
p10_column_pair_signoff_first,2026-12-21,b8b58c4,ecmp_partition,signoff,13.3,0.0,4.4,0,0,13696,13868
p10_column_pair_signoff,2026-12-21,b8b58c4,ecmp_partition,signoff,8.9,0.0,10.0,0,0,13696,13868
t05_top_3p4_sram_north,2026-12-21,fe880d0-,ecmp_top,5_1_grt,,,,63,,78695,
t05_top_3p4_light_adjust,2026-12-21,fe880d0,ecmp_top,5_1_grt,-2409.1,,,0,,78695,
t05_top_3p55,2026-12-21,a7549be,ecmp_top,5_1_grt,4.7,0.0,7.1,0,,78872,17372
t05_top_3p6_scratch,2026-12-21,a7549be+,ecmp_top,5_1_grt,-12.2,-18.1,8.3,0,,,
s06_top_signoff,2026-12-21,c706833,ecmp_top,signoff,2.1,0.0,-12.3,0,0,78872,14443
f04_flat_func_ss,2026-12-21,c706833,ecmp_top,flat,-217.1,-1192.7,4.9,,,,
f04_flat_func_ff,2026-12-21,c706833,ecmp_top,flat,84.3,0.0,-12.3,,,,
f04_flat_shift_ss,2026-12-21,c706833,ecmp_top,flat,4762.8,0.0,4.9,,,,
f04_flat_shift_ff,2026-12-21,c706833,ecmp_top,flat,4848.8,0.0,-12.3,,,,
s06_top_signoff_eco2,2026-12-21,934e6f6,ecmp_top,signoff,2.2,0.0,11.9,0,0,78872,14443
f04_flat_func_ss_eco2,2026-12-21,934e6f6,ecmp_top,flat,-177.3,-385.3,8.8,,,,
f04_flat_func_ff_eco2,2026-12-21,934e6f6,ecmp_top,flat,82.3,0.0,-5.7,,,,
t06_top_grt_slew_bound,2026-12-21,3c539f8,ecmp_top,5_1_grt,-9.7,-18.2,7.2,0,,2517.7,18657
t06_top_eco_margin0,2026-12-21,3c539f8,ecmp_top,5_3_eco,-26.3,-368.0,14.7,,0,,19426
t06_top_eco_leaves,2026-12-21,68ab94f,ecmp_top,5_3_eco,-25.9,-308.5,-1.9,,0,2530.7,18800
s07_top_signoff_w3,2026-12-21,bf2b1d0,ecmp_top,signoff,13.8,0.0,-9.4,0,0,78872,14443
s07_top_signoff_w4,2026-12-21,2237740,ecmp_top,signoff,14.9,0.0,0.9,0,0,78872,14443
f05_flat_func_ss_w4,2026-12-21,2237740,ecmp_top,flat,2.8,0.0,11.9,,,,
f05_flat_func_ff_w4,2026-12-21,2237740,ecmp_top,flat,141.0,0.0,-8.6,,,,
t06_top_grt_reference,2026-12-21,d3af557,ecmp_top,5_1_grt,-4.4,-7.3,7.2,0,,2518.3,18666
t06_top_eco_drt1231,2026-12-21,d3af557,ecmp_top,5_3_eco,-37.8,-1166.6,-14.6,0,671,,
f05_flat_func_ss_w3,2026-12-21,bf2b1d0,ecmp_top,flat,2.2,0.0,-0.0,,,,
f05_flat_func_ff_w3,2026-12-21,bf2b1d0,ecmp_top,flat,141.0,0.0,-18.4,,,,
t07_top_signoff_w6,2026-12-21,73b38cc,ecmp_top,signoff,18.5,0.0,18.4,0,0,2707.3,21199
f06_flat_func_ss_w6,2026-12-21,73b38cc,ecmp_top,flat,-25.7,-120.0,24.2,,,,
f06_flat_func_ff_w6,2026-12-21,73b38cc,ecmp_top,flat,138.5,0.0,10.0,,,,
t07_top_signoff_w7,2026-12-21,a89761c,ecmp_top,signoff,16.5,0.0,18.6,0,0,2697.0,21064
f06_flat_func_ss_w7,2026-12-21,a89761c,ecmp_top,flat,-2.1,-4.1,24.2,,,,
f06_flat_func_ff_w7,2026-12-21,a89761c,ecmp_top,flat,144.4,0.0,6.9,,,,
m02_clean_73b38cc_partition,2026-12-21,73b38cc,ecmp_partition,signoff,1.2,0.0,7.4,0,0,2291.1,17360
m02_clean_73b38cc_top,2026-12-21,73b38cc,ecmp_top,6_final,-0.5,-0.7,25.8,0,0,,
m03_clean_a89761c_partition,2026-12-21,a89761c,ecmp_partition,6_final,6.8,0.0,9.9,0,0,2291.1,17360
m03_clean_a89761c_top,2026-12-21,a89761c,ecmp_top,5_3_eco,-24.3,-1777.7,17.1,0,,,
t07_top_eco_w8,2026-12-21,368ef5a,ecmp_top,5_3_eco,147.0,0.0,-30.5,0,,,
m04_clean_368ef5a_partition,2026-12-21,368ef5a,ecmp_partition,6_final,8.6,0.0,7.3,0,0,,
m04_clean_368ef5a_partition_signoff,2026-12-21,368ef5a,ecmp_partition,signoff,8.3,0.0,7.3,0,0,2289.4,17336
m04_clean_368ef5a_top_signoff,2026-12-21,368ef5a,ecmp_top,signoff,17.0,0.0,18.4,0,0,2715.5,21359
m04_clean_368ef5a_flat_func_ss,2026-12-21,368ef5a,ecmp_top,flat,3.6,0.0,21.7,,,,
m04_clean_368ef5a_flat_func_ff,2026-12-21,368ef5a,ecmp_top,flat,132.3,0.0,3.9,,,,
m04_release_be34013_partition,2026-12-22,be34013,ecmp_partition,signoff,8.3,0.0,7.3,0,0,2289.4,17336
m04_release_be34013_top,2026-12-22,be34013,ecmp_top,signoff,17.0,0.0,18.4,0,0,2715.5,21359
m05_clean_1fcf91a_partition,2026-12-22,1fcf91a,ecmp_partition,6_final,6.2,0.0,10.0,0,0,2289.9,17345
m05_clean_1fcf91a_top,2026-12-22,1fcf91a,ecmp_top,5_3_eco_p4,-32.6,-34.8,17.2,,,2726.0,21518
t08_rsz0074_pass4_retry,2026-12-22,43e0838,ecmp_top,5_3_eco_p4,,,,,0,2726.5,21521
r01_release_43e0838_partition,2026-12-22,43e0838,ecmp_partition,signoff,7.3,0.0,9.4,0,0,2290.3,17349
r01_release_43e0838_top,2026-12-22,43e0838,ecmp_top,signoff,3.8,0.0,17.3,0,0,2718.9,21396
r01_release_43e0838_flat_func_ss,2026-12-22,43e0838,ecmp_top,flat,0.7,0.0,25.4,,,,
r01_release_43e0838_flat_func_ff,2026-12-22,43e0838,ecmp_top,flat,138.7,0.0,3.4,,,,
t09_build_A_43e0838_partition,2026-12-22,43e0838,ecmp_partition,6_final,6.2,0.0,10.0,0,0,2289.9,17345
t09_build_B_43e0838_partition,2026-12-22,43e0838,ecmp_partition,6_final,7.8,0.0,10.0,0,0,2290.6,17347
t10_build_A2_03fd40b_partition,2026-12-22,03fd40b,ecmp_partition,6_final,16.2,0.0,9.9,0,0,2287.2,17305
t10_build_B2_03fd40b_partition,2026-12-22,03fd40b,ecmp_partition,6_final,16.2,0.0,9.9,0,0,2287.2,17305
t12_run_A_8832371_partition,2026-12-22,8832371,ecmp_partition,signoff,15.2,0.0,9.9,0,0,2287.2,17305
t12_run_A_8832371_top,2026-12-22,8832371,ecmp_top,signoff,17.7,0.0,15.7,0,0,2728.8,21506
t12_run_A_8832371_flat_func_ss,2026-12-22,8832371,ecmp_top,flat,8.2,0.0,25.7,,,,
t12_run_A_8832371_flat_func_ff,2026-12-22,8832371,ecmp_top,flat,150.1,0.0,-7.6,,,,
t13_relA_ffebaed_top_eco_p2,2026-12-23,ffebaed,ecmp_top,5_3_eco_p2_ss_before,-39.3,-4335.9,9.9,,,,
t13_relA_11d962c_top,2026-12-23,11d962c,ecmp_top,signoff_timing,-57.0,-2840.0,23.9,,,,
t13_relA_11d962c_flat_func_ss,2026-12-23,11d962c,ecmp_top,flat,-57.0,-2918.2,25.7,,,,
t13_relA_11d962c_flat_func_ff,2026-12-23,11d962c,ecmp_top,flat,157.5,0.0,7.6,,,,
t13_relI_5b8f248_partition,2026-12-23,5b8f248,ecmp_partition,signoff,15.2,0.0,9.9,0,0,2287.2,17305
t13_relI_5b8f248_top,2026-12-23,5b8f248,ecmp_top,signoff,-29.2,-79.2,15.2,0,0,2733.1,21561
t13_relI_5b8f248_flat_func_ss,2026-12-23,5b8f248,ecmp_top,flat,-25.3,-53.5,25.7,,,,
t13_relI_5b8f248_flat_func_ff,2026-12-23,5b8f248,ecmp_top,flat,150.2,0.0,3.9,,,,
t13_trial_f61a3ab_top,2026-12-23,f61a3ab,ecmp_top,6_final,16.5,0.0,26.6,,,,
t13_trial_f61a3ab_flat_func_ss,2026-12-23,f61a3ab,ecmp_top,flat,8.1,0.0,25.7,,,,
t13_trial_f61a3ab_flat_func_ff,2026-12-23,f61a3ab,ecmp_top,flat,151.2,0.0,4.9,,,,
t13_relK_f61a3ab_partition,2026-12-23,f61a3ab,ecmp_partition,signoff,15.2,0.0,9.9,0,0,2287.2,17305
t13_relK_f61a3ab_top,2026-12-23,f61a3ab,ecmp_top,signoff,16.5,0.0,15.4,0,0,2729.7,21514
t13_relK_f61a3ab_flat_func_ss,2026-12-23,f61a3ab,ecmp_top,flat,8.1,0.0,25.7,,,,
t13_relK_f61a3ab_flat_func_ff,2026-12-23,f61a3ab,ecmp_top,flat,151.2,0.0,4.9,,,,
t13_relN_151319b_partition,2026-12-23,151319b,ecmp_partition,signoff,15.2,0.0,9.9,0,0,2287.2,17305
t13_relN_151319b_top,2026-12-23,151319b,ecmp_top,signoff,16.5,0.0,15.4,0,0,2729.7,21514
t13_relN_151319b_flat_func_ss,2026-12-23,151319b,ecmp_top,flat,8.1,0.0,25.7,,,,
t13_relN_151319b_flat_func_ff,2026-12-23,151319b,ecmp_top,flat,151.2,0.0,4.9,,,,
t14_relP_43e0838_partition_eco,2026-12-23,43e0838,ecmp_partition,5_3_eco,,,,,0,2290.6,17347
t14_relQ_43e0838_partition_eco,2026-12-23,43e0838,ecmp_partition,5_3_eco,,,,,0,2290.6,17347
t14_relQ_edge_step_route,2026-12-23,aee2f2a,ecmp_partition,5_3_eco,,,,,0,,
t14_relR_aee2f2a_partition,2026-12-23,aee2f2a,ecmp_partition,signoff,15.2,0.0,9.9,0,0,2287.2,17305
t14_relR_aee2f2a_top,2026-12-23,aee2f2a,ecmp_top,signoff,16.5,0.0,15.4,0,0,2729.7,21514
t14_relR_aee2f2a_flat_func_ss,2026-12-23,aee2f2a,ecmp_top,flat,8.1,0.0,25.7,,,,
t14_relR_aee2f2a_flat_func_ff,2026-12-23,aee2f2a,ecmp_top,flat,151.2,0.0,4.9,,,,
t14_relS_aee2f2a_partition,2026-12-23,aee2f2a,ecmp_partition,signoff,15.2,0.0,9.9,0,0,2287.2,17305
t14_relS_aee2f2a_top,2026-12-23,aee2f2a,ecmp_top,signoff,16.5,0.0,15.4,0,0,2729.7,21514
t16_macro_gates_hung_nearby,2026-12-23,uncommitted,ecmp_partition,4_cts,7.8,0.0,-0.8,,,2178.2,16224
t16_macro_gates_hung_nearby,2026-12-23,uncommitted,ecmp_partition,5_1_grt,-5.3,-5.3,-7.7,0,,2195.1,16449
t16_macro_gates_two_levels,2026-12-23,uncommitted,ecmp_partition,4_cts,7.4,0.0,0.3,,,2157.6,15954
t16_macro_gates_two_levels,2026-12-23,uncommitted,ecmp_partition,5_1_grt,-1.8,-1.8,0.1,0,,2159.4,15976
t16_macro_gates_two_levels,2026-12-23,uncommitted,ecmp_partition,6_final,12.9,0.0,8.0,0,0,2171.7,16135
t16_macro_gates_two_levels_top,2026-12-23,uncommitted,ecmp_top,4_cts,6.2,0.0,0.1,,,2473.8,18398
t16_macro_gates_two_levels_top,2026-12-23,uncommitted,ecmp_top,5_1_grt,-1.9,-3.4,0.0,0,,2480.4,18468
t16_drivers_upsized,2026-12-23,uncommitted,ecmp_partition,4_cts,3.8,0.0,-0.2,,,2159.7,15937
t16_drivers_upsized,2026-12-23,uncommitted,ecmp_partition,5_1_grt,1.5,0.0,2.2,0,,2161.1,15953
t17_relT_a455c9b_partition,2026-12-23,a455c9b,ecmp_partition,signoff,14.2,0.0,7.7,0,0,2173.2,16107
t17_relT_a455c9b_top,2026-12-23,a455c9b,ecmp_top,signoff,16.5,0.0,25.0,0,0,2631.5,20459
t17_relT_a455c9b_flat_func_ss,2026-12-23,a455c9b,ecmp_top,flat,8.8,0.0,27.9,,,,
t17_relT_a455c9b_flat_func_ff,2026-12-23,a455c9b,ecmp_top,flat,142.6,0.0,7.7,,,,
t17_relU_a455c9b_partition,2026-12-23,a455c9b,ecmp_partition,signoff,14.2,0.0,7.7,0,0,2173.2,16107
t17_relU_a455c9b_top,2026-12-23,a455c9b,ecmp_top,signoff,16.5,0.0,25.0,0,0,2631.5,20459
t16_restitch_odb_removal,2026-12-23,uncommitted,ecmp_partition,4_cts,,,,,,,
t16_restitch_parasitics_state,2026-12-23,uncommitted,ecmp_partition,4_cts,,,,,,,
t16_scan_enable_no_port_buffer,2026-12-23,uncommitted,ecmp_partition,4_cts,,,,,,,
t18_relV_dc78b41_partition,2026-12-24,dc78b41,ecmp_partition,signoff,14.2,0.0,7.7,0,0,2173.2,16107
t18_relV_dc78b41_top,2026-12-24,dc78b41,ecmp_top,signoff,15.9,0.0,25.0,0,0,2630.4,20455
t18_relV_dc78b41_flat_func_ss,2026-12-24,dc78b41,ecmp_top,flat,8.9,0.0,27.9,,,,
t18_relV_dc78b41_flat_func_ff,2026-12-24,dc78b41,ecmp_top,flat,142.8,0.0,7.7,,,,
t18_hb_partition_cts,2026-12-24,39f72d5,ecmp_partition,4_cts,3.0,0.0,0.0,,,2143.9,15613
t18_relW_e517123_partition,2026-12-24,e517123,ecmp_partition,signoff,9.7,0.0,10.0,0,0,2155.7,15720
t18_relW_e517123_top,2026-12-24,e517123,ecmp_top,signoff,16.0,0.0,8.6,0,0,2493.4,18500
t18_relW_e517123_flat_func_ss,2026-12-24,e517123,ecmp_top,flat,0.0,0.0,23.5,,,,
t18_relW_e517123_flat_func_ff,2026-12-24,e517123,ecmp_top,flat,143.3,0.0,-2.5,,,,
t18_leaf_floor_latest_pin,2026-12-24,uncommitted,ecmp_top,5_3_eco,,,,,,,
t18_leaf_floor_19b858a_pass0,2026-12-24,19b858a,ecmp_top,5_3_eco,,,,,,,
t18_hold2_54997c7_top,2026-12-24,54997c7,ecmp_top,signoff,15.7,0.0,8.6,0,0,2504.1,18605
t18_hold2_54997c7_flat_func_ss,2026-12-24,54997c7,ecmp_top,flat,-0.1,-0.1,23.7,,,,
t18_hold2_54997c7_flat_func_ff,2026-12-24,54997c7,ecmp_top,flat,143.7,0.0,6.5,,,,
t18_eco_repair_hold_freed_paths,2026-12-24,39f72d5,ecmp_top,5_2_route,,,,,,,
t18_sram_gate_hang_est0104,2026-12-24,uncommitted,ecmp_top,5_2_route,,,,,,,
t19_pmargin_partition_eco,2026-12-24,c6def34,ecmp_partition,6_final,22.2,0.0,10.0,,,,
t19_skew3a_top,2026-12-24,uncommitted,ecmp_top,6_final,9.0,0.0,28.5,,,,
t19_skew3b_top_pass,2026-12-24,c6def34,ecmp_top,5_3_eco,,,,,,,
t19_relX_c6def34,2026-12-24,c6def34,ecmp_top,5_3_eco,,,,,,,
t19_relY_d2d188a_partition,2026-12-24,d2d188a,ecmp_partition,signoff,22.4,0.0,10.0,0,0,2155.7,15720
t19_relY_d2d188a_top,2026-12-24,d2d188a,ecmp_top,signoff,11.0,0.0,2.5,0,0,2523.6,18699
t19_relY_d2d188a_flat_func_ss,2026-12-24,d2d188a,ecmp_top,flat,-3.2,-4.8,16.9,,,,
t19_relY_d2d188a_flat_func_ff,2026-12-24,d2d188a,ecmp_top,flat,143.1,0.0,1.4,,,,
t19_relZ_d2d188a,2026-12-24,d2d188a,ecmp_top,signoff,11.0,0.0,2.5,0,0,2523.6,18699
t20_relAA_2786ff0_partition,2026-12-25,2786ff0,ecmp_partition,signoff,22.4,0.0,10.0,0,0,2155.7,15720
t20_relAA_2786ff0_top,2026-12-25,2786ff0,ecmp_top,signoff,14.7,0.0,10.4,0,0,2538.5,18954
t20_relAA_2786ff0_flat_func_ss,2026-12-25,2786ff0,ecmp_top,flat,-1.9,-2.3,21.1,,,,
t20_relAA_2786ff0_flat_func_ff,2026-12-25,2786ff0,ecmp_top,flat,147.6,0.0,-13.6,,,,
t20_relAB_2786ff0_top,2026-12-25,2786ff0,ecmp_top,signoff,14.7,0.0,10.4,0,0,2538.5,18954
t20_relAC_88d9af9_partition,2026-12-25,88d9af9,ecmp_partition,signoff,22.4,0.0,10.0,0,0,2155.7,15720
t20_relAC_88d9af9_top,2026-12-25,88d9af9,ecmp_top,signoff,16.2,0.0,10.1,0,0,2520.2,18833
t20_relAC_88d9af9_flat_func_ss,2026-12-25,88d9af9,ecmp_top,flat,-1.8,-2.2,19.4,,,,
t20_relAC_88d9af9_flat_func_ff,2026-12-25,88d9af9,ecmp_top,flat,146.1,0.0,-1.3,,,,
t21_relAD_9187c84_partition,2026-12-25,9187c84,ecmp_partition,signoff,22.4,0.0,10.0,0,0,2155.7,15720
t21_relAD_9187c84_top,2026-12-25,9187c84,ecmp_top,signoff,16.2,0.0,10.1,0,0,2526.5,18896
t21_relAD_9187c84_flat_func_ss,2026-12-25,9187c84,ecmp_top,flat,-2.7,-4.0,17.6,,,,
t21_relAD_9187c84_flat_func_ff,2026-12-25,9187c84,ecmp_top,flat,146.4,0.0,2.9,,,,
t21_relAD_9187c84_flat_shift_ss,2026-12-25,9187c84,ecmp_top,flat,4722.1,0.0,17.6,,,,
t21_relAD_9187c84_flat_shift_ff,2026-12-25,9187c84,ecmp_top,flat,4822.9,0.0,2.9,,,,
t21_relAE_76832c9_partition,2026-12-25,76832c9,ecmp_partition,signoff,22.4,0.0,10.0,0,0,2155.7,15720
t21_relAE_76832c9_top,2026-12-25,76832c9,ecmp_top,signoff,16.2,0.0,10.1,0,0,2526.5,18896
t21_relAE_76832c9_flat_func_ss,2026-12-25,76832c9,ecmp_top,flat,-2.7,-4.0,17.6,,,,
t21_relAE_76832c9_flat_func_ff,2026-12-25,76832c9,ecmp_top,flat,146.4,0.0,2.9,,,,
