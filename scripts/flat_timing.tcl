# Flat timing of zrop_top with its four slices, one corner and one mode a session

set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
set out $::env(FLAT_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
set rows [open $out/${corner}_$mode.rows w]
set report $out/${corner}_$mode.paths.txt
close [open $report w]

set start [clock seconds]
proc step {name} {
  puts "step $name at [expr { [clock seconds] - $::start }] s"
  flush stdout
}

proc row {check group slack endpoint result {note ""}} {
  puts $::rows [join [list $::corner $::mode $check $group $slack $endpoint $result $note] \t]
  flush $::rows
  puts "row $check $group $slack $endpoint $result $note"
}

# Inputs
set missing 0
foreach {label file} [list "top netlist" $::env(FLAT_TOP_NETLIST) "slice netlist" $::env(FLAT_SLICE_NETLIST) \
                        "top SPEF" $::env(FLAT_TOP_SPEF) "slice SPEF" $::env(FLAT_SLICE_SPEF) \
                        SDC constraints/zrop_top.sdc] {
  if { $file eq "" } {
    puts "read $label: none"
  } elseif { [file readable $file] } {
    puts "read $label: $file"
  } else {
    row files $label - $file FAIL "file missing"
    incr missing
  }
}
foreach file $::env(FLAT_LIBS) {
  if { ![file readable $file] } {
    row files liberty - $file FAIL "file missing"
    incr missing
  }
}
if { $missing } {
  puts "flat timing session stopped: $missing files missing"
  exit 1
}

# Libraries
step libraries
# The kit's SIMPLE libraries put timing groups on output pins, which the
# reader warns about once per cell and otherwise ignores.
suppress_msg 1212
foreach file $::env(FLAT_LIBS) {
  puts "read liberty: $file"
  read_liberty $file
}

# Netlists
step netlists
read_verilog $::env(FLAT_TOP_NETLIST)
read_verilog $::env(FLAT_SLICE_NETLIST)
link_design zrop_top
foreach slice $slices {
  set instance [get_cells -quiet $slice]
  if { [llength $instance] != 1 || [get_property $instance ref_name] ne "zrop_slice" } {
    row netlist $slice - - FAIL "no zrop_slice instance of that name in zrop_top"
  }
}

# Every driver counts as unannotated before any SPEF is read, which gives
# the total for the annotation figure.
proc annotation_report {{listed 0}} {
  sta::redirect_string_begin
  if { $listed } {
    report_parasitic_annotation -report_unannotated
  } else {
    report_parasitic_annotation
  }
  set text [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $text -> whole]
       || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial] } {
    error "report_parasitic_annotation printed no driver counts: $text"
  }
  return [list $whole $partial $text]
}

# A driver without a net or without loads, such as a clock tree's dummy
# load cell, has nothing to extract. It is left out of the count.
proc unloaded {text} {
  set count 0
  set section ""
  foreach line [split $text \n] {
    if { [regexp {^Found \d+ (partially )?unannotated} $line -> partially] } {
      set section [expr { $partially eq "" ? "whole" : "partial" }]
      continue
    }
    if { $section ne "whole" || ![regexp {^ (\S+)$} $line -> name] } {
      continue
    }
    set pin [get_pins -quiet $name]
    if { [llength $pin] == 1 } {
      set net [$pin net]
    } else {
      set net [get_nets -quiet -of_objects [get_ports -quiet $name]]
    }
    if { $net eq "" || $net eq "NULL" } {
      incr count
      continue
    }
    set loads 0
    set connected [$net connected_pin_iterator]
    while { [$connected has_next] } {
      if { [[$connected next] is_load] } {
        incr loads
      }
    }
    $connected finish
    if { !$loads } {
      incr count
    }
  }
  return $count
}
set drivers [lindex [annotation_report] 0]

# Parasitics
step parasitics
# A SPEF written from a flat layout may divide names with another character
# than the netlist. The divider is taken from its header while it is read.
proc spef_divider {file} {
  set stream [open $file]
  set divider /
  while { [gets $stream line] >= 0 } {
    if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match {\*D_NET*} $line] } {
      break
    }
  }
  close $stream
  return $divider
}

proc read_parasitics {} {
  set failed {}
  set top $::env(FLAT_TOP_SPEF)
  set slice $::env(FLAT_SLICE_SPEF)
  if { $top ne "" } {
    sta::set_path_divider [spef_divider $top]
    if { [catch { read_spef $top } message] } {
      lappend failed "top: $message"
    }
    sta::set_path_divider /
  }
  if { $slice ne "" } {
    set divider [spef_divider $slice]
    foreach instance $::slices {
      sta::set_path_divider $divider
      if { [catch { read_spef -path $instance $slice } message] } {
        lappend failed "$instance: $message"
      }
      sta::set_path_divider /
    }
  }
  return $failed
}
set spef_errors [read_parasitics]

# Constraints
step constraints
# Only the top's SDC is read. The slice's own SDC budgets its ports, which
# are no boundary here.
set ::SIGNOFF_MODE $mode
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
source constraints/zrop_top.sdc

# Scan exceptions at the slice pins
# Outside shift, the top's SDC cuts the scan chains at the slices' scan
# inputs (set_false_path -to the pins of u_slice0 to u_slice3). Flat, those
# are hierarchical pins and no endpoints, so the SDC's lines match nothing
# (see the constraint notes) and the chains are timed into the slices' SI pins
# in functional mode (run T20: -346.0 ps from scan_in[3] and -62.4 to -97.3 ps
# on the hops). We make the same cut through those pins, because outside
# shift the chains carry no functional path.
if { $mode ne "shift" } {
  set_false_path -through [get_pins -of_objects [get_cells $slices] -filter "name =~ scan_in*"]
}

# Derates
# The slice's SDC is not read, so its register file derate is set again
# here. The metadata banks keep the top SDC's own.
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_128x64]

# Analysis
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
set_operating_conditions -analysis_type on_chip_variation
set ::sta_recovery_removal_checks_enabled 1
set ::sta_gated_clock_checks_enabled 1

# The timer keeps the reduced nets from the first arrivals the SDC asked
# for, so a load or drive set after them would be missed. Reading the
# parasitics again drops them.
step "parasitics again"
lappend spef_errors {*}[read_parasitics]

# Annotation
step annotation
set no_spef [expr { $::env(FLAT_TOP_SPEF) eq "" && $::env(FLAT_SLICE_SPEF) eq "" }]
lassign [annotation_report [expr { !$no_spef }]] whole partial text
set unloaded [expr { $no_spef ? 0 : [unloaded $text] }]
set annotated [expr { $drivers - $whole - $partial }]
set loaded [expr { $drivers - $unloaded }]
set share [expr { $loaded ? 100.0 * $annotated / $loaded : 0.0 }]
set figure [format "%d of %d loaded drivers annotated (%.2f%%), %d partially, %d without loads left out" \
              $annotated $loaded $share $partial $unloaded]
if { $no_spef } {
  row parasitics annotation - - FAIL "no SPEF was read, $figure"
} elseif { [llength $spef_errors] } {
  row parasitics annotation - - FAIL "[join [lsort -unique $spef_errors] {; }], $figure"
} elseif { $whole > $unloaded || $partial || !$loaded } {
  row parasitics annotation - - FAIL $figure
} else {
  row parasitics annotation - - pass $figure
}
if { $whole || $partial } {
  set stream [open $out/${corner}_$mode.unannotated.txt w]
  puts $stream $text
  close $stream
}

# Path groups
# An empty pin list would drop the -through and time the whole design.
proc pins {pattern {direction ""}} {
  if { $direction eq "" } {
    set found [get_pins -quiet $pattern]
  } else {
    set found [get_pins -quiet $pattern -filter "direction == $direction"]
  }
  if { ![llength $found] } {
    error "no pin matches $pattern $direction"
  }
  return $found
}

set registers [all_registers -cells]
set top_registers [get_cells -filter "ref_name == fakeram_256x128"]
foreach cell $registers {
  set name [get_full_name $cell]
  if { [string match {u_slice[0-3]/*} $name] } {
    lappend slice_registers([string range $name 0 7]) $cell
  } else {
    lappend top_registers $cell
  }
}

# Worst path of one side and group: {slack_ps endpoint kind}. Path ends are
# freed by the next search, so each is read right away.
proc worst {side arguments} {
  set slack ""
  set endpoint -
  foreach path_end [find_timing_paths -path_delay $side {*}$arguments -group_path_count 1 -endpoint_path_count 1] {
    set value [expr { [$path_end slack] * 1e12 }]
    if { $slack eq "" || $value < $slack } {
      set slack $value
      set endpoint [get_full_name [$path_end pin]]
    }
  }
  if { $slack ne "" } {
    return [list [format %.1f $slack] $endpoint timed]
  }
  foreach path_end [find_timing_paths -path_delay $side {*}$arguments -unconstrained -group_path_count 1] {
    return [list - [get_full_name [$path_end pin]] unconstrained]
  }
  return [list - - none]
}

# One row a check. A group that must have paths fails without one. A group
# that should have none passes when empty and is judged by its slack otherwise.
proc judge {group expect builder} {
  if { [catch { uplevel 1 $builder } arguments] } {
    row - $group - - FAIL "not timed: $arguments"
    return
  }
  set checks hold
  if { $::corner eq "ss" } {
    set checks {setup hold}
  }
  foreach check $checks {
    set side [expr { $check eq "setup" ? "max" : "min" }]
    lassign [worst $side $arguments] slack endpoint kind
    if { $kind eq "timed" } {
      set result [expr { $slack < 0 ? "FAIL" : "pass" }]
      set note [expr { $expect eq "none" ? "paths where none were expected" : "" }]
      row $check $group $slack $endpoint $result $note
      sta::redirect_file_append_begin $::report
      puts "#### $check $group"
      report_checks -path_delay $side {*}$arguments -format full_clock_expanded -fields {slew cap fanout} -digits 1
      sta::redirect_file_end
    } elseif { $kind eq "unconstrained" } {
      row $check $group - $endpoint FAIL "unconstrained"
    } elseif { $expect eq "paths" } {
      row $check $group - - FAIL "no path"
    } else {
      row $check $group - - pass "no path, none expected"
    }
  }
}

# Whole design
step paths
judge design paths {list}

# Slice to slice
foreach west [lrange $slices 0 2] east [lrange $slices 1 3] {
  judge "flush $west>$east" paths {list -through [pins $west/flush_out] -to $slice_registers($east)}
  judge "scan $west>$east" [expr { $mode eq "shift" ? "paths" : "none" }] \
    {list -through [pins $west/scan_out*] -to $slice_registers($east)}
  judge "any $east>$west" none {list -through [pins $east/* output] -to $slice_registers($west)}
}

# Slice to top and back
foreach slice $slices {
  judge "$slice>top" paths {list -through [pins $slice/* output] -to $top_registers}
  judge "top>$slice" paths {list -from $top_registers -through [pins $slice/* input]}
}

# Flush chain ends
judge "flush top>u_slice0" paths {list -from $top_registers -through [pins u_slice0/flush_in]}
judge "flush u_slice3>top" paths {list -through [pins u_slice3/flush_out] -to $top_registers}

close $rows
puts "flat timing session done: $corner $mode"
