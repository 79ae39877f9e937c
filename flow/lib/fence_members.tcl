# Buffers into the fences of the units they serve

# Repair, hold, port and clock buffers are created after the floorplan and
# join no group, so legalizing pushes every one of them out of the unit's
# exclusive fence. On run T15 the L2 arbiter's fence (two boxes of 138 x 21.5
# um at about 55% cell area) left 3,105 hold buffers, 703 clock padding
# buffers, 390 tree buffers, 663 repair buffers and 428 port buffers in the 8
# um above it, at 75 to 86% cell area, and the detailed router's first two
# rounds left 60% of their markers there.
#
# A buffer or inverter that the flow made joins a unit's group when every
# grouped cell it connects to belongs to that unit. Chains (clock padding,
# repeaters) join one link a pass. Synthesized cells keep their place, so the
# crossbar stays unfenced, and so do the H-tree's buffers and cells beside a
# macro (SRAM clock buffers, slice pins). So do cells more than 10 um from
# the fence, such as the repeaters along the long buses between units, which
# would otherwise be drawn into the fences at either end.
proc fence_distance { inst group } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 }]
  set y [expr { ([$box yMin] + [$box yMax]) / 2.0 }]
  set nearest 1e12
  foreach fence [[$group getRegion] getBoundaries] {
    set dx [expr { max([$fence xMin] - $x, 0, $x - [$fence xMax]) }]
    set dy [expr { max([$fence yMin] - $y, 0, $y - [$fence yMax]) }]
    set nearest [expr { min($nearest, hypot($dx, $dy)) }]
  }
  return [expr { $nearest / $dbu }]
}

proc join_unit_fences { { reach 10.0 } } {
  set block [ord::get_db_block]
  set joined 0

  for {set pass 1} {$pass <= 30} {incr pass} {
    set added {}

    foreach inst [$block getInsts] {
      if { [$inst getGroup] != "NULL" || [$inst isFixed] } {
        continue
      }
      set master [$inst getMaster]
      set leaf [lindex [split [$inst getName] /] end]
      if { [$master isBlock] || [string match htree_* $leaf] || [string match _* $leaf]
           || ![regexp {^(BUF|HB|INV|CKINV)} [$master getName]] } {
        continue
      }

      set groups {}
      set beside_macro 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if { $net == "NULL" || [$net isSpecial] } {
          continue
        }
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if { $other_inst == $inst } {
            continue
          }
          if { [[$other_inst getMaster] isBlock] } {
            set beside_macro 1
          }
          set group [$other_inst getGroup]
          if { $group != "NULL" } {
            dict set groups [$group getName] $group
          }
        }
      }

      if { !$beside_macro && [dict size $groups] == 1 } {
        set group [lindex [dict values $groups] 0]
        if { [fence_distance $inst $group] <= $reach } {
          lappend added [list $inst $group]
        }
      }
    }

    # Joined after the pass, so that a chain grows one link a pass
    foreach entry $added {
      lassign $entry inst group
      $group addInst $inst
    }
    incr joined [llength $added]
    if { [llength $added] == 0 } {
      break
    }
  }

  utl::info FLW 331 "$joined buffers joined the fence of the unit they serve in $pass passes"
}

# Fences lifted once the units are placed
# After placement the units have their places, and the clock tree's buffers,
# the leaves' padding and the hold buffers are placed by their loads. With
# the fences kept they were legalized into the rows outside them (see
# above); without them they stay beside their loads, inside the former
# fence. Detailed placement moves cells only locally, so no unit drifts.
proc lift_unit_fences {} {
  set block [ord::get_db_block]
  set regions [llength [$block getRegions]]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
  }
  utl::info FLW 332 "$regions unit fences lifted after placement"
}
