# zrop_slice timing constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Mode
# Sign-off names the mode (func or shift). The flow sets none, so the
# functional clock is used and scan_en and test_mode stay free.
set mode flow
if { [info exists ::SIGNOFF_MODE] } {
  set mode $::SIGNOFF_MODE
} elseif { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}

# Clock
set period [expr { $mode == "shift" ? 10000.0 : 943.3 }]
create_clock -name core_clk -period $period [get_ports core_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# Test control
if { $mode == "func" } {
  # Functional use holds scan off.
  set_case_analysis 0 [get_ports scan_en]
  # Functional use holds the test bypasses off.
  set_case_analysis 0 [get_ports test_mode]
} elseif { $mode == "shift" } {
  # Scan shift holds scan enable on.
  set_case_analysis 1 [get_ports scan_en]
  # Scan shift runs with test mode on.
  set_case_analysis 1 [get_ports test_mode]
}

# Port drive and load
# The timing views are written without driving cells, because
# write_timing_model would add the clock driver to every arc.
if { ![info exists ::no_port_drivers] || !$::no_port_drivers } {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# Derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# The register files have a typical view only, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Port budgets
# One set of budgets serves all four placements. The top launches and
# captures every slice port in its own registers and keeps 40% of the period
# (377.3 ps) for its side, counted from its mean clock arrival. On top of that
# come the spread of the slice clock taps (15 ps), flat against block timing
# (6 ps) and the top's port buffers in the north margin (about 20 ps). These
# 41 ps are rounded up to 5% of the period, so every data port has 45% of the
# period (424.5 ps) outside the slice. In shift every port has 4 ns.
set outside [at_mean_arrival core_clk]
set budget [expr { $mode == "shift" ? 4000.0 : 0.45 * $period }]

# North
set_input_delay {*}$outside -max $budget [get_ports {qp_valid qp_data*}]
set_input_delay {*}$outside -min 0 [get_ports {qp_valid qp_data*}]
set_output_delay {*}$outside -max $budget [get_ports {qp_ready res_valid res_data*}]
set_output_delay {*}$outside -min 0 [get_ports {qp_ready res_valid res_data*}]

# South
set south_inputs [get_ports {core_rst_n md_rsp_* fill_* evict_ready evict_done cfg_*}]
set south_outputs [get_ports {md_req_* evict_valid evict_data*}]
set_input_delay {*}$outside -max $budget $south_inputs
set_input_delay {*}$outside -min 0 $south_inputs
set_output_delay {*}$outside -max $budget $south_outputs
set_output_delay {*}$outside -min 0 $south_outputs

# Flush chain
# The flush hop from one slice to the next shares only the clock root. With
# insertion at its 595 ps cap and 50 ps of shared root, 5% OCV each way costs
# 55 ps, the tap spread 15 ps and flat timing about 6 ps more than the block.
# So flush_in may arrive 75 ps early, and hold repair pads it in every slice.
set_input_delay {*}$outside -max $budget [get_ports flush_in]
set_input_delay {*}$outside -min -75 [get_ports flush_in]
set_output_delay {*}$outside -max $budget [get_ports flush_out]
set_output_delay {*}$outside -min 0 [get_ports flush_out]

source constraints/zrop_slice_scan.sdc
