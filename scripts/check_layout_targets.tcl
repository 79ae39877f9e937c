# Layout targets outside sign-off, on a placed or final database (DB, LEVEL)

set passed 0
set failed 0
proc report_target { name figure limit ok } {
  global passed failed
  if { $ok } {
    incr passed
    set verdict pass
  } else {
    incr failed
    set verdict FAIL
  }
  puts [format "%-18s %-44s %-22s %s" $name $figure $limit $verdict]
}

proc finish { } {
  global passed failed
  puts "layout targets: $passed passed, $failed failed"
  if { $failed > 0 || $passed == 0 } {
    exit 1
  }
  exit 0
}

proc give_up { reason } {
  global failed
  incr failed
  puts "layout targets: not measured, $reason"
  finish
}

foreach name {DB LEVEL} {
  if { ![info exists ::env($name)] || $::env($name) eq "" } {
    give_up "$name is not set"
  }
}
set level $::env(LEVEL)
if { $level ni {zrop_slice zrop_top} } {
  give_up "LEVEL is $level, expected zrop_slice or zrop_top"
}
if { ![file readable $::env(DB)] } {
  give_up "no database at $::env(DB)"
}

if { [catch { read_db $::env(DB) } message] } {
  give_up "read_db failed: $message"
}
set block [ord::get_db_block]
if { $block eq "NULL" || $block eq "" } {
  give_up "$::env(DB) holds no block"
}
if { [$block getName] ne $level } {
  give_up "$::env(DB) holds [$block getName], not $level"
}
set dbu [$block getDbUnitsPerMicron]

# Instance classes
# Tie cells are logic. Any master class outside the list below stops the run,
# because it could belong on either side of a ratio.
set logic_area 0.0
set logic_cells 0
set tap_area 0.0
set macro_area 0.0
set hold_area 0.0
set hold_cells 0
set slvt_cells 0
set odd_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  set area [expr { double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [$master isBlock] } {
    set macro_area [expr { $macro_area + $area }]
  } elseif { $type eq "CORE_WELLTAP" || [string match ENDCAP* $type] } {
    set tap_area [expr { $tap_area + $area }]
  } elseif { $type eq "CORE_SPACER" } {
    continue
  } elseif { $type in {CORE CORE_TIEHIGH CORE_TIELOW} } {
    incr logic_cells
    set logic_area [expr { $logic_area + $area }]
    # repair_timing -hold names every buffer it inserts hold<n> at the top of
    # the netlist, and resizing later keeps the name.
    if { [regexp {^hold[0-9]+$} [$inst getName]] } {
      incr hold_cells
      set hold_area [expr { $hold_area + $area }]
    }
    if { [string match *_ASAP7_75t_SL [$master getName]] } {
      incr slvt_cells
    }
  } else {
    lappend odd_masters "[$master getName] ($type)"
  }
}
if { [llength $odd_masters] > 0 } {
  give_up "masters of unknown class: [lrange [lsort -unique $odd_masters] 0 4]"
}
if { $logic_cells == 0 } {
  give_up "no standard cells in $::env(DB)"
}

# Hold buffers
# The share is taken over the logic cells only (no taps, endcaps, fillers,
# decaps or macros). Filler area follows the outline, not the logic, so
# counting it would loosen the cap on a final database.
set hold_limit 10.0
set hold_share [expr { 100.0 * $hold_area / $logic_area }]
report_target hold_buffer_area \
  [format "%d cells, %.1f of %.1f um2, %.2f%%" $hold_cells $hold_area $logic_area $hold_share] \
  [format "below %.0f%%" $hold_limit] [expr { $hold_share < $hold_limit }]

# SLVT share
set slvt_limit 25.0
set slvt_share [expr { 100.0 * $slvt_cells / $logic_cells }]
report_target slvt_share \
  [format "%d of %d cells, %.2f%%" $slvt_cells $logic_cells $slvt_share] \
  [format "at most %.0f%%" $slvt_limit] [expr { $slvt_share <= $slvt_limit }]

# Utilization
set core [$block getCoreArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]
if { $core_area <= 0 } {
  give_up "core area is empty"
}
set placed_area [expr { $logic_area + $tap_area + $macro_area }]
set utilization [expr { 100.0 * $placed_area / $core_area }]
set figure [format "%.1f of %.1f um2, %.2f%%" $placed_area $core_area $utilization]
if { $level eq "zrop_slice" } {
  set utilization_target 54.0
  set utilization_tolerance 1.0
  report_target utilization $figure \
    [format "%.0f +/- %.0f%%" $utilization_target $utilization_tolerance] \
    [expr { abs($utilization - $utilization_target) <= $utilization_tolerance }]
} else {
  report_target utilization $figure "reported only" 1
}

if { $level eq "zrop_slice" } {
  finish
}

# Slice row
set slices {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq "zrop_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 4 } {
  give_up "[llength $slices] zrop_slice instances, expected 4"
}
foreach inst $slices {
  if { ![$inst isPlaced] } {
    give_up "[$inst getName] is not placed"
  }
}
set slices [lsort -command { apply { { a b } {
  expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
} } } $slices]

# Orientation and row
set orientations {}
set rows {}
foreach inst $slices {
  lappend orientations [$inst getOrient]
  lappend rows [[$inst getBBox] yMin]
}
report_target slice_orientation [join $orientations " "] "all R0" \
  [expr { [lsort -unique $orientations] eq "R0" }]
set row_spread [expr { ([tcl::mathfunc::max {*}$rows] - [tcl::mathfunc::min {*}$rows]) / double($dbu) }]
report_target slice_row [format "bottom edges within %.3f um" $row_spread] "one row" \
  [expr { $row_spread == 0 }]

# Channels between slices
set channel_limit 10.0
set channels {}
foreach west [lrange $slices 0 2] east [lrange $slices 1 3] {
  lappend channels [expr { ([[$east getBBox] xMin] - [[$west getBBox] xMax]) / double($dbu) }]
}
set widest [tcl::mathfunc::max {*}$channels]
set narrowest [tcl::mathfunc::min {*}$channels]
report_target slice_channels [join [lmap channel $channels { format "%.2f" $channel }] " "] \
  [format "0 to %.0f um" $channel_limit] \
  [expr { $narrowest >= 0 && $widest <= $channel_limit }]

# Strip aspect
# The requirements give the aspect only as about 5:1, so we accept 4.5 to 5.5
# (10% either side).
set die [$block getDieArea]
set strip_width [expr { double([$die dx]) / $dbu }]
set strip_height [expr { double([$die dy]) / $dbu }]
set aspect [expr { $strip_width / $strip_height }]
report_target strip_aspect [format "%.2f x %.2f um, %.2f" $strip_width $strip_height $aspect] \
  "4.5 to 5.5" [expr { $aspect >= 4.5 && $aspect <= 5.5 }]

finish
