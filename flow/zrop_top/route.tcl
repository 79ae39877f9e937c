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
# the H-tree's own nets (htree_*, and the clock port's net) only.
set clock_port_net [[[ord::get_db_block] findBTerm core_clk] getNet]
set kept 0
set removed 0
foreach net [[ord::get_db_block] getNets] {
  if { [$net getNonDefaultRule] == "NULL" } {
    continue
  }
  if { [string match htree_* [$net getName]] || $net == $clock_port_net } {
    incr kept
  } else {
    $net setNonDefaultRule NULL
    incr removed
  }
}
utl::info FLW 311 "non-default rule kept on $kept H-tree nets, taken off $removed tree nets"
