# Unit fences lifted once the units are placed

# The fences place the units by their pins in global placement. Repair, port,
# tree, padding and hold buffers come later, join no group, and were
# legalized out of the exclusive fences into the rows around them: on run
# T15, 3,105 hold buffers, 703 padding buffers, 390 tree buffers, 663 repair
# buffers and 428 port buffers stood in the 8 um above the L2 arbiter's fence
# at 75 to 86% cell area, and half of the detailed router's markers after
# its second round lay there. Joining those buffers to the fences instead
# filled the fences' edge rows to 90% and left the L2 arbiter's own cells
# without a site (DPL-0017, run T18's first try).
#
# Lifted before the placement's repair, the buffers are legalized beside
# their loads. Detailed placement moves cells only locally, so no unit
# drifts from where global placement put it. Only the groups go: the empty
# regions bind no cell in detailed placement, and the H-tree script finds
# the banks by them.
proc lift_unit_fences {} {
  set block [ord::get_db_block]
  set groups [llength [$block getGroups]]
  foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
  }
  utl::info FLW 332 "$groups unit fences lifted after global placement"
}
