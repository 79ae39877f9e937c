# zrop_top floorplan: slices, metadata banks and pins

# Outline
# The strip's height is the stack of a 3 um north margin for the north port
# buffers, the slice (64.80 um) and the band on the L2 side, which the 84 um
# metadata banks set to about 88 um. We take 87.99 um so that the core holds a
# whole number of rows (573): 3 + 64.80 + 87.99 = 155.79 um.
# The width is four slices (179.55 um each), three channels of about 8 um (at
# most 10 um) and two 5 um edge margins, rounded so that the core holds a
# whole number of sites: 752.22 um, which leaves channels of 8.01 um and makes
# the strip 4.8 to 1. The channel below is computed back from the die and the
# slice's LEF, so a new slice outline shows up as an error here.

source $::env(FLOW_DIR)/lib/floorplan.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x1 [microns [$die xMax]]
set die_y1 [microns [$die yMax]]
set core [$block getCoreArea]
set core_y0 [microns [$core yMin]]
set middle [expr { $die_x1 / 2 }]

# Slices
# Four copies in a row under the north edge, all R0, with 5 um edge margins,
# equal channels between them and a 3 um margin above them for the top's
# north port buffers.
set edge_margin 5.0
set north_margin 3.0
set slices [insts_of_master zrop_slice]
if { [llength $slices] != 4 } {
  utl::error FLW 301 "expected 4 zrop_slice, found [llength $slices]"
}
set slice_master [[lindex $slices 0] getMaster]
set slice_width [microns [$slice_master getWidth]]
set slice_height [microns [$slice_master getHeight]]
set slice_channel [expr { ($die_x1 - 2 * $edge_margin - 4 * $slice_width) / 3 }]
if { $slice_channel > 10.0 || $slice_channel < 0 } {
  utl::error FLW 302 "slice channel of $slice_channel um, outline does not fit the slice"
}
set slice_y [expr { $die_y1 - $north_margin - $slice_height }]
set slice_x {}
foreach inst $slices index {0 1 2 3} {
  set x [expr { $edge_margin + $index * ($slice_width + $slice_channel) }]
  place_macro -macro_name [$inst getName] -location [list $x $slice_y] -orientation R0
  lappend slice_x $x
}

# Metadata banks
# The banks are 84 um tall in the 88 um band, so each one is a wall across
# the band: a wire that passes it has only M6, over the band and over the
# slice row. Standing either side of the center column (run T6), both pairs
# sat in the way of every wire between a half's slices and the center, and
# global routing overflowed 74,841 times over them, M4 44,843 and M6 24,166
# (review R6). The pairs now stand at W/4 and 3W/4, under the channel between
# slices 0 and 1 and between slices 2 and 3, each pair back to back with its
# pins facing out: bank 0 (R0) and bank 2 (R0) face west, bank 1 (MY) and
# bank 3 (MY) face east. Each bank's share of the crossbar and its own logic
# sit beside its pins, under the slice next to it, so that only one slice's
# requests and answers, its fill and evict buses and one bank's L2 traffic
# cross a pair, and none crosses the center column.
set bank_width 16.72
set bank_height 84.0
set banks [insts_of_master fakeram_256x128]
if { [llength $banks] != 4 } {
  utl::error FLW 303 "expected 4 fakeram_256x128, found [llength $banks]"
}
set bank_y [expr { ($slice_y - $bank_height) / 2 }]
set pair_centers {}
foreach left {0 2} {
  set right [expr { $left + 1 }]
  lappend pair_centers [expr { ([lindex $slice_x $left] + $slice_width + [lindex $slice_x $right]) / 2 }]
}
set bank_x {}
foreach center $pair_centers {
  lappend bank_x [expr { $center - $bank_width }] $center
}
foreach inst $banks x $bank_x orientation {R0 MY R0 MY} {
  place_macro -macro_name [$inst getName] -location [list $x $bank_y] -orientation $orientation
}

# Unit regions
# Synthesis keeps the units as modules, and each one gets a fence by the pins
# it serves: a slice port under its slice and the slice's south pins, a bank
# beside its SRAM's pins, the L2 arbiter and the APB registers at the south
# edge by their pins, each evict merge under the inner slice of its half by
# that slice's evict pins. The crossbar has no fence and lies between them.
# Fences are filled to about 40% at synthesis, because repair and tree
# buffers join no group and must find room outside them (see the plan,
# "Floorplan"). A lane 11 to 15 um under the slices stays free for the
# H-tree's leaf, row and port buffers.
set fences [dict create]
set port_y0 [expr { $slice_y - 10.5 }]
set port_y1 [expr { $slice_y - 1.0 }]
set bank_y1 [expr { $slice_y - 15.5 }]
set bank_fence_width 20.0
set bank_gap 2.0
lassign $bank_x bank0_x bank1_x bank2_x bank3_x
set pair_west_x1 [expr { $bank1_x + $bank_width }]
set pair_east_x1 [expr { $bank3_x + $bank_width }]

# Slice ports, clear of the bank pairs
dict set fences {gen_port[0].} [list [expr { [lindex $slice_x 0] + 1.0 }] $port_y0 [expr { $bank0_x - 1.0 }] $port_y1]
dict set fences {gen_port[1].} [list [expr { $pair_west_x1 + 1.0 }] $port_y0 [expr { [lindex $slice_x 1] + $slice_width - 1.0 }] $port_y1]
dict set fences {gen_port[2].} [list [expr { [lindex $slice_x 2] + 1.0 }] $port_y0 [expr { $bank2_x - 1.0 }] $port_y1]
dict set fences {gen_port[3].} [list [expr { $pair_east_x1 + 1.0 }] $port_y0 [expr { [lindex $slice_x 3] + $slice_width - 1.0 }] $port_y1]

# Banks, on the pin side of each SRAM
set bank_y0 [expr { $bank_y }]
foreach bank {0 2} x [list $bank0_x $bank2_x] {
  dict set fences "u_md_cache.gen_bank\[$bank\]." \
    [list [expr { $x - $bank_gap - $bank_fence_width }] $bank_y0 [expr { $x - $bank_gap }] $bank_y1]
}
foreach bank {1 3} x [list $pair_west_x1 $pair_east_x1] {
  dict set fences "u_md_cache.gen_bank\[$bank\]." \
    [list [expr { $x + $bank_gap }] $bank_y0 [expr { $x + $bank_gap + $bank_fence_width }] $bank_y1]
}

# L2 arbiter and APB registers at the south edge, evict merges by the inner slices' evict pins
# The L2 arbiter's fence is two boxes either side of a 12 um column at the
# center, so that the clock root buffer and the trunk's center branch have
# sites by the clock port. A fence 30 um tall did not lower the region's
# peak cell area after the tree and set the write queue farther from its
# ports (run T19).
dict set fences u_l2_arb. [list \
  [list [expr { $middle - 144.0 }] $core_y0 [expr { $middle - 6.0 }] 22.0] \
  [list [expr { $middle + 6.0 }] $core_y0 [expr { $middle + 144.0 }] 22.0]]
dict set fences u_apb_regs. [list [expr { $middle - 40.0 }] 24.0 [expr { $middle + 40.0 }] 32.0]
set evict_x 93.0
dict set fences u_evict_merge_west. [list [expr { [lindex $slice_x 1] + $evict_x }] 50.0 [expr { [lindex $slice_x 1] + $evict_x + 40.0 }] 58.0]
dict set fences u_evict_merge_east. [list [expr { [lindex $slice_x 2] + $evict_x }] 50.0 [expr { [lindex $slice_x 2] + $evict_x + 40.0 }] 58.0]

set site [[lindex [$block getRows] 0] getSite]
set site_width [microns [$site getWidth]]
set row_height [microns [$site getHeight]]
set members [dict create]

# Slice 0's flush_in is at the slice's west edge, 365 um from the cache's
# flush logic. The register that drives it joins slice 0's port fence, so the
# long wire lies before it inside the top's own cycle, and the hop into the
# slice keeps the budget that the slice's views ask.
set fence_joins [dict create u_md_cache.flush_request {gen_port[0].}]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  set name [string map {\\ "" / .} [$inst getName]]
  set joined 0
  dict for {prefix fence} $fence_joins {
    if { [string equal -length [string length $prefix] $prefix $name] } {
      dict lappend members $fence $inst
      set joined 1
    }
  }
  if { $joined } {
    continue
  }
  foreach prefix [dict keys $fences] {
    if { [string equal -length [string length $prefix] $prefix $name] } {
      dict lappend members $prefix $inst
      break
    }
  }
}
dict for {prefix box} $fences {
  if { ![dict exists $members $prefix] } {
    utl::error FLW 304 "no instance of unit $prefix for its fence"
  }
  set name [string map {. _ \[ "" \] ""} [string trimright $prefix .]]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  # A fence is one box or a list of boxes
  if { [llength [lindex $box 0]] == 1 } {
    set box [list $box]
  }
  # Fence edges lie on the site and row grid, or legalizing leaves cells
  # across them (run T8's first placement).
  foreach part $box {
    lassign $part x0 y0 x1 y1
    odb::dbBox_create $region \
      [dbu [expr { ceil($x0 / $site_width) * $site_width }]] [dbu [expr { ceil($y0 / $row_height) * $row_height }]] \
      [dbu [expr { floor($x1 / $site_width) * $site_width }]] [dbu [expr { floor($y1 / $row_height) * $row_height }]]
  }
  set group [odb::dbGroup_create $region $name]
  foreach inst [dict get $members $prefix] {
    $group addInst $inst
  }
  utl::info FLW 305 [format "fence %s: %d instances in %s um" \
    $name [llength [dict get $members $prefix]] $box]
}

# North pins above their slice
foreach x $slice_x index {0 1 2 3} {
  place_ports_along [ports_matching [list north${index}_*]] north \
    [expr { $x + $slice_width / 4 }] [expr { $x + 3 * $slice_width / 4 }]
}

# South pins around the clock root
place_pin -pin_name core_clk -layer M5 -location [list $middle 0.0] \
  -pin_size {0.024 0.144} -force_to_die_boundary
place_ports_along [ports_matching {l2_rd_*}] south \
  [expr { $middle - 170 }] [expr { $middle - 45 }]
place_ports_along [ports_matching {apb_* core_rst_n por_n test_mode scan_en scan_in*}] south \
  [expr { $middle - 45 }] [expr { $middle - 1 }]
place_ports_along [ports_matching {scan_out*}] south \
  [expr { $middle + 1 }] [expr { $middle + 12 }]
place_ports_along [ports_matching {l2_wr_*}] south \
  [expr { $middle + 12 }] [expr { $middle + 170 }]

check_ports_placed
