# Breaks a placed or final database in the ways the layout target check must
# catch. Usage: openroad -exit -no_init -no_splash with DB, LEVEL and BAD_DB set.
read_db $::env(DB)
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

set logic {}
set logic_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getType] eq "CORE" } {
    lappend logic $inst
    incr logic_area [expr { [$master getWidth] * [$master getHeight] }]
  }
}
if { [llength $logic] == 0 } {
  error "no standard cells in $::env(DB)"
}

# Hold buffers on 15% of the logic area
set renamed_area 0
set index 900000
foreach inst $logic {
  if { $renamed_area > 0.15 * $logic_area } {
    break
  }
  while { [$block findInst hold$index] ne "NULL" } {
    incr index
  }
  $inst rename hold$index
  set master [$inst getMaster]
  incr renamed_area [expr { [$master getWidth] * [$master getHeight] }]
}

# SLVT on 40% of the cells, taken from the end of the list so that the
# renamed cells keep their masters
set swapped 0
foreach inst [lreverse $logic] {
  if { $swapped > 0.4 * [llength $logic] } {
    break
  }
  set name [[$inst getMaster] getName]
  if { ![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin] } {
    continue
  }
  set slvt [$db findMaster $twin]
  if { $slvt ne "NULL" && [$inst swapMaster $slvt] } {
    incr swapped
  }
}
if { $swapped <= 0.4 * [llength $logic] - 1 } {
  error "only $swapped cells could be swapped to SLVT"
}
puts "renamed [expr { double($renamed_area) / $logic_area }] of the logic area, swapped $swapped cells to SLVT"

if { $::env(LEVEL) eq "zrop_slice" } {
  # A seventh register file, 3.3 points of utilization
  set macro [$db findMaster fakeregfile_128x64]
  odb::dbInst_create $block $macro extra_register_file
} else {
  set slices {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "zrop_slice" } {
      lappend slices $inst
    }
  }
  set slices [lsort -command { apply { { a b } {
    expr { [[$a getBBox] xMin] - [[$b getBBox] xMin] }
  } } } $slices]
  if { [llength $slices] != 4 } {
    error "expected 4 zrop_slice, found [llength $slices]"
  }
  lassign $slices slice0 slice1 slice2 slice3

  # Slice 3 moved east to leave 20 um west of it
  set channel [expr { [[$slice3 getBBox] xMin] - [[$slice2 getBBox] xMax] }]
  lassign [$slice3 getLocation] x y
  $slice3 setPlacementStatus PLACED
  $slice3 setLocation [expr { $x + 20 * $dbu - $channel }] $y
  $slice3 setPlacementStatus FIRM

  # Slice 1 one row lower
  lassign [$slice1 getLocation] x y
  $slice1 setPlacementStatus PLACED
  $slice1 setLocation $x [expr { $y - 270 }]
  $slice1 setPlacementStatus FIRM

  # Slice 0 mirrored in place
  lassign [$slice0 getLocation] x y
  $slice0 setPlacementStatus PLACED
  $slice0 setOrient MY
  $slice0 setLocation $x $y
  $slice0 setPlacementStatus FIRM

  # Strip widened to 1,000 um
  set die [$block getDieArea]
  $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr { [$die xMin] + 1000 * $dbu }] [$die yMax]]
}

write_db $::env(BAD_DB)
