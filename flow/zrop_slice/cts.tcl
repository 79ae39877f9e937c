# After the clock tree: SRAM clocks, budgets against the built tree, repair

join_sram_clocks
report_clock_skew
report_checks -path_delay max -format full_clock_expanded -digits 1

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now. ORFS has unset SDC_FILE by this step, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
