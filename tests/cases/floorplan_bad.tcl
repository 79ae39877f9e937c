# Breaks a placed database in the ways the floorplan check must catch: a macro
# turned by 90 degrees, a port on the wrong edge, and a flop without scan.
# Usage: openroad -exit -no_init -no_splash with DB and BAD_DB set.
read_db $::env(DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
    $inst setOrient R90
    $inst setPlacementStatus FIRM
    break
  }
}

set bterm [$block findBTerm flush_in]
foreach bpin [$bterm getBPins] {
  set box [lindex [$bpin getBoxes] 0]
  set layer [$box getTechLayer]
  set die [$block getDieArea]
  odb::dbBox_destroy $box
  odb::dbBox_create $bpin $layer [expr { [$die xMax] - 72 }] 10000 [$die xMax] 10024
}

set plain [[ord::get_db] findMaster DFFHQNx1_ASAP7_75t_L]
odb::dbInst_create $block $plain extra_plain_flop

write_db $::env(BAD_DB)
