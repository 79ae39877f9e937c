# zrop_slice global route, with repair on its parasitics

# The slice's global routes of runs S3 to S5 ended with overflow over and
# beside its macros, and the stock script stops on overflow, also in the
# incremental reroutes after its repairs. This step allows the overflow, so
# that what is left reaches detailed routing and sign-off, and repairs slew,
# setup and hold on the global-route parasitics as the stock step does. In S5,
# which skipped that repair, sign-off found hold misses of up to 75 ps at the
# register files' inputs at FF, where the wire to the register files' clock
# pins took back part of their early clock, and 12 slew misses on long nets.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc

# The tree builder gives the slice's clock nets double spacing. With the
# overflow nearly gone, global routing then took one clock net's rule off at
# a time, each after another 50 rounds, and had not ended after 25 minutes
# (run S6). The slice's clock wires are short, so they route without it.
set ndr_nets 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] != "NULL" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 141 "non-default rule taken off $ndr_nets clock nets"

# The platform derates every routing layer's capacity by a quarter. With that,
# 24 nets crossed the east group's inner macro, where M2 to M4 have no track,
# and left 369 overflows and the 58 M4 shorts of run S6, because the band
# under the group was full at the channels' mouths. M3 to M5 carry only the
# router's own wires in the slice, so they are derated by a tenth; M2, which
# the cells' pins crowd, keeps the quarter. A probe on S6's tree left no
# overflow at all, with 6% less wire demand.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M5 0.10

pin_access
global_route -congestion_iterations 50 -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Slew is repaired to 15% under the limit: run S9, repaired to the limit on
# these parasitics, had 27 pins over it after detailed routing (worst 0.337
# ns against 0.32, most on the scan enable's tree), and its routed ECO could
# not buffer them without router violations.
set ::env(SLEW_MARGIN) 15
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
