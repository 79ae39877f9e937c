# zrop_top global route, with its overflow allowed

# With the stock step, the top's first global routes looped through rounds of
# 50 passes of about a minute each, taking the tree builder's spacing rule
# off one clock net a round, and had not ended after 30 minutes (run T6). This
# step routes with 10 passes, keeps what overflow is left for detailed
# routing, and writes the congestion report that review R6 reads.
#
# The first such route left 74,841 overflows over the metadata bank pairs,
# and setup at -583.9 ps and hold at -442.5 ps on its parasitics (run T6).
# Repair on those parasitics would chase detours that the banks' placement
# is to remove (R6), so this step repairs nothing until the overflow is gone.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(FLOW_DIR)/zrop_top/route.tcl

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
