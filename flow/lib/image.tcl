# Layout picture of the block, about 800 pixels wide
# The placed database by default; IMAGE_DB names another one of the level's
# results, such as the final 6_final.odb, whose picture leaves the signal
# wires out and shows the clock's.

set image_db 3_place.odb
if { [info exists ::env(IMAGE_DB)] } {
  set image_db $::env(IMAGE_DB)
}
read_db $::env(RESULTS_DIR)/$image_db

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

# Supply straps hide the cells, so they are left out, and so are the signal
# wires of a routed database.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if { $image_db != "3_place.odb" } {
  lappend options -display_option {Nets/Signal false}
}
save_image -width 800 {*}$options $::env(IMAGE_FILE)
