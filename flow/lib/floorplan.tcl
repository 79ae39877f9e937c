# Floorplan helpers shared by both levels

proc insts_of_master { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found $inst
    }
  }
  return [lsort -command compare_inst_names $found]
}

proc compare_inst_names { a b } {
  return [string compare -nocase [$a getName] [$b getName]]
}

proc dbu { microns } {
  return [expr { round($microns * [[ord::get_db_block] getDbUnitsPerMicron]) }]
}

proc microns { dbu } {
  return [expr { double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron] }]
}

# Ports matching any of the patterns, buses in bit order
proc ports_matching { patterns } {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    foreach pattern $patterns {
      if { [string match $pattern $name] } {
        lappend names $name
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Spread ports evenly over [low, high] microns along one die edge
proc place_ports_along { names edge low high } {
  set count [llength $names]
  if { $count == 0 } {
    return
  }
  set die [[ord::get_db_block] getDieArea]
  set x_max [microns [$die xMax]]
  set y_max [microns [$die yMax]]
  if { $edge == "north" || $edge == "south" } {
    set layer M5
    set size {0.024 0.144}
  } else {
    set layer M4
    set size {0.144 0.024}
  }
  set step [expr { ($high - $low) / $count }]
  set index 0
  foreach name $names {
    set along [expr { $low + ($index + 0.5) * $step }]
    switch $edge {
      north { set location [list $along $y_max] }
      south { set location [list $along 0.0] }
      west  { set location [list 0.0 $along] }
      east  { set location [list $x_max $along] }
    }
    place_pin -pin_name $name -layer $layer -location $location \
      -pin_size $size -force_to_die_boundary
    incr index
  }
}

proc check_ports_placed { } {
  set missing {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [llength [$bterm getBPins]] == 0 } {
      lappend missing [$bterm getName]
    }
  }
  if { [llength $missing] > 0 } {
    utl::error FLW 401 "ports without a pin: [lrange $missing 0 9]"
  }
}
