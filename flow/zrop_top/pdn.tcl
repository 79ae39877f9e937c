# zrop_top power grid, M1 to M9, pins on M9

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cell grid
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.128 -pitch 10.8 -offset 1.0
# M8 and M9 carry power only. Fed under the bumps, straps 1.6 um wide every
# 25 um dropped 3.83% at worst, and 2.0 um every 6.25 um drop 1.60%.
add_pdn_stripe -grid core -layer M8 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 4.0
add_pdn_stripe -grid core -layer M9 -width 2.0 -spacing 1.0 -pitch 6.25 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default M6 to M7 via arrays put cuts 34 nm apart against 45 nm in
# the rule deck, and its M8 to M9 arrays fail the GDS check: set the pitch.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

proc masters_of_placed_blocks { pattern } {
  set names {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if { [$master isBlock] && [string match $pattern [$master getName]] } {
      lappend names [$master getName]
    }
  }
  return [lsort -unique $names]
}

# Metadata banks
# Their M4 rails run east-west under the top's M5 straps.
define_pdn_grid -name banks -macro -cells [masters_of_placed_blocks fakeram*] \
  -orient {R0 MX MY R180} -halo {1.0 1.0 1.0 1.0} -voltage_domains CORE
add_pdn_connect -grid banks -layers {M4 M5}

# Slices
# Each slice brings its supply out on M5 straps, which the top's M6 straps cross.
define_pdn_grid -name slices -macro -cells [masters_of_placed_blocks zrop_slice] \
  -orient {R0} -halo {0.5 0.5 0.5 0.5} -voltage_domains CORE
add_pdn_connect -grid slices -layers {M5 M6}
