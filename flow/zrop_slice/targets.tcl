# Floorplan and scan targets of zrop_slice, held by scripts/check_floorplan.tcl

# Outline from the routed slice at 54% utilization (see floorplan.tcl). The
# placed slice sits below that, since the tree, the hold buffers and the
# repairs after placement add about 3.5 points (run S6: 49.8% placed, 53.3%
# routed).
array set target {
  width 179.55
  height 64.80
  utilization_min 47
  utilization_max 56
  macros 6
  macro_orients {R0 MY}
  halo 1.0
  max_layer M5
  plain_flops {*scan_lockup_*}
}

# The only sequential cells without scan are the lockup latches that the
# stitch adds ahead of each scan output.

# Port edges, first match wins
set target(pin_sides) {
  qp_* north
  res_* north
  core_clk south
  core_rst_n south
  md_* south
  fill_* south
  evict_* south
  cfg_* south
  flush_in west
  test_mode west
  scan_en west
  scan_in* west
  flush_out east
  scan_out* east
}
