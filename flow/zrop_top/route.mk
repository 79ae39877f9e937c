# zrop_top detailed routing, read by the project Makefile

# The top's first global route left 74,841 overflows over the metadata bank
# pairs (run T6, review R6), which detailed routing cannot clear. The end
# iteration of 1 runs rounds 0 and 1 (32 and 35 minutes on 8 threads, 168,194
# and then 56,334 violations), so that the top reaches GDS and a full
# sign-off run as it stands; the banks' placement is the fix.
route_settings_zrop_top = DETAILED_ROUTE_END_ITERATION=1
