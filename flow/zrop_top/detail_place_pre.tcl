# Before detailed placement: repair and port buffers into their units' fences

source $::env(FLOW_DIR)/lib/fence_members.tcl
join_unit_fences
