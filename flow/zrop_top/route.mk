# zrop_top detailed routing, read by the project Makefile

# With the bank pairs at W/4 and 3W/4 and the units fenced, global routing
# ends without overflow (run T8). Six rounds bound the run, and what is left
# goes to sign-off as it stands.
route_settings_zrop_top = DETAILED_ROUTE_END_ITERATION=5
