# Timing of the top from its hand-off files, read as chip integration reads them

set report $::env(HANDOFF_CHECK_REPORT)
set tech_lef $::env(HANDOFF_CHECK_TECH_LEF)
set lefs $::env(HANDOFF_CHECK_LEFS)
set libs $::env(HANDOFF_CHECK_LIBS)
set netlist $::env(HANDOFF_CHECK_NETLIST)
set sdc $::env(HANDOFF_CHECK_SDC)
set spef $::env(HANDOFF_CHECK_SPEF)
set design zrop_top

set summary [open $report w]
puts $summary "# Written by flow/lib/handoff_check.tcl (make handoff-check)"
set failures 0
proc note {line} {
  puts $::summary $line
  flush $::summary
  puts "handoff-check: $line"
}
proc fail {line} {
  incr ::failures
  note "FAIL $line"
}
proc stop {line} {
  fail $line
  close $::summary
  exit 1
}

# Inputs
set missing {}
foreach file [concat [list $tech_lef] $lefs $libs [list $netlist $sdc $spef]] {
  if { ![file isfile $file] || [file size $file] == 0 } {
    lappend missing $file
  }
}
if { [llength $missing] } {
  stop "missing or empty: [join $missing {, }]"
}
note "design $design, [llength $libs] Liberty files, [expr { [llength $lefs] + 1 }] LEF files"
note "netlist $netlist"
note "constraints $sdc"
note "parasitics $spef"

# Libraries and netlist
# The kit's SIMPLE libraries put timing groups on output pins, which the
# reader warns about once per cell and otherwise ignores.
suppress_message STA 1212
if { [catch {
  read_lef $tech_lef
  foreach file $lefs {
    read_lef $file
  }
  foreach file $libs {
    read_liberty $file
  }
  read_verilog $netlist
  link_design $design
} message] } {
  stop "link: $message"
}

# The linker keeps going past a cell it does not know, so every instance must
# have a timing model.
set unknown {}
foreach cell [get_cells *] {
  if { [$cell liberty_cell] eq "NULL" } {
    lappend unknown "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if { [llength $unknown] } {
  stop "link: [llength $unknown] instances without a timing model, first [join [lrange $unknown 0 4] {, }]"
}
note "linked [llength [get_cells *]] instances"

# Constraints
if { [catch { read_sdc $sdc } message] } {
  stop "constraints: $message"
}
# Timing goes on past unconstrained endpoints, so that the report holds the
# slack of the rest.
set unconstrained [lrange [lindex [sta::check_timing_cmd 0 0 0 0 1 0 0] 0] 1 end]
if { [llength $unconstrained] } {
  foreach name $unconstrained {
    puts "unconstrained endpoint $name"
  }
  fail "[llength $unconstrained] unconstrained endpoints, first [join [lrange $unconstrained 0 9] { }]"
} else {
  note "no unconstrained endpoints"
}

# Parasitics
if { [catch { read_spef $spef } message] } {
  stop "parasitics: $message"
}
# A SPEF of another layout reads with warnings only and leaves nets without
# parasitics, so the annotation is counted. Drivers without a load, such as
# the tree builder's dummy loads and unused slice outputs, have nothing to
# annotate.
set annotation [file rootname $report]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set text [read [set handle [open $annotation]]]
close $handle
if { [llength [regexp -all -inline {Found \d+ (?:partially )?unannotated drivers} $text]] != 2 } {
  stop "parasitics: the annotation report in $annotation has no driver counts"
}
set floating 0
set unannotated {}
foreach line [split $text "\n"] {
  if { ![regexp {^ (\S+)$} $line -> name] } {
    continue
  }
  set pin [get_pins -quiet $name]
  if { $pin ne "" } {
    set net [$pin net]
    if { $net eq "NULL" || ([llength [get_pins -quiet -of_objects $net]] == 1 &&
                            ![llength [get_ports -quiet -of_objects $net]]) } {
      incr floating
      continue
    }
  }
  lappend unannotated $name
}
if { [llength $unannotated] } {
  fail "parasitics: [llength $unannotated] drivers with a load but without parasitics, first [join [lrange $unannotated 0 9] { }]"
} else {
  note "every driver with a load annotated ($floating drivers without a load)"
}

# Timing
foreach {check side} {setup max hold min} {
  set worst [sta::format_time [sta::worst_slack_cmd $side] 1]
  set total [sta::format_time [sta::total_negative_slack_cmd $side] 1]
  note "$check worst slack $worst ps, total negative slack $total ps"
}
set details [file rootname $report]_paths.txt
report_tns > $details
report_wns >> $details
report_tns -min >> $details
report_wns -min >> $details
report_checks -path_delay max -fields {slew capacitance fanout} -digits 1 >> $details
report_checks -path_delay min -fields {slew capacitance fanout} -digits 1 >> $details
note "paths in $details"

if { $failures } {
  note "$failures failed"
  close $summary
  exit 1
}
close $summary
puts "handoff-check: PASS, the hand-off files link, every endpoint is constrained and every loaded net annotated"
