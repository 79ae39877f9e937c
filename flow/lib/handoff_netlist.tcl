# Gate netlists of a final database, without and with the physical-only cells

# find_physical_only_masters, as the flow's final report uses it
source $::env(SCRIPTS_DIR)/util.tcl

suppress_message STA 1212
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
write_verilog -remove_cells [find_physical_only_masters] $out/$name.v
write_verilog -include_pwr_gnd $out/${name}_physical.v
puts "handoff netlists written"
