run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_first_layout,3_place,45.9,0.0,-9.6,,,3921
slice_first_layout,6_route,49.2,0.0,7.0,0,0,4226
top_first_placement,3_place,64.9,0.0,-25.7,,,1155
slice_first_synthesis,synthesis,2.2,0.0,,,,3198
top_first_synthesis,synthesis,6.7,0.0,,,,674
slice_stepping_b_eco_first,7_eco,-59.1,-7872.8,5.0,,0,4229
slice_stepping_b_eco_constant_nets,7_eco,77.9,0.0,5.6,,0,4335
slice_stepping_b_eco_first_pair,7_eco,66.2,0.0,7.0,,0,4392
top_stepping_b_eco_first_pair,7_eco,27.6,0.0,5.4,,0,1123
slice_stepping_b_eco_second_pair,7_eco,99.6,0.0,5.5,,0,4334
top_stepping_b_eco_second_pair,7_eco,85.1,0.0,5.2,,0,1177
slice_second_layout,3_place,139.7,0.0,-9.9,,,4204
slice_second_layout,4_cts,111.4,0.0,5.5,,,4314
slice_second_layout,5_groute,93.4,0.0,9.1,0,,4331
slice_second_layout,6_route,99.5,0.0,8.2,0,0,4331
slice_second_layout,signoff,110.7,0.0,8.5,,0,4333
top_first_layout,3_place,124.5,0.0,-4.6,,,1097
top_first_layout,4_cts,12.9,0.0,8.0,,,1121
top_first_layout,5_groute,93.0,0.0,9.8,0,,1171
top_first_layout,6_route,84.0,0.0,6.7,0,0,1171
top_first_layout,signoff,91.1,0.0,6.2,,0,1175
slice_third_layout,3_place,71.3,0.0,-10.2,,,4209
slice_third_layout,4_cts,29.7,0.0,5.7,,,4318
slice_third_layout,5_groute,30.4,0.0,11.1,0,,4360
slice_third_layout,6_route,36.8,0.0,10.2,0,0,4360
top_second_layout,3_place,85.5,0.0,-3.7,,,1111
top_second_layout,4_cts,21.2,0.0,9.0,,,1123
top_second_layout,5_groute,58.7,0.0,11.4,0,,1157
top_second_layout,6_route,29.5,0.0,11.3,0,0,1157
slice_third_layout,signoff,47.1,0.0,9.7,,0,4362
slice_stepping_b_third_layout,7_eco,36.9,0.0,5.2,,0,4361
top_stepping_b_third_layout,7_eco,29.6,0.0,6.3,,0,1157
slice_stepping_b_third_layout,signoff,47.1,0.0,4.7,,,4363
top_stepping_b_third_layout,signoff,79.0,0.0,6.2,,,1161
top_third_layout,signoff,79.0,0.0,11.2,,,1161
top_fourth_layout,3_place,85.7,0.0,-5.1,,,1106
top_fourth_layout,4_cts,10.5,0.0,9.7,,,1120
top_fourth_layout,5_groute,48.6,0.0,10.3,0,,1137
top_fourth_layout,6_route,23.0,0.0,10.3,0,0,1137
slice_stepping_b_fourth_layout,7_eco,36.9,0.0,5.2,,0,4363
top_stepping_b_fourth_layout,7_eco,23.0,0.0,5.3,,0,1141
slice_third_layout,signoff,47.1,0.0,9.7,,0,4362
top_fourth_layout,signoff,71.3,0.0,10.4,,0,1141
slice_stepping_b_fourth_layout,signoff,47.1,0.0,4.7,,0,4363
top_stepping_b_fourth_layout,signoff,71.3,0.0,5.4,,0,1141
slice_stepping_b_near_legalization,7_eco,36.9,0.0,5.2,,0,4363
slice_third_layout,signoff,47.1,0.0,9.7,,0,4362
top_fourth_layout,signoff,71.3,0.0,10.4,,0,1141
slice_stepping_b_near_legalization,signoff,47.1,0.0,4.7,,0,4363
top_stepping_b_fourth_layout,signoff,71.3,0.0,5.4,,0,1141
fifth_whole_signoff_slice,signoff,47.1,0.0,9.7,0,0,4362
fifth_whole_signoff_top,signoff,71.3,0.0,10.4,0,0,1141
fifth_whole_signoff_slice_b,signoff,47.1,0.0,4.7,,0,4363
fifth_whole_signoff_top_b,signoff,71.3,0.0,5.4,,0,1141
slice_strap_pitch,6_route,109.1,0.0,11.2,0,0,4300
grade_first_layouts_slice,3_place,59.6,0.0,-15.1,,,4609
grade_first_layouts_slice,6_route,32.8,0.0,9.2,0,0,4748
grade_first_layouts_top,3_place,75.8,0.0,-12.7,,,1238
grade_first_layouts_top,6_route,44.2,0.0,6.8,0,0,1251
grade_signoff_slice,signoff,44.8,0.0,8.9,0,0,4751
grade_signoff_top,signoff,39.8,0.0,7.2,0,0,1256
sixth_whole_signoff_slice_g11,signoff,44.8,0.0,8.9,0,0,4751
sixth_whole_signoff_top_g11,signoff,39.8,0.0,7.2,0,0,1256
release_1_2_m1,7_route,-1636.1,-2374.0,6.8,,0,1251
release_1_2_a1,7_patch,44.2,0.0,6.8,,0,1254
seventh_whole_signoff_top_g11_m1,signoff,-1510.0,-2153.0,7.2,0,0,1256
seventh_whole_signoff_top_g11_a1,signoff,39.8,0.0,7.2,0,0,1258
release_1_2_a1_logic_without_spares,7_patch,44.2,0.0,6.8,,0,1254
release_1_2_a1_spare_plan,7_patch,44.2,0.0,6.8,,0,1282
release_1_2_trial_a,7_route,-102.2,-134.3,6.8,,0,1280
release_1_2_trial_b,7_route,44.2,0.0,6.8,,0,1280
release_1_2_trial_a_next_plan,7_route,15.1,0.0,6.8,,0,1298
eighth_whole_signoff_top_g11_m1,signoff,-1510.0,-2153.0,7.2,0,0,1256
eighth_whole_signoff_top_g11_a1,signoff,39.6,0.0,7.2,0,0,1291
release_1_3_first_mend_top_g11_a1,6_route,24.5,0.0,7.7,0,0,1266
release_1_3_first_mend_top_g11,6_route,28.3,0.0,7.6,0,0,1275
release_1_3_tree_settings_top_g11,6_route,-1.0,-1.0,7.4,0,0,1273
release_1_3_root_flavour_top_g11,6_route,33.9,0.0,10.0,0,0,1284
release_1_3_late_tree_left_top_g11,6_route,31.4,0.0,10.0,0,0,1289
ninth_whole_signoff_slice,signoff,47.1,0.0,9.7,0,0,4362
ninth_whole_signoff_top,signoff,51.1,0.0,8.9,0,0,1176
ninth_whole_signoff_slice_b,signoff,47.1,0.0,4.7,0,0,4363
ninth_whole_signoff_top_b,signoff,51.1,0.0,4.6,0,0,1177
ninth_whole_signoff_slice_g11,signoff,44.8,0.0,8.9,0,0,4751
ninth_whole_signoff_top_g11,signoff,39.8,0.0,9.9,0,0,1293
ninth_whole_signoff_top_g11_a1,signoff,58.3,0.0,7.2,0,0,1332
release_1_4_bridge_flush_top,6_route,44.8,0.0,9.3,,0,1142
release_1_4_bridge_flush_top_b,7_eco,44.8,0.0,5.8,,0,1142
release_1_4_bridge_flush_top_g11,6_route,-6.6,-19.6,6.7,,0,1369
release_1_4_bridge_flush_top_g11_a1,6_route,53.9,0.0,5.6,,0,1309
tenth_whole_signoff_slice,signoff,47.1,0.0,9.7,0,0,4362
tenth_whole_signoff_top,signoff,95.9,0.0,9.4,0,0,1146
tenth_whole_signoff_slice_b,signoff,47.1,0.0,4.7,0,0,4363
tenth_whole_signoff_top_b,signoff,95.9,0.0,5.0,0,0,1146
tenth_whole_signoff_slice_g11,signoff,44.8,0.0,8.9,0,0,4751
tenth_whole_signoff_top_g11,signoff,52.2,0.0,9.0,0,0,1374
tenth_whole_signoff_top_g11_a1,signoff,55.8,0.0,5.9,0,0,1340
tenth_whole_flat_top_g11,flat,-21.5,,-0.8,,,
release_1_4_close_root_scan_hold,7_close,17.7,0.0,12.8,,0,1373
release_1_4_close_root_scan_hold_flat,flat,-5.2,,,,,
release_1_4_close_setup_margin,7_close,35.2,0.0,12.8,,0,1373
release_1_4_close_setup_margin_flat,flat,12.6,,-0.8,,,
release_1_4_close_early_input,7_close,10.8,0.0,12.8,,0,1374
release_1_4_close_every_round_routed,7_close,10.4,0.0,12.8,,0,1374
release_1_4_close_every_round_routed_signoff,signoff,14.2,0.0,12.5,0,,1374
release_1_4_close_every_round_routed_flat,flat,12.5,,5.8,,,
eleventh_whole_signoff_slice,signoff,47.1,0.0,9.7,0,0,4362
eleventh_whole_signoff_top,signoff,95.9,0.0,9.4,0,0,1146
eleventh_whole_signoff_slice_b,signoff,47.1,0.0,4.7,0,0,4363
eleventh_whole_signoff_top_b,signoff,95.9,0.0,5.0,0,0,1146
eleventh_whole_signoff_slice_g11,signoff,44.8,0.0,8.9,0,0,4751
eleventh_whole_signoff_top_g11,signoff,14.2,0.0,12.5,0,0,1374
eleventh_whole_signoff_top_g11_a1,signoff,55.8,0.0,5.9,0,0,1340
eleventh_whole_flat_top_g11,flat,12.5,,5.8,,,
