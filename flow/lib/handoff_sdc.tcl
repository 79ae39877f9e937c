# Constraints of one sign-off mode, read as sign-off reads them and written flat

suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# Mode and corner
set ::clock_tree_built 1
set settings [list SIGNOFF_MODE $::env(HANDOFF_MODE) SIGNOFF_CORNER SS SIGNOFF_ROLE slow]
foreach word $::env(HANDOFF_MODE_VARS) {
  lappend settings {*}[split $word =]
}
foreach {key value} $settings {
  set ::$key $value
  set ::env($key) $value
}

# The SDCs source their helpers by paths from the project root.
cd $::env(PROJECT_ROOT)
foreach file $::env(HANDOFF_MODE_SDC) {
  read_sdc $file
}
foreach clock [all_clocks] {
  if { ![$clock is_virtual] } {
    set_propagated_clock $clock
  }
}

set out $::env(HANDOFF_SDC_OUT)
write_sdc -no_timestamp $out.tmp
set body [read [set handle [open $out.tmp]]]
close $handle
set handle [open $out w]
puts $handle "# $::env(DESIGN_NAME), $::env(HANDOFF_MODE) mode, written at SS by flow/lib/handoff_sdc.tcl from $::env(HANDOFF_MODE_SDC)"
puts $handle "# Times in ps, capacitances in fF. Clocks are propagated."
puts -nonewline $handle $body
close $handle
file delete $out.tmp
puts "handoff $::env(HANDOFF_MODE) constraints written: $out"
