# After the clock tree: SRAM clocks, budgets against the built tree, repair

join_sram_clocks
report_clock_skew

# Port budgets count from the mean arrival of the built tree, so the SDC is
# read again now. ORFS has unset SDC_FILE by this step, hence FLOW_SDC.
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement

# Most hold misses after the tree are scan shift hops (SI pins) between
# neighbours of a chain whose clocks differ by up to 180 ps at SS. With
# BUFx2 as the smallest allowed buffer, the repair stopped at its cap of 20%
# new buffers (14,334, RSZ-0060) with 51 ps still missing (run T6). The HB
# delay cells, which the platform's don't-use list bars with the other *xp*
# cells, take the hops in fewer cells, and the cap is raised to 40%.
unset_dont_use [get_lib_cells */HB*xp67_ASAP7_75t_*]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
