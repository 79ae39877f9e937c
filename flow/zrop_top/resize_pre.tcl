# Before the placement's repair: unit fences lifted

source $::env(FLOW_DIR)/lib/fences.tcl
lift_unit_fences
