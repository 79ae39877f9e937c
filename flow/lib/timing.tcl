# Placed timing at the slow corner, functional mode, one corner in the session

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
set ::SIGNOFF_MODE func
read_sdc $::env(FLOW_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(TIMING_REPORT)
file mkdir [file dirname $report]
set out [open $report.tmp w]

# Cell counts
set counts [dict create cells 0 flops 0 scan_flops 0 clock_gates 0 taps 0 buffers 0 macros 0 slvt 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    dict incr counts macros
    continue
  }
  if { [string match TAPCELL* $name] } {
    dict incr counts taps
    continue
  }
  dict incr counts cells
  if { [string match SDF* $name] } { dict incr counts scan_flops }
  if { [string match DFF* $name] || [string match SDF* $name] } { dict incr counts flops }
  if { [string match ICG* $name] } { dict incr counts clock_gates }
  if { [string match BUF* $name] || [string match HB* $name] } { dict incr counts buffers }
  if { [string match *_SL $name] } { dict incr counts slvt }
}
puts $out "design $::env(DESIGN_NAME), placed, slow corner (SS), func mode"
dict for {key value} $counts {
  puts $out [format "%-12s %8d" $key $value]
}
puts $out [format "%-12s %8.1f%%" slvt_share \
  [expr { 100.0 * [dict get $counts slvt] / max(1, [dict get $counts cells]) }]]
puts $out ""

# Slack
set setup_wns [sta::worst_slack_cmd max]
set hold_wns [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
puts $out [format "setup WNS %9.1f ps" [sta::time_sta_ui $setup_wns]]
puts $out [format "setup TNS %9.1f ps" [sta::time_sta_ui $setup_tns]]
puts $out [format "hold WNS  %9.1f ps" [sta::time_sta_ui $hold_wns]]
set failing [llength [find_timing_paths -path_delay max -slack_max 0 \
  -group_path_count 100000 -endpoint_path_count 1]]
puts $out "setup endpoints failing: $failing"
puts $out ""

# Worst paths
puts $out [format "%8s %6s  %-50s %-50s" slack cells startpoint endpoint]
foreach path [find_timing_paths -path_delay max -group_path_count 25 -endpoint_path_count 1 -sort_by_slack] {
  set stages {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin is_port] } continue
    lappend stages [get_full_name [get_cells -of_objects $pin]]
  }
  puts $out [format "%8.1f %6d  %-50s %-50s" \
    [get_property $path slack] [llength [lsort -unique $stages]] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}
puts $out ""
close $out

# Full reports of the worst paths
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} \
  -digits 1 >> $report.tmp
report_checks -path_delay min -group_path_count 3 -digits 1 >> $report.tmp
report_check_types -max_slew -max_capacitance -violators >> $report.tmp
check_setup -verbose >> $report.tmp
file rename -force $report.tmp $report
