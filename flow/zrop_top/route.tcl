# Before global routing: clock nets on M4 to M7, the rule only on the H-tree

# With every clock net held to M6 and M7, each register's clock pin took a
# via stack from M6 down through the logic, and global routing kept 15 rounds
# of overflow and then took the H-tree's own rule off one net at a time (run
# T6). The clock nets get M4 to M7; the H-tree's long trunks are assigned
# among them by the router.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M4-M7

# The tree builder gives every net it builds double spacing. On M6 and M7,
# with the signals over the slices, global routing then took one of those
# rules off at a time, each after another round of up to 50 passes of about
# a minute, and still overflowed after 30 minutes (run T6). The rule stays on
# the H-tree's own nets only: the outputs of the root, row, west, east and
# leaf buffers, and the clock port's net. A match on htree_* also kept it on
# the tree builder's net below the center buffer (htree_center_clk_regs).
set clock_port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set kept 0
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  if { [regexp {^htree_(root|row|west|east|leaf[0-3])_clk$} [$net getName]] || $net == $clock_port_net } {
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
