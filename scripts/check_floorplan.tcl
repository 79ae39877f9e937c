# Floorplan and scan targets on a placed database (TARGETS, DB, FLOW_CONFIG)

set failures 0
set checks 0
proc verdict { name ok detail } {
  global failures checks
  incr checks
  if { $ok } {
    puts "pass $name: $detail"
  } else {
    incr failures
    puts "FAIL $name: $detail"
  }
}

source $::env(TARGETS)
read_db $::env(DB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set die [$block getDieArea]
set core_area [expr { double([$core dx]) * [$core dy] / $dbu / $dbu }]

# Utilization and scan flops
set cell_area 0.0
set flops 0
set scan_flops 0
set plain_flops {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if { [$master isBlock] } {
    lappend macros $inst
  }
  if { [string match "FILLER*" $name] || [string match "DECAP*" $name] } {
    continue
  }
  set cell_area [expr { $cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu }]
  if { [string match "SDF*" $name] } {
    incr flops
    incr scan_flops
  } elseif { [regexp {^(DFF|DHL|DLL|ASYNC)} $name] } {
    incr flops
    set allowed 0
    foreach pattern $target(plain_flops) {
      if { [string match $pattern [$inst getName]] } {
        set allowed 1
      }
    }
    if { !$allowed } {
      lappend plain_flops [$inst getName]
    }
  }
}
set utilization [expr { 100.0 * $cell_area / $core_area }]
verdict utilization [expr { $utilization >= $target(utilization_min) && $utilization <= $target(utilization_max) }] \
  [format "%.1f%% of %.0f um2 (target %s to %s%%)" $utilization $core_area $target(utilization_min) $target(utilization_max)]
verdict scan_flops [expr { [llength $plain_flops] == 0 && $scan_flops > 0 }] \
  "$scan_flops of $flops flops are scan flops, [llength $plain_flops] plain outside the list [lrange $plain_flops 0 4]"

# Outline
set width [expr { double([$die dx]) / $dbu }]
set height [expr { double([$die dy]) / $dbu }]
verdict outline [expr { abs($width - $target(width)) < 0.01 && abs($height - $target(height)) < 0.01 }] \
  [format "%.2f x %.2f um (target %s x %s)" $width $height $target(width) $target(height)]

# Macro count and orientation
set bad_orient {}
foreach inst $macros {
  if { [$inst getOrient] ni $target(macro_orients) || [$inst getPlacementStatus] ni {FIRM LOCKED} } {
    lappend bad_orient "[$inst getName] [$inst getOrient] [$inst getPlacementStatus]"
  }
}
verdict macros [expr { [llength $macros] == $target(macros) && [llength $bad_orient] == 0 }] \
  "[llength $macros] macros (target $target(macros)), orientations $target(macro_orients): [expr { [llength $bad_orient] ? $bad_orient : {all} }]"

# Keep-out around macros
set halo [expr { round($target(halo) * $dbu) }]
set intruders {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master isBlock] || ![$inst isPlaced] } {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if { [$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
         [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo } {
      lappend intruders [$inst getName]
      break
    }
  }
}
verdict keepout [expr { [llength $intruders] == 0 }] \
  "[llength $intruders] cells within $target(halo) um of a macro [lrange $intruders 0 4]"

# Pin sides and layers
set wrong {}
set high_pins {}
set layer_order {M1 M2 M3 M4 M5 M6 M7 M8 M9}
set top_index [lsearch $layer_order $target(max_layer)]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set want ""
  foreach {pattern side} $target(pin_sides) {
    if { [string match $pattern $name] } {
      set want $side
      break
    }
  }
  set box [$bterm getBBox]
  set side ""
  if { [$box yMax] >= [$die yMax] } {
    set side north
  } elseif { [$box yMin] <= [$die yMin] } {
    set side south
  } elseif { [$box xMin] <= [$die xMin] } {
    set side west
  } elseif { [$box xMax] >= [$die xMax] } {
    set side east
  }
  if { $want eq "" || $side ne $want } {
    lappend wrong "$name:$side/$want"
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      set layer [[$shape getTechLayer] getName]
      if { [lsearch $layer_order $layer] > $top_index } {
        lappend high_pins "$name:$layer"
      }
    }
  }
}
verdict pin_sides [expr { [llength $wrong] == 0 }] "[llength $wrong] ports off their edge [lrange $wrong 0 4]"
verdict pin_layers [expr { [llength $high_pins] == 0 }] "[llength $high_pins] pins above $target(max_layer) [lrange $high_pins 0 4]"

# Flow routing layer
set config [open $::env(FLOW_CONFIG)]
set text [read $config]
close $config
set max_layer ""
regexp -line {^\s*export\s+MAX_ROUTING_LAYER\s*[?:]?=\s*(\S+)} $text -> max_layer
verdict routing_layer [expr { $max_layer eq $target(max_layer) }] "MAX_ROUTING_LAYER $max_layer (target $target(max_layer))"

# Verdict
if { $checks == 0 } {
  set failures 1
}
if { $failures } {
  puts "FLOORPLAN FAIL: $failures of $checks checks"
  exit 1
}
puts "FLOORPLAN PASS: $checks checks"
