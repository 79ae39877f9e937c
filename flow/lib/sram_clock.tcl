# SRAM clock pins off the tree builder and back onto the register tree

# The tree builder puts every macro on a macro tree of its own, which clocked
# SRAMs well ahead of the flops. We take their clock pins off before the tree
# is built and join them afterwards, through a clock buffer of their own
# beside the pins, to the tree net whose arrival plus that buffer's delay is
# closest to SRAM_CLOCK_EARLY ahead of the registers, so that skew covers the
# SRAM's input hold.
#
# Joined straight to a tree net, a slice's register file hung at the end of
# that net's longest wire: on global-route parasitics its clock pins saw 219
# fF and a slew of 1.28 ns, and came 566 ps after the net's driver, which
# turned the 40 ps of early clock into 390 ps of late clock (run S6).

proc take_sram_clocks_off {} {
  set ::sram_clock_pins {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { ![$master isBlock] || ![string match $::env(SRAM_CLOCK_MASTERS) [$master getName]] } {
      continue
    }
    foreach pin_name $::env(SRAM_CLOCK_PINS) {
      set pin [$inst findITerm $pin_name]
      set net [$pin getNet]
      if { $net == "NULL" } {
        utl::error FLW 131 "[$inst getName]/$pin_name has no clock net"
      }
      lappend ::sram_clock_pins [list $inst $pin_name [$net getName]]
      $pin disconnect
    }
  }
  utl::info FLW 132 "[llength $::sram_clock_pins] SRAM clock pins taken off the tree"
}

# Latest rising-edge arrival at a pin, in ps
proc pin_arrival { pin } {
  foreach vertex [$pin vertices] {
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
    if { $path != "NULL" } {
      return [expr { [$path arrival] * 1e12 }]
    }
  }
  return ""
}

# Tree nets below a root net, with the arrival at their driver's output
proc tree_nets { root_name } {
  set block [ord::get_db_block]
  set queue [list [$block findNet $root_name]]
  set nets {}
  set registers {}
  while { [llength $queue] > 0 } {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    lappend nets $net
    foreach term [$net getITerms] {
      if { ![$term isInputSignal] } {
        continue
      }
      set inst [$term getInst]
      set master_name [[$inst getMaster] getName]
      if { [string match BUF* $master_name] || [string match CKINV* $master_name] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] != "NULL" } {
            lappend queue [$output getNet]
          }
        }
      } elseif { [$term getMTerm] != "NULL" && [[$term getMTerm] getName] == "CLK" } {
        lappend registers $term
      }
    }
  }
  return [list $nets $registers]
}

# Location for an SRAM's clock buffer: beside its clock pins on the side they
# face, or, where no row is there, just under the macro on that side
proc sram_buffer_location { inst pins } {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set box [$inst getBBox]
  lassign [[lindex $pins 0] getAvgXY] found pin_x pin_y
  if { abs($pin_x - [$box xMin]) < abs($pin_x - [$box xMax]) } {
    set x [expr { [$box xMin] - 2 * $micron }]
  } else {
    set x [expr { [$box xMax] + 2 * $micron }]
  }
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if { $x >= [$row_box xMin] && $x < [$row_box xMax] && $pin_y >= [$row_box yMin] && $pin_y < [$row_box yMax] } {
      return [list $x $pin_y]
    }
  }
  return [list $x [expr { [$box yMin] - 2 * $micron }]]
}

# Tree net whose driver's arrival is nearest to target (ps), with a penalty of
# 0.3 ps a micron beyond 20 um of wire from its driver to (x, y). The wire
# feeds one buffer input; at 1 ps a micron, the early tree nets near the
# slice's center were never chosen, and the register files' clock pins came
# only 8 ps ahead of the registers (run S6).
proc nearest_tree_net { nets target x y } {
  set micron [[ord::get_db_block] getDbUnitsPerMicron]
  set best ""
  set best_cost 1e9
  foreach net $nets {
    set driver ""
    foreach term [$net getITerms] {
      if { [$term isOutputSignal] } {
        set driver $term
      }
    }
    if { $driver == "" } {
      continue
    }
    set arrival [pin_arrival [sta::find_pin [$driver getName /]]]
    if { $arrival == "" } {
      continue
    }
    lassign [[$driver getInst] getLocation] driver_x driver_y
    set distance [expr { (abs($driver_x - $x) + abs($driver_y - $y)) / double($micron) }]
    set cost [expr { abs($arrival - $target) + 0.3 * max(0.0, $distance - 20.0) }]
    if { $cost < $best_cost } {
      set best_cost $cost
      set best [list $net $arrival $distance]
    }
  }
  return $best
}

proc join_sram_clocks {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  set buffer_master [[ord::get_db] findMaster $::env(SRAM_CLOCK_BUFFER)]
  if { $buffer_master == "NULL" } {
    utl::error FLW 136 "SRAM clock buffer $::env(SRAM_CLOCK_BUFFER) not found"
  }
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null

  # One buffer for each SRAM, driving all of its clock pins
  set by_inst [dict create]
  foreach entry $::sram_clock_pins {
    lassign $entry inst pin_name root_name
    dict lappend by_inst [$inst getName] $entry
  }
  set buffer_count 0
  set ::sram_clock_joins {}
  dict for {inst_name entries} $by_inst {
    lassign [lindex $entries 0] inst pin_name root_name
    set roots [lsort -unique [lmap entry $entries { lindex $entry 2 }]]
    if { [llength $roots] != 1 } {
      utl::error FLW 137 "$inst_name has clock pins on several trees: $roots"
    }
    # A level may name a branch of its tree for an SRAM (sram_tree_root, see
    # the top's htree.tcl); otherwise the whole tree under its clock is searched.
    if { [info procs ::sram_tree_root] != "" } {
      set branch_root [::sram_tree_root $inst_name]
      if { $branch_root != "" } {
        set root_name $branch_root
      }
    }
    lassign [tree_nets $root_name] nets registers
    set sum 0.0
    set count 0
    foreach term $registers {
      set arrival [pin_arrival [sta::find_pin [$term getName /]]]
      if { $arrival != "" } {
        set sum [expr { $sum + $arrival }]
        incr count
      }
    }
    if { $count == 0 } {
      utl::error FLW 133 "no timed registers below $root_name"
    }
    set registers_mean [expr { $sum / $count }]
    set target [expr { $registers_mean - $::env(SRAM_CLOCK_EARLY) - $::env(SRAM_CLOCK_BUFFER_DELAY) }]

    set pins [lmap entry $entries { $inst findITerm [lindex $entry 1] }]
    lassign [sram_buffer_location $inst $pins] pin_x pin_y

    set best [nearest_tree_net $nets $target $pin_x $pin_y]
    if { $best == "" } {
      utl::error FLW 134 "no tree net found for [$inst getName]/$pin_name"
    }
    lassign $best net arrival distance
    set buffer [odb::dbInst_create $block $buffer_master sram_clkbuf_$buffer_count]
    incr buffer_count
    $buffer setLocation $pin_x $pin_y
    $buffer setPlacementStatus PLACED
    set buffer_net [odb::dbNet_create $block "[$buffer getName]_clk"]
    $buffer_net setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    foreach pin $pins {
      $pin connect $buffer_net
    }
    lappend ::sram_clock_joins [list $inst [lindex $pins 0] $buffer $nets $pin_x $pin_y $registers_mean $best]
  }

  # The wire to the buffer, the buffer and the wire up to the pins take more
  # or less than SRAM_CLOCK_BUFFER_DELAY. Each round measures the arrival at
  # the clock pins and moves the buffer's input by the error, until the pins
  # come within 5 ps of SRAM_CLOCK_EARLY ahead of the registers.
  for { set round 0 } { $round < 4 } { incr round } {
    estimate_parasitics -placement
    report_worst_slack -max > /dev/null
    set moved 0
    set joins {}
    foreach join $::sram_clock_joins {
      lassign $join inst pin buffer nets x y registers_mean best
      lassign $best net arrival distance
      set error [expr { [pin_arrival [sta::find_pin [$pin getName /]]] - ($registers_mean - $::env(SRAM_CLOCK_EARLY)) }]
      if { abs($error) > 5.0 } {
        set choice [nearest_tree_net $nets [expr { $arrival - $error }] $x $y]
        if { [lindex $choice 0] != $net } {
          [$buffer findITerm A] disconnect
          [$buffer findITerm A] connect [lindex $choice 0]
          set best $choice
          incr moved
        }
      }
      lappend joins [list $inst $pin $buffer $nets $x $y $registers_mean $best]
    }
    set ::sram_clock_joins $joins
    if { $moved == 0 } {
      break
    }
  }

  estimate_parasitics -placement
  report_worst_slack -max > /dev/null
  foreach join $::sram_clock_joins {
    lassign $join inst pin buffer nets x y registers_mean best
    lassign $best net arrival distance
    set pin_arrival [pin_arrival [sta::find_pin [$pin getName /]]]
    utl::info FLW 135 [format "%s on %s through its own buffer: %.1f ps at the tree driver %.1f um away, %.1f ps at the clock pin, registers %.1f ps" \
      [$inst getName] [$net getName] $arrival $distance $pin_arrival $registers_mean]
  }
}
