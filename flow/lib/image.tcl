# Layout picture of the placed block, about 800 pixels wide

read_db $::env(RESULTS_DIR)/3_place.odb

# Fenced units in colors
# Each highlight group has a color of its own; units of one kind share one:
# slice ports, metadata banks, the L2 arbiter, the APB registers, the evict
# merges, and the unfenced crossbar.
set kinds {gen_port u_md_cache_gen_bank u_l2_arb u_apb_regs u_evict_merge}
foreach region [[ord::get_db_block] getRegions] {
  set color 0
  foreach kind $kinds {
    if { [string match ${kind}* [$region getName]] } {
      break
    }
    incr color
  }
  foreach group [$region getGroups] {
    foreach inst [$group getInsts] {
      gui::highlight_inst [$inst getName] $color
    }
  }
}
foreach inst [[ord::get_db_block] getInsts] {
  if { [string match u_xbar/* [$inst getName]] } {
    gui::highlight_inst [$inst getName] 5
  }
}

# Supply straps hide the cells, so they are left out
save_image -width 800 \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  $::env(IMAGE_FILE)
