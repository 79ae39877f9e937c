# Timing ECO round on a placed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(ECO_INPUT) 3_place.sdc
# Once the tree is built, the budgets count from its mean arrival.
if { [file exists $::env(RESULTS_DIR)/4_cts.odb] } {
  set ::clock_tree_built 1
  read_sdc $::env(FLOW_SDC)
}
estimate_parasitics -placement

repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/eco.odb
