# Before the clock tree: SRAM clock pins off, then the H-tree

source $::env(FLOW_DIR)/lib/sram_clock.tcl
take_sram_clocks_off
source $::env(FLOW_DIR)/zrop_top/htree.tcl

# The platform estimates clock wires at 51 ohm/um, where M5 has 19.
set_wire_rc -clock -layer M5
