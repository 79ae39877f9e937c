# zrop_slice scan ports, read at the end of zrop_slice.sdc

# Scan shift runs at 10 ns with 4 ns on each side. In functional mode the
# ports carry the ordinary 45% budget, which also times scan_en in the flow.
set scan_budget [expr { $mode == "shift" ? 4000.0 : 0.45 * $period }]
set scan_inputs [get_ports {scan_in* scan_en test_mode}]
set scan_outputs [get_ports scan_out*]

set_input_delay {*}$outside -max $scan_budget $scan_inputs
set_input_delay {*}$outside -min 0 $scan_inputs
set_output_delay {*}$outside -max $scan_budget $scan_outputs
set_output_delay {*}$outside -min 0 $scan_outputs

# The lockup latches launch scan_out on the falling edge, half a period late
# for the functional clock. Outside shift, scan_out reaches only the next
# slice's scan_in, whose loads are scan inputs that scan_en = 0 deselects, so
# it carries no functional path. The scan shift simulation traces every chain
# port to port.
if { $mode != "shift" } {
  set_false_path -to $scan_outputs
}

# Sign-off holds scan_en and test_mode constant in both of its modes, so no
# timed path starts at them there. The flow leaves them free, for hold repair
# of the shift paths, and cuts only their setup, which would otherwise have
# the repair buffer the scan enable's fanout for the functional period.
if { $mode == "flow" } {
  set_false_path -setup -from [get_ports {scan_en test_mode}]
}
