# Buffers for clock pins whose edge is too slow on the extracted tree
#
# The tree builder can leave a register on a leaf far from the rest of it.
# On run T27's tree (T24's inputs) one net of slice port 1's request clock
# had six registers at x = 351 to 355 um and two, req_tp_addr[7] and [13],
# at x = 243 um. The clock balance put its chain at the centre of all
# eight, x = 326 um, and the chain drove the far two over 83 um of wire:
# 58.6 ps of slew at TT on placement parasitics, and 67.3 ps against the
# specification's 60 ps in T24's sign-off after routing. Splitting that
# net's registers in the clock balance instead (run T29) left the far two
# on the tree builder's own buffer at x = 346 um, 103 um away, at 79.6 ps.
#
# So the ECO, on the extracted wires, takes each clock net's register and
# clock gate pins whose slew passes LIMIT ps, groups them where they lie
# within SPAN um of each other along the longer side, and puts a buffer
# between the net and each group. The buffer stands halfway between the
# net's driver and the group's centre, so that the long wire is cut in two
# and neither half drives it alone. Slew on a long clock wire is set by the
# wire more than by the corner (T29: 81.9 ps at SS, 79.6 ps at TT at the same
# pin), so the ECO's slow corner is judged against the typical limit.

# Groups of pins within SPAN database units of the group's first, along
# the longer side of their box
proc eco_clock_groups { iterms span } {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    if { !$found } {
      utl::error FLW 514 "ECO clock: no location for [$iterm getName]"
    }
    lappend points [list $x $y $iterm]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set axis [expr { $width >= $height ? 0 : 1 }]
  set groups {}
  set group {}
  set start ""
  foreach point [lsort -integer -index $axis $points] {
    set coordinate [lindex $point $axis]
    if { $start != "" && $coordinate - $start > $span } {
      lappend groups $group
      set group {}
      set start ""
    }
    if { $start == "" } {
      set start $coordinate
    }
    lappend group $point
  }
  lappend groups $group
  return $groups
}

proc eco_buffer_slow_clock_pins { limit span buffer_cell } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set span [expr { $span * $dbu }]
  set nets 0
  set buffers 0
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set slow {}
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
        continue
      }
      if { ![$iterm isInputSignal] || [[$iterm getMTerm] getName] != "CLK" } {
        continue
      }
      set pin [sta::find_pin [$iterm getName]]
      if { $pin == "NULL" || $pin == "" } {
        utl::error FLW 515 "ECO clock: no timing pin for [$iterm getName]"
      }
      set slew [get_property $pin slew_max]
      if { $slew > $limit } {
        lappend slow [list $iterm $slew]
      }
    }
    if { [llength $slow] == 0 } {
      continue
    }
    if { $driver == "" } {
      utl::error FLW 516 "ECO clock: [$net getName] has slow clock pins and no driving cell"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set slews [dict create]
    foreach item $slow {
      dict set slews [[lindex $item 0] getName] [lindex $item 1]
    }
    foreach group [eco_clock_groups [lmap item $slow { lindex $item 0 }] $span] {
      set sum_x 0.0
      set sum_y 0.0
      set pins {}
      set worst 0.0
      foreach point $group {
        lassign $point x y iterm
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        lappend pins [sta::find_pin [$iterm getName]]
        set worst [expr { max($worst, [dict get $slews [$iterm getName]]) }]
      }
      set centre_x [expr { $sum_x / [llength $group] }]
      set centre_y [expr { $sum_y / [llength $group] }]
      set x [expr { ($driver_x + $centre_x) / 2.0 / $dbu }]
      set y [expr { ($driver_y + $centre_y) / 2.0 / $dbu }]
      if { [llength $pins] > 1 } {
        insert_buffer -buffer_cell $buffer_cell -net [get_nets [$net getName]] -load_pins $pins \
          -location [list $x $y] -buffer_name eco_clock -net_name eco_clock_net
      } else {
        insert_buffer -buffer_cell $buffer_cell -load_pins $pins \
          -location [list $x $y] -buffer_name eco_clock -net_name eco_clock_net
      }
      # The new net is found from a pin of the group, and it is a clock net.
      set new_net [[lindex [lindex $group 0] 2] getNet]
      $new_net setSigType CLOCK
      utl::info FLW 517 [format "ECO clock: %s, %d pins at up to %.1f ps, buffer at (%.1f, %.1f) um" \
        [$net getName] [llength $pins] $worst $x $y]
      incr buffers
    }
    incr nets
  }
  utl::info FLW 518 "ECO clock: $nets nets, $buffers buffers for clock pins over $limit ps"
}
