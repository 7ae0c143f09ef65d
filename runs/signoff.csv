name,figure,value
cervia_slice,bench_beats_per_kcycle,1000
cervia_slice,bench_cycles,69242
cervia_slice,cell_area_um2,4333.48
cervia_slice,core_area_um2,14594
cervia_slice,die_area_um2,15676.4
cervia_slice,excepted_endpoints,0
cervia_slice,exceptions,2
cervia_slice,hold_slack_ns,0.008537
cervia_slice,period_ns,1
cervia_slice,power_mw,43.9308
cervia_slice,setup_slack_ns,0.110686
cervia_slice,synth_cells,26510
cervia_slice,timed_endpoints,21588
cervia_slice,wire_length_um,201460
