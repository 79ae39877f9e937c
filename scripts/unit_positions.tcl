# Registers of each fenced unit of the placed top against its fence (DB)

set db_path $::env(DB)
if { ![file exists $db_path] } {
  puts "unit_positions: no database at $db_path"
  exit 1
}
read_db $db_path
set block [ord::get_db_block]

# Fences by region
set unit_of_group [dict create]
set boxes [dict create]
foreach region [$block getRegions] {
  set name [$region getName]
  set region_boxes {}
  foreach box [$region getBoundaries] {
    lappend region_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  dict set boxes $name $region_boxes
  foreach group [$region getGroups] {
    dict set unit_of_group [$group getName] $name
  }
}
if { [dict size $boxes] == 0 } {
  puts "unit_positions: $db_path has no fences"
  exit 1
}

# Unfenced units by name
set free_units {u_xbar u_md_cache}

proc percentile { values fraction } {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr { int($fraction * ([llength $sorted] - 1)) }]]
}

proc inside { boxes x y } {
  foreach box $boxes {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# Register positions by unit
# Registers here are the flops, latches and clock gates.
set xs [dict create]
set ys [dict create]
set outside [dict create]
set per_micron [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  if { ![regexp {^(DFF|SDF|DLL|DHL|ICG)} [[$inst getMaster] getName]] } {
    continue
  }
  set group [$inst getGroup]
  lassign [$inst getLocation] x y
  if { $group != "NULL" } {
    set unit [dict get $unit_of_group [$group getName]]
    if { ![inside [dict get $boxes $unit] $x $y] } {
      dict incr outside $unit
    }
  } else {
    set name [string map {\\ "" / .} [$inst getName]]
    set unit other
    foreach prefix $free_units {
      if { [string equal -length [string length $prefix] $prefix $name] } {
        set unit $prefix
        break
      }
    }
  }
  dict lappend xs $unit [expr { double($x) / $per_micron }]
  dict lappend ys $unit [expr { double($y) / $per_micron }]
}

# Report
set failed 0
puts [format "%-24s %8s %26s %26s %9s %s" unit registers "x p10 p50 p90 (um)" "y p10 p50 p90 (um)" outside result]
foreach unit [concat [lsort [dict keys $boxes]] $free_units other] {
  if { ![dict exists $xs $unit] } {
    if { [dict exists $boxes $unit] } {
      puts [format "%-24s %8d %26s %26s %9s FAIL" $unit 0 - - -]
      set failed 1
    }
    continue
  }
  set unit_xs [dict get $xs $unit]
  set unit_ys [dict get $ys $unit]
  set x_text [format "%8.1f %8.1f %8.1f" [percentile $unit_xs 0.1] [percentile $unit_xs 0.5] [percentile $unit_xs 0.9]]
  set y_text [format "%8.1f %8.1f %8.1f" [percentile $unit_ys 0.1] [percentile $unit_ys 0.5] [percentile $unit_ys 0.9]]
  if { [dict exists $boxes $unit] } {
    set count_out [expr { [dict exists $outside $unit] ? [dict get $outside $unit] : 0 }]
    set result [expr { $count_out == 0 ? "pass" : "FAIL" }]
    if { $count_out > 0 } {
      set failed 1
    }
  } else {
    set count_out -
    set result "no fence"
  }
  puts [format "%-24s %8d %26s %26s %9s %s" $unit [llength $unit_xs] $x_text $y_text $count_out $result]
}
exit $failed
