# zrop_top detailed routing, read by the project Makefile

# With the bank pairs at W/4 and 3W/4 and the units fenced, global routing
# ends without overflow (run T8).
#
# The router's first three rounds (0 to 2) rip up and reroute every net of a
# tile without a cost on its markers; only from round 3 on does it rip up
# around the markers, with a cost on them, and that is where a route's count
# falls. Runs T13 to T18 were judged, and T15 stopped, after round 2 (T18:
# 41,052 and 9,132 violations after rounds 0 and 1), so none of them reached
# a marker-driven round. The bound is therefore 20 rounds: the
# later rounds work only where markers are left and grow short as they fall,
# and a count that stops falling from round 4 on is read from the markers
# rather than waited out. What is left goes to the ECO stage and sign-off as
# it stands.
#
# The router's markers are written after every round (5_route_drc.rpt-N),
# so that where the violations stand can be read while it routes. These
# arguments replace the flow's own, which add nothing else on this platform.
route_settings_zrop_top = DETAILED_ROUTE_END_ITERATION=20 \
	DETAILED_ROUTE_ARGS='-droute_end_iter 20 -verbose 1 -drc_report_iter_step 1'
