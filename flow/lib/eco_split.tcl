# Load split of the nets that miss the slew limit on their extracted wire
#
# The ECO's repair estimates a net that it makes from its placement, and the
# estimate can read a third of the routed slew. On run T24's routed top, a
# 128-pin net in metadata bank 2 (176 um of wire, mostly M2 and M3) read a
# slew of 499 ps at its far loads. The repair put one buffer ahead of all its
# loads, whose net it estimated at 159 ps, and once routed that net read
# 499 ps again, and 166 ps of wire delay on the top's worst path.
#
# Such a net gets its loads split before the repair: they are sorted along
# the longer side of the net's box and cut into groups of at most FANOUT,
# and each group is driven by a buffer at its centre. The repair then works
# on the smaller nets.

# Worst slew at a net's loads, in ps, on the parasitics that STA holds
proc eco_worst_load_slew { loads } {
  set worst 0.0
  foreach iterm $loads {
    set pin [sta::find_pin [$iterm getName]]
    if { $pin == "NULL" || $pin == "" } {
      utl::error FLW 510 "ECO split: no timing pin for [$iterm getName]"
    }
    set slew [get_property $pin slew_max]
    if { $slew > $worst } {
      set worst $slew
    }
  }
  return $worst
}

proc eco_split_slow_nets { fanout limit buffer_cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set split 0
  set buffers 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    if { [llength [$net getITerms]] <= $fanout + 1 } {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] <= $fanout } {
      continue
    }
    set worst [eco_worst_load_slew $loads]
    if { $worst <= $limit } {
      continue
    }
    set box [$net getTermBBox]
    set along_x [expr { [$box dx] >= [$box dy] }]
    set keyed {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        utl::error FLW 511 "ECO split: no location for [$iterm getName]"
      }
      lappend keyed [list [expr { $along_x ? $x : $y }] $x $y $iterm]
    }
    set keyed [lsort -real -index 0 $keyed]
    set count [llength $keyed]
    set groups [expr { ($count + $fanout - 1) / $fanout }]
    set size [expr { ($count + $groups - 1) / $groups }]
    set name [$net getName]
    for { set group 0 } { $group < $groups } { incr group } {
      set members [lrange $keyed [expr { $group * $size }] [expr { ($group + 1) * $size - 1 }]]
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      foreach member $members {
        lassign $member key x y iterm
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        lappend pins [sta::find_pin [$iterm getName]]
      }
      set centre [list [expr { $sum_x / [llength $members] / $dbu }] \
        [expr { $sum_y / [llength $members] / $dbu }]]
      insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $centre \
        -buffer_name eco_split -net_name eco_split_net
      incr buffers
    }
    utl::info FLW 512 "ECO split: $name, $count loads at up to [format %.0f $worst] ps, in $groups groups"
    incr split
  }
  utl::info FLW 513 "ECO split: $split nets, $buffers buffers"
}

# Repeater at the middle of a net with few loads that misses the slew limit
# on its extracted wire. The repair cannot see such a net: its model of the
# wire comes from the placement, and on run T33 67 pins of nets of one to
# three loads, 75 to 90 um apart but routed over 200 um or more, read 322 to
# 499 ps at SS before the ECO and the same after it, untouched. A buffer
# halfway between the driver and the loads halves each wire.
proc eco_repeat_slow_nets { fanout limit buffer_cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set repeated 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "SIGNAL" || [llength [$net getBTerms]] > 0 } {
      continue
    }
    set drivers {}
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend drivers $iterm
      } elseif { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $drivers] != 1 || [llength $loads] == 0 || [llength $loads] > $fanout } {
      continue
    }
    set worst [eco_worst_load_slew $loads]
    if { $worst <= $limit } {
      continue
    }

    lassign [[lindex $drivers 0] getAvgXY] found driver_x driver_y
    if { !$found } {
      utl::error FLW 520 "ECO repeat: no location for [[lindex $drivers 0] getName]"
    }
    set sum_x 0.0
    set sum_y 0.0
    set pins {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found x y
      if { !$found } {
        utl::error FLW 521 "ECO repeat: no location for [$iterm getName]"
      }
      set sum_x [expr { $sum_x + $x }]
      set sum_y [expr { $sum_y + $y }]
      lappend pins [sta::find_pin [$iterm getName]]
    }
    set count [llength $loads]
    set middle [list [expr { ($driver_x + $sum_x / $count) / 2 / $dbu }] \
      [expr { ($driver_y + $sum_y / $count) / 2 / $dbu }]]
    insert_buffer -buffer_cell $buffer_cell -load_pins $pins -location $middle \
      -buffer_name eco_repeat -net_name eco_repeat_net
    utl::info FLW 522 "ECO repeat: [$net getName], $count loads at up to [format %.0f $worst] ps"
    incr repeated
  }
  utl::info FLW 523 "ECO repeat: $repeated nets"
}
