name,figure,value
cervia_slice,bench_beats_per_kcycle,1000
cervia_slice,bench_cycles,69242
cervia_slice,cell_area_um2,4362.06
cervia_slice,core_area_um2,14551.1
cervia_slice,die_area_um2,15631.6
cervia_slice,excepted_endpoints,0
cervia_slice,exceptions,2
cervia_slice,hold_slack_ns,0.009705
cervia_slice,period_ns,1
cervia_slice,power_mw,43.9367
cervia_slice,setup_slack_ns,0.047076
cervia_slice,synth_cells,26274
cervia_slice,timed_endpoints,21588
cervia_slice,wire_length_um,199602
cervia_slice_b,bench_beats_per_kcycle,1000
cervia_slice_b,bench_cycles,69242
cervia_slice_b,cell_area_um2,4363.47
cervia_slice_b,core_area_um2,14551.1
cervia_slice_b,die_area_um2,15631.6
cervia_slice_b,excepted_endpoints,0
cervia_slice_b,exceptions,2
cervia_slice_b,hold_slack_ns,0.004705
cervia_slice_b,period_ns,1
cervia_slice_b,power_mw,43.9367
cervia_slice_b,setup_slack_ns,0.047079
cervia_slice_b,synth_cells,26274
cervia_slice_b,timed_endpoints,21588
cervia_slice_b,wire_length_um,199645
cervia_slice_g11,bench_beats_per_kcycle,1000
cervia_slice_g11,bench_cycles,75339
cervia_slice_g11,cell_area_um2,4751.04
cervia_slice_g11,core_area_um2,14551.1
cervia_slice_g11,die_area_um2,15631.6
cervia_slice_g11,excepted_endpoints,0
cervia_slice_g11,exceptions,2
cervia_slice_g11,hold_slack_ns,0.008869
cervia_slice_g11,period_ns,0.909
cervia_slice_g11,power_mw,46.7833
cervia_slice_g11,setup_slack_ns,0.044788
cervia_slice_g11,synth_cells,26681
cervia_slice_g11,timed_endpoints,21588
cervia_slice_g11,wire_length_um,207529
cervia_top,bench_beats_per_kcycle,1000
cervia_top,bench_cycles,69242
cervia_top,cell_area_um2,1146.24
cervia_top,core_area_um2,86388.2
cervia_top,die_area_um2,89846.4
cervia_top,excepted_endpoints,584
cervia_top,exceptions,18
cervia_top,hold_slack_ns,0.009388
cervia_top,max_delays_ns,1
cervia_top,period_ns,1
cervia_top,power_mw,193.344
cervia_top,setup_slack_ns,0.09587
cervia_top,synth_cells,4488
cervia_top,timed_endpoints,8186
cervia_top,wire_length_um,130969
cervia_top_b,bench_beats_per_kcycle,1000
cervia_top_b,bench_cycles,69242
cervia_top_b,cell_area_um2,1146.29
cervia_top_b,core_area_um2,86388.2
cervia_top_b,die_area_um2,89846.4
cervia_top_b,excepted_endpoints,584
cervia_top_b,exceptions,18
cervia_top_b,hold_slack_ns,0.005047
cervia_top_b,max_delays_ns,1
cervia_top_b,period_ns,1
cervia_top_b,power_mw,193.344
cervia_top_b,setup_slack_ns,0.095927
cervia_top_b,synth_cells,4488
cervia_top_b,timed_endpoints,8186
cervia_top_b,wire_length_um,130969
cervia_top_g11,bench_beats_per_kcycle,1000
cervia_top_g11,bench_cycles,75339
cervia_top_g11,cell_area_um2,1374.11
cervia_top_g11,core_area_um2,86388.2
cervia_top_g11,die_area_um2,89846.4
cervia_top_g11,excepted_endpoints,584
cervia_top_g11,exceptions,18
cervia_top_g11,hold_slack_ns,0.012461
cervia_top_g11,max_delays_ns,0.909
cervia_top_g11,period_ns,0.909
cervia_top_g11,power_mw,205.914
cervia_top_g11,setup_slack_ns,0.014222
cervia_top_g11,synth_cells,4447
cervia_top_g11,timed_endpoints,8186
cervia_top_g11,wire_length_um,136460
cervia_top_g11_a1,bench_beats_per_kcycle,1000
cervia_top_g11_a1,bench_cycles,75339
cervia_top_g11_a1,cell_area_um2,1339.97
cervia_top_g11_a1,core_area_um2,86388.2
cervia_top_g11_a1,die_area_um2,89846.4
cervia_top_g11_a1,excepted_endpoints,584
cervia_top_g11_a1,exceptions,18
cervia_top_g11_a1,hold_slack_ns,0.005887
cervia_top_g11_a1,max_delays_ns,0.909
cervia_top_g11_a1,period_ns,0.909
cervia_top_g11_a1,power_mw,205.999
cervia_top_g11_a1,setup_slack_ns,0.055846
cervia_top_g11_a1,synth_cells,4456
cervia_top_g11_a1,timed_endpoints,8194
cervia_top_g11_a1,wire_length_um,132548
cervia_top_g11_m1,bench_beats_per_kcycle,1000
cervia_top_g11_m1,bench_cycles,75339
cervia_top_g11_m1,cell_area_um2,1255.62
cervia_top_g11_m1,core_area_um2,86388.2
cervia_top_g11_m1,die_area_um2,89846.4
cervia_top_g11_m1,excepted_endpoints,560
cervia_top_g11_m1,exceptions,18
cervia_top_g11_m1,hold_slack_ns,0.007186
cervia_top_g11_m1,max_delays_ns,0.909
cervia_top_g11_m1,period_ns,0.909
cervia_top_g11_m1,power_mw,205.792
cervia_top_g11_m1,setup_slack_ns,-1.50997
cervia_top_g11_m1,synth_cells,4472
cervia_top_g11_m1,timed_endpoints,8162
cervia_top_g11_m1,wire_length_um,140306
