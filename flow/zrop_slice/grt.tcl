# zrop_slice global route, with its overflow allowed

# The slice's global routes end with overflow over and beside its macros
# (runs S3 and S4), and the stock script stops on it, also in the incremental
# reroutes after its repairs. This step routes once, keeps what is left for
# detailed routing and skips the repair after global routing.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

pin_access
global_route -congestion_iterations 10 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
