name,figure,value
rat_slice,bench_full_end_ns,1022.16
rat_slice,bench_full_start_ns,188.158
rat_slice,bench_idle_end_ns,1967.08
rat_slice,bench_idle_start_ns,1049.68
rat_slice,bench_ops_per_kcycle,10000
rat_slice,cell_area_um2,3564.81
rat_slice,core_area_um2,7280.09
rat_slice,die_area_um2,8455.93
rat_slice,excepted_endpoints,0
rat_slice,exceptions,2
rat_slice,hold_slack_ns,0.005829
rat_slice,period_ns,0.8333
rat_slice,power_mw,25.1353
rat_slice,setup_slack_ns,0.010592
rat_slice,synth_cells,21730
rat_slice,timed_endpoints,12908
rat_slice,wire_length_um,250170
rat_slice_eco,bench_full_end_ns,1022.16
rat_slice_eco,bench_full_start_ns,188.158
rat_slice_eco,bench_idle_end_ns,1967.08
rat_slice_eco,bench_idle_start_ns,1049.68
rat_slice_eco,bench_ops_per_kcycle,10000
rat_slice_eco,cell_area_um2,3565.77
rat_slice_eco,core_area_um2,7280.09
rat_slice_eco,die_area_um2,8455.93
rat_slice_eco,eco_cells_changed,7
rat_slice_eco,excepted_endpoints,0
rat_slice_eco,exceptions,2
rat_slice_eco,hold_slack_ns,0.005825
rat_slice_eco,period_ns,0.8333
rat_slice_eco,power_mw,25.1357
rat_slice_eco,setup_slack_ns,0.009577
rat_slice_eco,synth_cells,21522
rat_slice_eco,timed_endpoints,12908
rat_slice_eco,wire_length_um,250272
rat_top,bench_full_end_ns,1022.16
rat_top,bench_full_start_ns,188.158
rat_top,bench_idle_end_ns,1967.08
rat_top,bench_idle_start_ns,1049.68
rat_top,bench_ops_per_kcycle,10000
rat_top,cell_area_um2,5119.17
rat_top,core_area_um2,90942.8
rat_top,die_area_um2,90942.8
rat_top,excepted_endpoints,312
rat_top,exceptions,14
rat_top,hold_slack_ns,0.00918
rat_top,max_delays_ns,3.3333
rat_top,period_ns,0.8333
rat_top,power_mw,221.455
rat_top,setup_slack_ns,0.01724
rat_top,synth_cells,17445
rat_top,timed_endpoints,25718
rat_top,wire_length_um,1.05708e+06
rat_top_eco,bench_full_end_ns,1022.16
rat_top_eco,bench_full_start_ns,188.158
rat_top_eco,bench_idle_end_ns,1967.08
rat_top_eco,bench_idle_start_ns,1049.68
rat_top_eco,bench_ops_per_kcycle,10000
rat_top_eco,cell_area_um2,5122.29
rat_top_eco,core_area_um2,90942.8
rat_top_eco,die_area_um2,90942.8
rat_top_eco,eco_cells_changed,16
rat_top_eco,excepted_endpoints,312
rat_top_eco,exceptions,14
rat_top_eco,hold_slack_ns,0.009754
rat_top_eco,max_delays_ns,3.3333
rat_top_eco,period_ns,0.8333
rat_top_eco,power_mw,221.481
rat_top_eco,setup_slack_ns,0.018578
rat_top_eco,synth_cells,17462
rat_top_eco,timed_endpoints,25734
rat_top_eco,wire_length_um,1.0581e+06
