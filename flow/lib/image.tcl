# Layout picture of a block, about 800 pixels wide

# The highlights need the GUI, so this script runs in openroad -gui with an
# offscreen display (make slice-image, top-final-image and the like). It
# draws the placed database unless IMAGE_DB names another of the level's
# results, such as 6_final.odb.
set image_db 3_place.odb
if { [info exists ::env(IMAGE_DB)] } {
  set image_db $::env(IMAGE_DB)
}
read_db $::env(RESULTS_DIR)/$image_db
set block [ord::get_db_block]

# Units in colors
# One color a kind of unit, found by instance name, since the fences are
# lifted after global placement: slice ports, metadata banks, the L2
# arbiter, the APB registers, the evict merges and the crossbar.
set kinds {gen_port u_md_cache.gen_bank u_l2_arb u_apb_regs u_evict_merge u_xbar}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set color 0
  foreach kind $kinds {
    if { [string match ${kind}* $name] } {
      gui::highlight_inst $name $color
      break
    }
    incr color
  }
}

# Picture of the die
# Supply straps hide the cells, so they are left out, and so are the signal
# wires of a routed database, which leaves its clock wires in view.
set options [list -display_option {Nets/Power false} -display_option {Nets/Ground false}]
if { $image_db != "3_place.odb" } {
  lappend options -display_option {Nets/Signal false}
}
set die [$block getDieArea]
set dbu [$block getDefUnits]
gui::fit
save_image -area [list 0 0 [expr { [$die xMax] / double($dbu) }] [expr { [$die yMax] / double($dbu) }]] \
  -width 800 {*}$options $::env(IMAGE_FILE)
exit
