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
place_ports_along [ports_matching {apb_* core_rst_n test_mode scan_en scan_in*}] south \
  [expr { $middle - 45 }] [expr { $middle - 1 }]
place_ports_along [ports_matching {scan_out*}] south \
  [expr { $middle + 1 }] [expr { $middle + 12 }]
place_ports_along [ports_matching {l2_wr_*}] south \
  [expr { $middle + 12 }] [expr { $middle + 170 }]

check_ports_placed
