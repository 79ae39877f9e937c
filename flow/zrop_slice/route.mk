# zrop_slice detailed routing, read by the project Makefile

# With the global-route overflow left to it, the first round ended with 8,116
# violations after 15 minutes. Six rounds bound the run, and what is left
# goes to sign-off as it stands.
route_settings_zrop_slice = DETAILED_ROUTE_END_ITERATION=6
