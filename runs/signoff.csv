name,figure,value
zrop_slice,bench_lanes,8
zrop_slice,bench_qp_per_kcycle,4000
zrop_slice,bench_window_end_ns,4077
zrop_slice,bench_window_start_ns,2191
zrop_slice,cell_area_um2,4344.49
zrop_slice,core_area_um2,11372.1
zrop_slice,die_area_um2,11634.8
zrop_slice,excepted_endpoints,8
zrop_slice,exceptions,5
zrop_slice,hold_slack_ns,-0.000724
zrop_slice,period_ns,0.9433
zrop_slice,power_mw,56.6976
zrop_slice,setup_slack_ns,-0.014678
zrop_slice,synth_cells,27463
zrop_slice,timed_endpoints,18708
zrop_slice,wire_length_um,274129
