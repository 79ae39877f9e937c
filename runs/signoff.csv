name,figure,value
zrop_slice,bench_lanes,8
zrop_slice,bench_qp_per_kcycle,4000
zrop_slice,bench_window_end_ns,4118
zrop_slice,bench_window_start_ns,2231
zrop_slice,cell_area_um2,4430.98
zrop_slice,core_area_um2,11372.1
zrop_slice,die_area_um2,11634.8
zrop_slice,excepted_endpoints,8
zrop_slice,exceptions,5
zrop_slice,hold_slack_ns,0.002084
zrop_slice,period_ns,0.9433
zrop_slice,power_mw,56.6802
zrop_slice,setup_slack_ns,0.024424
zrop_slice,synth_cells,28473
zrop_slice,timed_endpoints,18804
zrop_slice,wire_length_um,249403
zrop_top,bench_lanes,8
zrop_top,bench_qp_per_kcycle,4000
zrop_top,bench_window_end_ns,4118
zrop_top,bench_window_start_ns,2231
zrop_top,cell_area_um2,12492.6
zrop_top,core_area_um2,116209
zrop_top,die_area_um2,117188
zrop_top,excepted_endpoints,2912
zrop_top,exceptions,23
zrop_top,hold_slack_ns,-0.000282
zrop_top,max_delays_ns,0.9433
zrop_top,multicycles,3
zrop_top,period_ns,0.9433
zrop_top,power_mw,270.802
zrop_top,qp_per_kcycle_per_lane,500
zrop_top,setup_slack_ns,-0.0338
zrop_top,synth_cells,63223
zrop_top,timed_endpoints,59445
zrop_top,wire_length_um,1.38297e+06
