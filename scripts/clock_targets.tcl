# core_clk tree targets of one level at one corner, a session each

set level $::env(CLOCK_LEVEL)
set corner $::env(CLOCK_CORNER)
set out $::env(CLOCK_OUT)
set slices {u_slice0 u_slice1 u_slice2 u_slice3}
lassign $::env(CLOCK_LIMITS) spread_limit insertion_limit skew_limit

proc fail {message} {
  puts "FAIL $::level $::corner: $message"
  puts "clock targets session failed: $::level $::corner"
  exit 1
}

# Inputs
set database $::env(CLOCK_DB)
set spef $::env(CLOCK_SPEF)
set sdc constraints/$level.sdc
set inputs [list $database $sdc {*}$::env(CLOCK_LIBS)]
if { $spef ne "" } {
  lappend inputs $spef
}
if { $level eq "zrop_top" } {
  set slice_figures $out/zrop_slice_$corner.txt
  lappend inputs $slice_figures
}
foreach file $inputs {
  if { ![file readable $file] } {
    fail "missing file $file"
  }
}

# Libraries
# The kit's SIMPLE libraries put timing groups on output pins, which the
# reader warns about once per cell and otherwise ignores.
suppress_msg 1212
foreach file $::env(CLOCK_LIBS) {
  read_liberty $file
}
read_db $database
puts "database $database"

# Parasitics
if { $spef ne "" } {
  if { [catch { read_spef $spef } message] } {
    fail "SPEF $spef not read: $message"
  }
  set parasitics spef
  puts "parasitics from $spef"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
  puts "parasitics ESTIMATED from placement, no SPEF read"
}

# Constraints
set ::clock_tree_built 1
read_sdc $sdc
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}
# The tree targets are nominal delays, with OCV budgeted on top of them, so
# the SDC's derates are removed before the arrivals are read.
unset_timing_derate
report_worst_slack -max
puts "arrivals at nominal delay, the SDC derates removed"

# Clock net annotation
if { $parasitics eq "spef" } {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  if { ![regexp {Found (\d+) unannotated drivers} $text -> unannotated] } {
    fail "report_parasitic_annotation printed no driver count"
  }
  set bare {}
  foreach line [split $text \n] {
    if { [regexp {^\s+(\S+)$} $line -> name] } {
      set pin [sta::find_pin $name]
      if { $pin eq "NULL" || ![sta::is_clock $pin] } {
        continue
      }
      # A port always drives the root of the tree. The tree builder's dummy
      # loads drive no net, so they have no wire to annotate.
      set object [get_pins -quiet $name]
      if { ![llength $object] } {
        lappend bare $name
        continue
      }
      set net [get_nets -quiet -of_objects $object]
      if { [llength $net] && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1 } {
        lappend bare $name
      }
    }
  }
  puts "SPEF leaves $unannotated drivers unannotated, [llength $bare] of them on the clock network"
  if { [llength $bare] } {
    fail "clock nets without parasitics in $spef: [lrange $bare 0 4]"
  }
}

# Rising core_clk arrival at a pin in ps. A falling or ideal clock would
# carry half a period or no tree, so only the propagated rise counts.
proc arrival {pin} {
  set name [get_full_name $pin]
  set times {}
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path eq "NULL" || ![string match "* core_clk ^ (clock prop)*" [$path tag]] } {
      fail "no propagated rising core_clk arrival at $name"
    }
    lappend times [expr { [$path arrival] * 1e12 }]
  }
  if { ![llength $times] } {
    fail "no timing vertex at $name"
  }
  return [tcl::mathfunc::max {*}$times]
}

proc stats {times} {
  set mean [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
  return [list [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times]]
}

set root [sta::find_pin core_clk]
if { $root eq "NULL" } {
  fail "no core_clk port"
}
set root_arrival [arrival $root]

# Register clock pins
# Macro clock pins are left out. The SRAM clocks are taken early on purpose,
# and at the top the slices stand for their own registers.
set registers {}
set macros {}
set units [dict create]
foreach pin [all_registers -clock core_clk -clock_pins] {
  set instance [sta::sta_to_db_inst [$pin instance]]
  set time [expr { [arrival $pin] - $root_arrival }]
  if { [[$instance getMaster] isBlock] } {
    lappend macros $time
  } else {
    lappend registers $time
    set name [string map {\\ "" / .} [$instance getName]]
    regexp {^(gen_port\[\d\]|u_md_cache\.gen_bank\[\d\]|u_\w+)} $name -> unit
    if { ![info exists unit] } {
      set unit top
    }
    dict lappend units $unit $time
    unset -nocomplain unit
  }
}
if { ![llength $registers] } {
  fail "no core_clk register"
}
lassign [stats $registers] register_min register_mean register_max
puts [format "%d register clock pins: min %.1f mean %.1f max %.1f ps from the core_clk port" \
  [llength $registers] $register_min $register_mean $register_max]

# Arrivals by unit, for balancing the tree's branches
foreach unit [lsort [dict keys $units]] {
  lassign [stats [dict get $units $unit]] unit_min unit_mean unit_max
  puts [format "  unit %-22s %6d registers: min %.1f mean %.1f max %.1f ps" \
    $unit [llength [dict get $units $unit]] $unit_min $unit_mean $unit_max]
}
if { [llength $macros] } {
  lassign [stats $macros] macro_min macro_mean macro_max
  puts [format "%d macro clock pins, left out: min %.1f max %.1f ps" [llength $macros] $macro_min $macro_max]
}

# Slice figures for the top session
if { $level eq "zrop_slice" } {
  set stream [open $out/zrop_slice_$corner.txt w]
  puts $stream [list parasitics $parasitics registers [llength $registers] \
    min $register_min mean $register_mean max $register_max]
  close $stream
  puts "clock targets session done: $level $corner"
  exit 0
}

# Slice taps
set taps {}
foreach slice $slices {
  set pin [get_pins -quiet $slice/core_clk]
  if { [llength $pin] != 1 } {
    fail "no pin $slice/core_clk"
  }
  set tap [expr { [arrival $pin] - $root_arrival }]
  lappend taps $tap
  puts [format "tap %s/core_clk %.1f ps" $slice $tap]
}
lassign [stats $taps] tap_min tap_mean tap_max
set spread [expr { $tap_max - $tap_min }]

# Both levels
set stream [open $slice_figures]
set slice [read $stream]
close $stream
foreach key {parasitics registers min mean max} {
  if { ![dict exists $slice $key] } {
    fail "$slice_figures has no $key"
  }
}
set slice_skew [expr { [dict get $slice max] - [dict get $slice min] }]
set top_skew [expr { $register_max - $register_min }]
set latest $register_max
set earliest $register_min
foreach tap $taps {
  set latest [expr { max($latest, $tap + [dict get $slice max]) }]
  set earliest [expr { min($earliest, $tap + [dict get $slice min]) }]
}
set insertion $latest
set skew [expr { $latest - $earliest }]
puts [format "slice registers via the taps: %.1f to %.1f ps, %d a slice" \
  [expr { $tap_min + [dict get $slice min] }] [expr { $tap_max + [dict get $slice max] }] [dict get $slice registers]]

# Table row
proc judge {value limit} {
  return [expr { $value <= $limit ? "pass" : "FAIL" }]
}
set estimated {}
if { $parasitics eq "estimated" } {
  lappend estimated zrop_top
}
if { [dict get $slice parasitics] eq "estimated" } {
  lappend estimated zrop_slice
}
set row [list $corner \
  [format %.1f $spread] [judge $spread $spread_limit] \
  [format %.1f $insertion] [judge $insertion $insertion_limit] \
  [format %.1f $skew] [judge $skew $skew_limit] \
  [format %.1f $top_skew] [format %.1f $slice_skew] \
  [format %.1f $register_mean] [format %.1f [dict get $slice mean]] \
  [expr { [llength $estimated] ? [join $estimated +] : "-" }]]
set stream [open $out/$corner.row w]
puts $stream [join $row \t]
close $stream
puts "row [join $row { }]"
puts "clock targets session done: $level $corner"
