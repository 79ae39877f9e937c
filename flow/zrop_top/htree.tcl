# zrop_top clock H-tree, built ahead of the tree builder

# The root buffer stands at the clock port in the middle of the south edge.
# The trunk runs up the center column to the row buffer, which feeds the
# west and east buffers at W/4 and 3W/4 and the center branch. Each of those
# feeds two leaf buffers over the slice centers. A leaf drives its slice's
# clock pin and the buffer of the top's interface registers under that slice.
# Paths from the root to the four slice pins have equal wires and equal cells.

source $::env(FLOW_DIR)/lib/floorplan.tcl
source $::env(FLOW_DIR)/lib/branches.tcl

set block [ord::get_db_block]
set db [ord::get_db]
set ::tree_master [$db findMaster $::env(HTREE_BUFFER)]
set die_x1 [microns [[$block getDieArea] xMax]]
set middle [expr { $die_x1 / 2 }]

set slices [insts_of_master zrop_slice]
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_y [microns [lindex [[lindex $slices 0] getLocation] 1]]
set slice_centers {}
foreach inst $slices {
  lappend slice_centers [expr { [microns [lindex [$inst getLocation] 0]] + $slice_width / 2 }]
}

# Heights: the row trunk runs in the band 8 um under the slices, the leaves
# stand 3 um under them, next to the slice clock pins.
set row_y [expr { $slice_y - 8.0 }]
set leaf_y [expr { $slice_y - 3.0 }]
set root_y 1.5

proc tree_buffer { name x y } {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $::tree_master $name]
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

proc feed { inst net } {
  [$inst findITerm A] connect $net
}

proc output_net { inst } {
  return [[$inst findITerm Y] getNet]
}

# Sinks on the clock port net before the tree
set clock_net [[$block findBTerm core_clk] getNet]
set sinks {}
foreach term [$clock_net getITerms] {
  lappend sinks $term
}

# Tree buffers
set root [tree_buffer htree_root $middle $root_y]
set row [tree_buffer htree_row $middle $row_y]
set center [tree_buffer htree_center [expr { $middle + 2.0 }] $row_y]
set west_x [expr { ([lindex $slice_centers 0] + [lindex $slice_centers 1]) / 2 }]
set east_x [expr { ([lindex $slice_centers 2] + [lindex $slice_centers 3]) / 2 }]
set west [tree_buffer htree_west $west_x $row_y]
set east [tree_buffer htree_east $east_x $row_y]
set leaves {}
set ports {}
foreach x $slice_centers index {0 1 2 3} {
  lappend leaves [tree_buffer htree_leaf$index $x $leaf_y]
  lappend ports [tree_buffer htree_ports$index [expr { $x + 2.0 }] $leaf_y]
}

feed $root $clock_net
feed $row [output_net $root]
foreach inst [list $west $east $center] {
  feed $inst [output_net $row]
}
foreach leaf $leaves port $ports index {0 1 2 3} {
  feed $leaf [output_net [expr { $index < 2 ? $west : $east }]]
  feed $port [output_net $leaf]
}

# Sinks to their branch: a slice to its leaf, the interface registers under
# it to its port buffer, the rest to the center branch
set moved [dict create leaf 0 ports 0 center 0]
foreach term $sinks {
  set inst [$term getInst]
  set name [$inst getName]
  $term disconnect
  if { [[$inst getMaster] getName] == "zrop_slice" } {
    set index [lsearch -exact [lmap slice $slices { $slice getName }] $name]
    $term connect [output_net [lindex $leaves $index]]
    dict incr moved leaf
    continue
  }
  set branch [clock_branch $name]
  if { [regexp {^leaf([0-3])$} $branch -> index] } {
    $term connect [output_net [lindex $ports $index]]
    dict incr moved ports
  } else {
    $term connect [output_net $center]
    dict incr moved center
  }
}
utl::info FLW 301 "H-tree: [dict get $moved leaf] slice pins on leaves, [dict get $moved ports] interface sinks, [dict get $moved center] center sinks"

# Double width and spacing on M6 and M7 for the H-tree nets
create_ndr -name htree -width {M6:0.064 M7:0.064} -spacing {M6:0.064 M7:0.064}
set htree_nets {}
foreach inst [concat [list $root $row $west $east] $leaves] {
  lappend htree_nets [[output_net $inst] getName]
}
lappend htree_nets [$clock_net getName]
foreach name $htree_nets {
  assign_ndr -ndr htree -net $name
}
set ::htree_nets $htree_nets

# The tree builder works below the port buffers, the center buffer and every
# clock gate, and builds the APB clock's tree whole. Its long-wire repair is
# left off, because it buffered one H-tree branch and not the other.
set tree_roots [list [[output_net $center] getName]]
foreach port $ports {
  lappend tree_roots [[output_net $port] getName]
}
# Gated nets get plain names, because the tree builder cannot find a net
# whose name holds escaped brackets.
set gated_count 0
foreach inst [$block getInsts] {
  if { [string match ICG* [[$inst getMaster] getName]] } {
    set gated [[$inst findITerm GCLK] getNet]
    if { $gated != "NULL" } {
      $gated rename gated_clk_$gated_count
      incr gated_count
      lappend tree_roots [$gated getName]
    }
  }
}
lappend tree_roots [[[$block findBTerm apb_pclk] getNet] getName]
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -clk_nets $tree_roots]
utl::info FLW 302 "H-tree: the tree builder works below [llength $tree_roots] nets"
