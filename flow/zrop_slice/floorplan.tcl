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
# We take 217 rows (58.59 um) and 3,305 sites (178.47 um), 10,457 um2, and with
# 0.54 um margins the die is 179.55 x 59.67 um.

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
# bank 1 stays R0 with its pins facing the channel to its left. Each channel is
# left wide enough for about five hold buffers on every macro input. The rows
# keep 1 um clear of every macro (MACRO_ROWS_HALO). A partial blockage in the
# channels was tried and dropped, because detailed placement treats it as a
# full one and then cannot legalize the buffers at the macro pins.
set sram_width 8.36
set sram_height 33.6
set channel 6.0
set memories [insts_of_master fakeregfile_128x64]
if { [llength $memories] != 6 } {
  utl::error FLW 201 "expected 6 fakeregfile_128x64, found [llength $memories]"
}
set sram_y [expr { $core_y1 - $sram_height }]
foreach inst [lrange $memories 0 2] index {0 1 2} {
  set x [expr { $core_x0 + $index * ($sram_width + $channel) }]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation MY
}
foreach inst [lrange $memories 3 5] index {2 1 0} {
  set x [expr { $core_x1 - $sram_width - $index * ($sram_width + $channel) }]
  place_macro -macro_name [$inst getName] -location [list $x $sram_y] -orientation R0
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
