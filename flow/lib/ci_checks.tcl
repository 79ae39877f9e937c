# Placed block gate: constraints, macros and supplies
# Findings are printed as "CI FAIL" lines. OpenSTA only warns about an
# unconstrained endpoint or a pattern that matches nothing, so the make recipe
# also fails on those warnings in this log.

proc fail { message } {
  global failures
  incr failures
  puts "CI FAIL: $message"
}
set failures 0

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb

# Constraints
if { $::env(CI_MODE) != "flow" } {
  set ::SIGNOFF_MODE $::env(CI_MODE)
}
read_sdc $::env(FLOW_SDC)
# In shift mode OpenSTA passes no clock edge through an ICG whose SE is held
# at 1, so every register behind a clock gate would show as unconstrained.
# Sign-off times them, and the endpoint check is left to the other modes.
if { $::env(CI_MODE) == "shift" } {
  check_setup -verbose -multiple_clock -no_clock -loops -generated_clocks
} else {
  check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
    -generated_clocks
}

# Macros
set block [ord::get_db_block]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set name [$inst getName]
  lappend macros $inst
  if { [$inst getPlacementStatus] ni {FIRM LOCKED COVER} } {
    fail "macro $name is [$inst getPlacementStatus], not fixed"
  }
  if { [$inst getOrient] ni {R0 MX MY R180} } {
    fail "macro $name is turned ([$inst getOrient])"
  }
  set box [$inst getBBox]
  if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
       [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
    fail "macro $name lies outside the core"
  }
  lassign [$inst getOrigin] x y
  if { $x % $grid || $y % $grid } {
    fail "macro $name is off the manufacturing grid"
  }
}
foreach first $macros {
  foreach second $macros {
    if { [$first getId] >= [$second getId] } {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    if { [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
         [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax] } {
      fail "macros [$first getName] and [$second getName] overlap"
    }
  }
}
puts "checked [llength $macros] macros"

# Supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getSigType] != $type } {
      fail "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
    }
  }
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    fail "grid of $net: $message"
  }
}

puts "CI checks done, $failures failures"
