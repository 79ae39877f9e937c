# Abstract LEF and Liberty of a hardened block, one corner a session

# With several corners loaded, write_timing_model gives every view the slow
# clock-to-output, which hides hold at the top. Each corner is therefore
# written in a session of its own.
set corner $::env(VIEW_CORNER)
if { $corner == "typical" } {
  # The flow keeps no typical list; the kit's TT files sit beside the SS ones,
  # and a hard block's typical view beside its slow one.
  set libs [string map {_SS_ _TT_ _slow.lib _typical.lib} $::env(SLOW_LIB_FILES)]
} else {
  set libs $::env([string toupper $corner]_LIB_FILES)
}
foreach lib $libs {
  read_liberty $lib
}
set source $::env(VIEW_SOURCE)
set results $::env(RESULTS_DIR)
if { [info exists ::env(VIEW_RESULTS)] } {
  set results $::env(VIEW_RESULTS)
}
read_db $results/$source.odb

# The SDC's driving cells would add the clock driver to every arc.
set ::no_port_drivers 1
# Once the tree is built, the clock is propagated, so that every arc holds the
# slice's own clock latency. With the ideal clock of the flow's SDC, the
# views of runs S5 and T5 gave a clock-to-output of about 130 ps at SS where
# the outputs leave about 240 ps later, behind the slice's tree, and the top's
# tree was then balanced against the wrong figure.
if { $source != "3_place" } {
  set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
if { $source != "3_place" } {
  set_propagated_clock [all_clocks]
}
source $::env(PLATFORM_DIR)/setRC.tcl
if { $source == "6_final" } {
  read_spef $results/6_final.spef
} else {
  estimate_parasitics -placement
}

file mkdir $::env(VIEW_DIR)
set name $::env(DESIGN_NAME)
set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name ${name}_$corner $::env(VIEW_DIR)/${name}_$corner.lib.tmp
if { $corner == "slow" } {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$name.lef
}
file rename -force $::env(VIEW_DIR)/${name}_$corner.lib.tmp $::env(VIEW_DIR)/${name}_$corner.lib
