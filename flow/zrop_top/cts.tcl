# After the clock tree: leaves padded to the slices' registers, SRAM clocks,
# budgets against the built tree, repair

source $::env(FLOW_DIR)/lib/clock_balance.tcl
balance_clock_leaves core_clk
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

# Long nets are repaired for slew on M2's resistance and capacitance. The
# global router lays long nets on M2 and M3 as well: on run T11's global
# route a 280 um net from slice port 0 towards bank 3 that the placement
# estimate gave 86 ps of wire came out at 203 ps with 610 ps of slew.
#
# The repair keeps 30% of the slew limit in hand and puts a repeater every
# 100 um, as the plan derives for the crossbar's long hops. On the global
# routes of runs T15 and T16 the fill data bus to slice port 3 still ran 157
# to 167 um from one BUFx3 to its registers, largely on M2, with up to 803
# ps of slew; the slew margin alone left it so.
set_wire_rc -signal -layer M2
repair_design -verbose -slew_margin 30 -cap_margin 20 -max_wire_length 100
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
estimate_parasitics -placement

repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
