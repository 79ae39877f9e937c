# Before global routing: fewer rounds, and detailed routing on congestion

# The slice's global routes end with overflow over and beside its macros
# (runs S3 and S4). The router's own rounds did not clear it, so ten are run
# and detailed routing takes what is left. The repair after global routing is
# skipped: on the congested route its incremental rerouting ran for over
# 30 minutes without ending.
set ::env(GLOBAL_ROUTE_ARGS) "-congestion_iterations 10 -allow_congestion -verbose"
set ::env(SKIP_INCREMENTAL_REPAIR) 1

# The stock script's incremental reroutes after the repair stop on the same
# overflow, since they are called without -allow_congestion, so they get it
# here too.
rename global_route global_route_stock
proc global_route { args } {
  if { "-end_incremental" in $args && "-allow_congestion" ni $args } {
    lappend args -allow_congestion
  }
  global_route_stock {*}$args
}
