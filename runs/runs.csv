run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
slice_first_layout,3_place,45.9,0.0,-9.6,,,3921
slice_first_layout,6_route,49.2,0.0,7.0,0,0,4226
top_first_placement,3_place,64.9,0.0,-25.7,,,1155
slice_first_synthesis,synthesis,2.2,0.0,,,,3198
top_first_synthesis,synthesis,6.7,0.0,,,,674
