# Before global routing: the H-tree on M6 and M7, other clock nets free, the rule only on the H-tree

# The router's clock layer range applies to every net marked as a clock.
# With every clock net held to M6 and M7, each register's clock pin took a
# via stack from M6 down through the logic, and global routing kept 15 rounds
# of overflow (run T6); with M4 to M7 for all of them, the router was free
# to take the H-tree's trunks down to M4 and M5. The H-tree's own nets keep the clock mark and
# get M6 and M7, as the specification requires; the tree builder's nets are
# marked as signals for the route, so that they take the signal range, and
# grt.tcl marks them as clocks again before the database is written.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7
proc is_htree_net { net } {
  return [expr { [regexp {^htree_(root|row|row_west|row_east|west|east|leaf[0-3])_clk$} [$net getName]] \
    || $net == [[[ord::get_db_block] findBTerm core_clk] getNet] }]
}
set ::clock_nets_routed_as_signals {}
foreach net [[ord::get_db_block] getNets] {
  if { [$net getSigType] == "CLOCK" && ![is_htree_net $net] } {
    $net setSigType SIGNAL
    lappend ::clock_nets_routed_as_signals $net
  }
}
utl::info FLW 312 "[llength $::clock_nets_routed_as_signals] tree builder nets routed in the signal range, the H-tree on M6 and M7"

# The tree builder gives every net it builds double spacing. On M6 and M7,
# with the signals over the slices, global routing then took one of those
# rules off at a time, each after another round of up to 50 passes of about
# a minute, and still overflowed after 30 minutes (run T6). The rule stays on
# the H-tree's own nets only: the outputs of the root, row, row repeater,
# west, east and leaf buffers, and the clock port's net. A match on htree_*
# also kept it on the tree builder's net below the center buffer
# (htree_center_clk_regs).
set kept 0
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  if { [is_htree_net $net] } {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr removed
  }
}
utl::info FLW 311 "non-default rule kept on $kept H-tree nets, taken off $removed tree nets"

# The platform derates every layer's capacity by a quarter. M3 to M7 carry
# only the router's own wires here (the slices block M1 to M5 under them, and
# the grid's straps are blockages of their own), so they are derated by a
# tenth, as in the slice, where that took run S6's tree from 369 overflows to
# none; M2, which the cells' pins crowd, keeps the quarter.
set_global_routing_layer_adjustment M2 0.25
set_global_routing_layer_adjustment M3-M7 0.10
