# zrop_top detailed routing, read by the project Makefile

# With the bank pairs at W/4 and 3W/4 and the units fenced, global routing
# ends without overflow (run T8). Six rounds (0 to 5) bound the run, and what
# is left goes to the ECO stage and sign-off as it stands.
#
# The router's markers are written after every round (5_route_drc.rpt-N),
# so that where the violations stand can be read while it routes; runs T13
# and T14 left 10,790 and 13,550 after their second round, and their
# markers were not read. These arguments replace the flow's own, which add
# nothing else on this platform.
route_settings_zrop_top = DETAILED_ROUTE_END_ITERATION=5 \
	DETAILED_ROUTE_ARGS='-droute_end_iter 5 -verbose 1 -drc_report_iter_step 1'
