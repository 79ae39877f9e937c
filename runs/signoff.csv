name,figure,value
zrop_slice,bench_lanes,8
zrop_slice,bench_qp_per_kcycle,4000
zrop_slice,bench_window_end_ns,4077
zrop_slice,bench_window_start_ns,2191
zrop_slice,cell_area_um2,4378.62
zrop_slice,core_area_um2,10456.6
zrop_slice,die_area_um2,10713.7
zrop_slice,excepted_endpoints,8
zrop_slice,exceptions,5
zrop_slice,hold_slack_ns,-0.074743
zrop_slice,period_ns,0.9433
zrop_slice,power_mw,55.994
zrop_slice,setup_slack_ns,-0.083956
zrop_slice,synth_cells,27463
zrop_slice,timed_endpoints,18708
zrop_slice,wire_length_um,252109
