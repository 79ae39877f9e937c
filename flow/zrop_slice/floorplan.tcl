# zrop_slice floorplan: macros and pins

# Outline
# Synthesis of the slice (LANES = 8, clock gating from the RTL's wrappers only)
# gives 27,469 cells and 5,240.7 um2, of which the six fakeregfile_128x64 take
# 1,650 um2 by their Liberty area, so the standard cells are 3,590.7 um2. The
# macros cover 1,685.4 um2 by their LEF outline (8.36 x 33.6 um each). The scan
# swap adds 0.073 um2 to each of the 4,247 flops (SDFHx1 against DFFHQNx1),
# 310.0 um2 in all, and taps and endcaps come to about 60 um2. At 54%
# utilization the core needs
#   (3,590.7 + 310.0 + 60 + 1,685.4) / 0.54 = 10,456 um2.
# Its height follows from the strip: the top is 4 slices plus 38.3 um wide and
# the slice plus 92.1 um tall, and a 5:1 strip then needs a core of 58.5 um.
# The first outline took 217 rows (58.59 um) and 3,305 sites (178.47 um),
# 10,457 um2. Routed (run S5), the tree, the hold buffers and the repairs had
# taken the cells, taps and macros to 58.67% of that core, 6,135 um2, and
# global routing overflowed over the inner macros and in the band under each
# group, where every wire from the channels turns toward the center. For 54%
# of the routed area the core needs 6,135 / 0.54 = 11,361 um2. The width stays
# with the strip, so the core grows in height to 236 rows (63.72 um):
# 3,305 sites x 236 rows = 11,372 um2, 53.95% at S5's cell area. The band
# under the macros grows from 25.5 to 30.6 um. With 0.54 um margins the die is
# 179.55 x 64.80 um.

source $::env(FLOW_DIR)/lib/floorplan.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [microns [$core xMin]]
set core_y0 [microns [$core yMin]]
set core_x1 [microns [$core xMax]]
set core_y1 [microns [$core yMax]]
set middle [expr { ($core_x0 + $core_x1) / 2 }]

# Tile store macros
# Sorted by name, the first three instances are bank 0. Bank 0 is mirrored
# (MY) so that its pins on the east edge face the channel to its right, and
# bank 1 stays R0 with its pins facing the channel to its left. The rows keep
# 1 um clear of every macro (MACRO_ROWS_HALO). Each channel is 9 um wide and
# has no rows beside the macros, so it carries only the wires that run down
# from the macro pins to the band under the group. With 6 um channels open to
# every cell, the hold repair filled them and global routing sent 3,527 wires
# across the macros (run S3). With a 4 um strip of rows kept on the pin side,
# logic and hold buffers filled the strip, and their wires to the middle
# crossed the inner macros, where the macros leave no horizontal track: 1,592
# of the 1,658 overflows of run S6's first global route sat there, most of
# them over the east group. A placement blockage in place of the cut rows
# left the tap step's endcaps inside it. Six macros at an even pitch and three
# back-to-back pairs were both worse (runs S4).
set sram_width 8.36
set sram_height 33.6
set channel 9.0
set memories [insts_of_master fakeregfile_128x64]
if { [llength $memories] != 6 } {
  utl::error FLW 201 "expected 6 fakeregfile_128x64, found [llength $memories]"
}
# place_macro puts the macro on the 0.048 um pin grid, so its top is kept on
# that grid inside the core.
set sram_y [expr { floor(($core_y1 - $sram_height) / 0.048) * 0.048 }]
set free_y0 [expr { $sram_y - 1.0 }]

# Rows that cross [x0, x1] between y0 and y1 (by default the core's top)
# lose that stretch
proc cut_rows_between { x0 x1 y0 { y1 1e9 } } {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] < [dbu $y0] || [$box yMin] >= [dbu $y1]
         || [$box xMax] <= [dbu $x0] || [$box xMin] >= [dbu $x1] } {
      continue
    }
    set site [$row getSite]
    set step [$row getSpacing]
    set name [$row getName]
    set orient [$row getOrient]
    set row_x0 [$box xMin]
    set row_x1 [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set left_sites [expr { ([dbu $x0] - $row_x0) / $step }]
    if { $left_sites > 0 } {
      odb::dbRow_create $block ${name}_west $site $row_x0 $y $orient HORIZONTAL $left_sites $step
    }
    set right_x0 [expr { $row_x0 + (([dbu $x1] - $row_x0 + $step - 1) / $step) * $step }]
    set right_sites [expr { ($row_x1 - $right_x0) / $step }]
    if { $right_sites > 0 } {
      odb::dbRow_create $block ${name}_east $site $right_x0 $y $orient HORIZONTAL $right_sites $step
    }
  }
}

# The row under a macro whose top lies within 1 um of the macro loses its
# stretch under the macro and 1 um to either side (ORFS sources this script
# inside a procedure, so the procedure takes its sizes as arguments). The tap
# step's own cut
# (MACRO_ROWS_HALO) works on whole rows, and it left that row under all six
# macros once the write mask ties stood in it; the rows then ended 0.92 um
# below the macros, and the placer put logic, taps and the ties there.
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
proc cut_rows_under { x width y row_height } {
  cut_rows_between [expr { $x - 1.0 }] [expr { $x + $width + 1.0 }] \
    [expr { $y - 1.0 - $row_height + 0.001 }] $y
}

foreach inst [lrange $memories 0 2] index {0 1 2} {
  set x [expr { $core_x0 + $index * ($sram_width + $channel) }]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY
  cut_rows_under $x $sram_width $sram_y $row_height
  set pin_edge [expr { $x + $sram_width }]
  cut_rows_between $pin_edge [expr { $pin_edge + $channel }] $free_y0
}
foreach inst [lrange $memories 3 5] index {2 1 0} {
  set x [expr { $core_x1 - $sram_width - $index * ($sram_width + $channel) }]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0
  cut_rows_under $x $sram_width $sram_y $row_height
  cut_rows_between [expr { $x - $channel }] $x $free_y0
}

# Inner corners
# The band under each group's inner macro has no rows, 12 um deep, from 2 um
# beyond the macro's outer edge to 4 um beyond its inner edge. Every wire
# between the outer two macros or the logic under them and the middle of the
# slice passes there, and global routing used M2 and M4 to 93 to 100% in
# x = 32 to 42 um and 134 to 146 um, y = 16 to 30 um, where run S8 left all
# 25 of its router violations. Without rows that stretch has no cell pins and
# no M2 rails, hence no via stacks from the rails to the M5 straps. Run S8 cut
# only 10 um across the east macro's west edge, and S7's 75 violations there
# went, but 14 came up just east of the cut. A placement blockage instead kept
# the tap step's endcaps inside it, which detailed placement rejects.
set inner_west_x [expr { $core_x0 + 2 * ($sram_width + $channel) }]
cut_rows_between [expr { $inner_west_x - 2.0 }] [expr { $inner_west_x + $sram_width + 4.0 }] \
  [expr { $free_y0 - 12.0 }] $free_y0
set inner_east_x [expr { $core_x1 - $sram_width - 2 * ($sram_width + $channel) }]
cut_rows_between [expr { $inner_east_x - 4.0 }] [expr { $inner_east_x + $sram_width + 2.0 }] \
  [expr { $free_y0 - 12.0 }] $free_y0

# Write mask ties
# The write masks of all six register files are held high. The flow's tie
# repair gives every one of the 384 mask pins a tie of its own, and since the
# channels have no rows, legalization put the ties of each middle macro's
# upper pins into the rows beyond the inner macro. Their 90 wires ran down the
# inner channel, under the inner macro and up the middle channel again,
# through both corners where run S8 left its router violations. Each macro's
# mask pins hang on one tie instead, fixed in the top row under its channel
# next to the pins. The ties are RVT because the tie repair, which works on
# the LVT master only, would split them again.
proc tie_write_mask { memory index channel_x0 channel_x1 pin_x free_y } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster TIEHIx1_ASAP7_75t_R]
  set width [$master getWidth]
  set clearance [dbu 1.0]

  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if { [$box yMin] >= [dbu $free_y] } {
      continue
    }
    set step [$row getSpacing]
    set row_x0 [$box xMin]
    set low [expr { max($row_x0 + $clearance, [dbu $channel_x0]) }]
    set high [expr { min([$box xMax] - $clearance, [dbu $channel_x1]) - $width }]
    set low [expr { $row_x0 + (($low - $row_x0 + $step - 1) / $step) * $step }]
    set high [expr { $row_x0 + (($high - $row_x0) / $step) * $step }]
    if { $low > $high } {
      continue
    }
    set target [dbu $pin_x]
    set x [expr { $target < $low ? $low : ($target > $high ? $high : $low + (($target - $low) / $step) * $step) }]
    set distance [expr { abs($x - $target) }]
    if { $best == {} || [$box yMin] > [lindex $best 1]
         || ([$box yMin] == [lindex $best 1] && $distance < [lindex $best 3]) } {
      set best [list $x [$box yMin] [$row getOrient] $distance]
    }
  }
  if { $best == {} } {
    utl::error FLW 202 "no row under the channel of [$memory getName] for its mask tie"
  }

  set tie [odb::dbInst_create $block $master write_mask_tie_$index]
  $tie setOrient [lindex $best 2]
  $tie setLocation [lindex $best 0] [lindex $best 1]
  $tie setPlacementStatus FIRM
  # The net is named apart from the tie, because a SPEF names a net's inner
  # nodes net:N and a reader takes those of a net that shares its name with an
  # instance for pins of that instance.
  set net [odb::dbNet_create $block write_mask_high_$index]
  [$tie findITerm H] connect $net

  set old_nets {}
  foreach iterm [$memory getITerms] {
    if { [string match wmask_in* [[$iterm getMTerm] getName]] } {
      lappend old_nets [$iterm getNet]
      $iterm disconnect
      $iterm connect $net
    }
  }
  return [lsort -unique $old_nets]
}

set old_tie_nets {}
foreach inst [lrange $memories 0 2] index {0 1 2} {
  set pin_edge [expr { $core_x0 + $index * ($sram_width + $channel) + $sram_width }]
  lappend old_tie_nets {*}[tie_write_mask $inst $index \
    $pin_edge [expr { $pin_edge + $channel }] $pin_edge $free_y0]
}
foreach inst [lrange $memories 3 5] index {2 1 0} {
  set pin_edge [expr { $core_x1 - $sram_width - $index * ($sram_width + $channel) }]
  lappend old_tie_nets {*}[tie_write_mask $inst [expr { 5 - $index }] \
    [expr { $pin_edge - $channel }] $pin_edge $pin_edge $free_y0]
}

# The synthesized tie that drove all mask pins is left without loads
foreach net [lsort -unique $old_tie_nets] {
  set iterms [$net getITerms]
  if { [llength $iterms] == 1 && [[lindex $iterms 0] isOutputSignal] } {
    odb::dbInst_destroy [[lindex $iterms 0] getInst]
    odb::dbNet_destroy $net
  }
}

# Pins
set west_group_end [expr { $core_x0 + 3 * ($sram_width + $channel) }]
set east_group_start [expr { $core_x1 - 3 * ($sram_width + $channel) }]
place_ports_along [ports_matching {qp_* res_*}] north \
  [expr { $west_group_end + 2 }] [expr { $east_group_start - 2 }]

place_pin -pin_name core_clk -layer M5 -location [list $middle 0.0] \
  -pin_size {0.024 0.144} -force_to_die_boundary
place_ports_along [ports_matching {md_req_* md_rsp_* cfg_* core_rst_n}] south \
  [expr { $core_x0 + 1 }] [expr { $middle - 1 }]
place_ports_along [ports_matching {fill_* evict_*}] south \
  [expr { $middle + 1 }] [expr { $core_x1 - 1 }]

set side_top [expr { $sram_y - 2 }]
place_ports_along [ports_matching {flush_in test_mode scan_en scan_in*}] west \
  [expr { $core_y0 + 1 }] $side_top
place_ports_along [ports_matching {flush_out scan_out*}] east \
  [expr { $core_y0 + 1 }] $side_top

check_ports_placed
