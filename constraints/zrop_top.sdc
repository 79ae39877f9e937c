# zrop_top timing constraints (ps, fF)

source /opt/signoff/sdc.tcl

# Mode
# Sign-off names the mode (func or shift). The flow sets none, so the
# functional clocks are used and scan_en and test_mode stay free.
set mode flow
if { [info exists ::SIGNOFF_MODE] } {
  set mode $::SIGNOFF_MODE
} elseif { [info exists ::env(SIGNOFF_MODE)] } {
  set mode $::env(SIGNOFF_MODE)
}

# Clocks
set core_period [expr { $mode == "shift" ? 10000.0 : 943.3 }]
set apb_period 10000.0
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 30 [get_clocks {core_clk apb_pclk}]
set_clock_uncertainty -hold 8 [get_clocks {core_clk apb_pclk}]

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

# Slice outputs tied low
# The compressor never writes code 1 into a view 0 mode, so the slice ties bit
# 0 of its request word low and its timing view has no arc there. The case
# analysis says so, to avoid an unconstrained receive register.
set_case_analysis 0 [get_pins -of_objects [get_cells u_slice*] -filter "name == md_req_data[0]"]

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
# The metadata banks have a typical view only, so they get 10% each way.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram_256x128]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeram_256x128]

# Clock domain crossings
# core_clk and apb_pclk are asynchronous. Each crossing goes through a
# two-flop synchronizer inside a request and acknowledge handshake, so its
# delay is bounded to one core period and it has no hold check.
set_max_delay -ignore_clock_latency 943.3 -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Same bound from the APB side into the core.
set_max_delay -ignore_clock_latency 943.3 -from [get_clocks apb_pclk] -to [get_clocks core_clk]
# Crossing to the APB side, no hold relation between the clocks.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks apb_pclk]
# Crossing to the core side, no hold relation between the clocks.
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks core_clk]

# Metadata bank reads
# A bank reads its SRAM over two cycles and compares the tag in the second, so
# the long wires and the compare share them. A bank starts no access in the
# cycle after a read (assertion read_gap in zrop_md_bank), so the read data
# holds for both cycles.
set banks [get_cells -hierarchical -filter "ref_name == fakeram_256x128"]
set_multicycle_path -setup 2 -from $banks
# Hold stays on the launch edge of the two-cycle read.
set_multicycle_path -hold 1 -from $banks

# Port budgets
# Budgets count from the mean clock arrival of the top's own registers. In
# shift every port has 4 ns.
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_pclk]
if { $mode == "shift" } {
  set north_budget 4000.0
  set l2_budget 4000.0
  set apb_budget 4000.0
} else {
  set north_budget [expr { 0.40 * $core_period }]
  set l2_budget 472.0
  set apb_budget [expr { 0.45 * $apb_period }]
}

# North
set north_inputs [get_ports {north*_qp_valid north*_qp_data*}]
set north_outputs [get_ports {north*_qp_ready north*_res_*}]
set_input_delay {*}$core_outside -max $north_budget $north_inputs
set_input_delay {*}$core_outside -min 0 $north_inputs
set_output_delay {*}$core_outside -max $north_budget $north_outputs
set_output_delay {*}$core_outside -min 0 $north_outputs

# L2
set l2_inputs [get_ports {l2_rd_req_ready l2_rd_rsp_valid l2_rd_rsp_data* l2_wr_ready}]
set l2_outputs [get_ports {l2_rd_req_valid l2_rd_req_addr* l2_rd_rsp_ready l2_wr_valid l2_wr_addr* l2_wr_data*}]
set_input_delay {*}$core_outside -max $l2_budget $l2_inputs
set_input_delay {*}$core_outside -min 0 $l2_inputs
set_output_delay {*}$core_outside -max $l2_budget $l2_outputs
set_output_delay {*}$core_outside -min 0 $l2_outputs

# APB
set apb_inputs [get_ports {apb_psel apb_penable apb_pwrite apb_paddr* apb_pwdata* apb_pstrb*}]
set apb_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$apb_outside -max $apb_budget $apb_inputs
set_input_delay {*}$apb_outside -min 0 $apb_inputs
set_output_delay {*}$apb_outside -max $apb_budget $apb_outputs
set_output_delay {*}$apb_outside -min 0 $apb_outputs

# Asynchronous resets
# During scan shift the tester holds every reset released (interface
# specification, "Scan and test"), so shift mode takes them as constants; a
# reset pulse between shifts is the capture of a test, not a shift. With a 4 ns
# port budget on their own clock instead, test mode took core_rst_n straight
# to the APB side's reset pins under the functional crossing bound and missed
# by 4.05 ns of setup and 3.79 ns of recovery (run T6). In functional use they
# assert asynchronously at their synchronizers: the way to the synchronizers'
# reset pins is bounded to one core period and has no hold check. Those ports
# then carry no input delay, since the bound counts the delay outside too.
if { $mode == "shift" } {
  # Shift holds core_rst_n released.
  set_case_analysis 1 [get_ports core_rst_n]
  # Shift holds apb_presetn released.
  set_case_analysis 1 [get_ports apb_presetn]
  # Shift holds por_n released.
  set_case_analysis 1 [get_ports por_n]
} else {
  set async_pins [all_registers -async_pins]
  # core_rst_n reaches its synchronizer within one core period.
  set_max_delay -ignore_clock_latency 943.3 -from [get_ports core_rst_n] -to $async_pins
  # core_rst_n has no hold relation to either clock.
  set_false_path -hold -from [get_ports core_rst_n] -to $async_pins
  # apb_presetn is bounded like core_rst_n.
  set_max_delay -ignore_clock_latency 943.3 -from [get_ports apb_presetn] -to $async_pins
  # apb_presetn has no hold relation to either clock.
  set_false_path -hold -from [get_ports apb_presetn] -to $async_pins
  # por_n is bounded like core_rst_n.
  set_max_delay -ignore_clock_latency 943.3 -from [get_ports por_n] -to $async_pins
  # por_n has no hold relation to either clock.
  set_false_path -hold -from [get_ports por_n] -to $async_pins
}

source constraints/zrop_top_scan.sdc
