# zrop_top detailed routing, read by the project Makefile

# The top's global route leaves some overflow (run T6), and at over 100,000
# cells each detailed round is long. Ten rounds bound the run, and what is
# left goes to sign-off as it stands.
route_settings_zrop_top = DETAILED_ROUTE_END_ITERATION=10
