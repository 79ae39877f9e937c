# SRAM clock pins off the tree builder and back onto the register tree

# The tree builder puts every macro on a macro tree of its own, which clocked
# SRAMs well ahead of the flops. We take their clock pins off before the tree
# is built and join each one afterwards to the tree net whose arrival is
# closest to SRAM_CLOCK_EARLY ahead of the registers, so that skew covers the
# SRAM's input hold.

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

proc join_sram_clocks {} {
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  estimate_parasitics -placement
  report_worst_slack -max > /dev/null

  foreach entry $::sram_clock_pins {
    lassign $entry inst pin_name root_name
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
    set target [expr { $sum / $count - $::env(SRAM_CLOCK_EARLY) }]

    # Nearest arrival to the target, with a penalty of 1 ps a micron beyond
    # 20 um of wire to the SRAM's clock pin
    set pin [$inst findITerm $pin_name]
    lassign [$pin getAvgXY] found pin_x pin_y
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
      lassign [[$driver getInst] getLocation] x y
      set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($micron) }]
      set cost [expr { abs($arrival - $target) + max(0.0, $distance - 20.0) }]
      if { $cost < $best_cost } {
        set best_cost $cost
        set best [list $net $arrival $distance]
      }
    }
    if { $best == "" } {
      utl::error FLW 134 "no tree net found for [$inst getName]/$pin_name"
    }
    lassign $best net arrival distance
    $pin connect $net
    utl::info FLW 135 [format "%s/%s on %s: %.1f ps at the driver, registers %.1f ps, %.1f um away" \
      [$inst getName] $pin_name [$net getName] $arrival [expr { $sum / $count }] $distance]
  }
  estimate_parasitics -placement
}
