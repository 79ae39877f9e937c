# zrop_slice detailed routing, read by the project Makefile

# With S5's global-route overflow of 2,314 left to it, the first round ended
# with 8,116 violations after 15 minutes, and six rounds left 928. With the
# taller outline and free channels of S6, about 370 overflows are left, over
# and beside the east group's inner macro. Twelve rounds bound the run, and
# what is left goes to sign-off as it stands.
route_settings_zrop_slice = DETAILED_ROUTE_END_ITERATION=12
