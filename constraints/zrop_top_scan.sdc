# zrop_top scan ports, read at the end of zrop_top.sdc

# Chains 0 to 14 shift in core_clk and chain 15 in apb_pclk. Shift gives
# every port 4 ns, functional mode the ordinary 40% of the port's clock.
if { $mode == "shift" } {
  set scan_core_budget 4000.0
  set scan_apb_budget 4000.0
} else {
  set scan_core_budget [expr { 0.40 * $core_period }]
  set scan_apb_budget [expr { 0.40 * $apb_period }]
}

set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
  scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11]
  scan_in[12] scan_in[13] scan_in[14] scan_en test_mode}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
  scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10]
  scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_outside -max $scan_core_budget $scan_core_inputs
set_input_delay {*}$core_outside -min 0 $scan_core_inputs
set_output_delay {*}$core_outside -max $scan_core_budget $scan_core_outputs
set_output_delay {*}$core_outside -min 0 $scan_core_outputs

set_input_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_in[15]}]
set_input_delay {*}$apb_outside -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$apb_outside -max $scan_apb_budget [get_ports {scan_out[15]}]
set_output_delay {*}$apb_outside -min 0 [get_ports {scan_out[15]}]

# Chains 0 to 7 leave slice 3 through its lockup latches, which launch on the
# falling edge, and enter slice 0 at scan inputs whose timing view checks
# them whatever scan_en is. Outside shift these ports carry no functional
# path, since the chains only shift with scan_en = 1. The scan shift
# simulation on the final netlist (make scan-top-shift) traces every chain
# port to port and shifts it.
#
# The inputs are cut at slice 0's scan pins, not at the ports: a cut at the
# ports stops their arrivals there, and the pins then count as
# unconstrained endpoints.
if { $mode != "shift" } {
  set_false_path -to [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3]
    scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
  set_false_path -to [get_pins -of_objects [get_cells u_slice0] -filter "name =~ scan_in*"]
}

# Between slices the chains hop from one slice's scan outputs, launched by its
# lockup latches on the falling edge, to the next slice's scan inputs, which
# its timing view checks whatever scan_en is: half a functional period, which
# the hops missed by up to 180.6 ps in flat timing (run T6). The scan shift
# simulation's chain trace fails unless each of those nets reaches one scan
# input and nothing else, and inside the slice one SI pin, which scan_en = 0
# deselects (make scan-top-shift on the final netlist); outside shift the
# hops carry no functional path.
if { $mode != "shift" } {
  set_false_path -to [get_pins -of_objects [get_cells {u_slice1 u_slice2 u_slice3}] -filter "name =~ scan_in*"]
}

# Sign-off holds scan_en and test_mode constant in both of its modes, so no
# timed path starts at them there. The flow leaves them free, for hold repair
# of the shift paths, and cuts only their setup, which would otherwise have
# the repair buffer the scan enable's fanout for the functional period.
if { $mode == "flow" } {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
