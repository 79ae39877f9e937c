# Before the clock tree: SRAM clock pins off, then the H-tree

source $::env(FLOW_DIR)/lib/sram_clock.tcl
take_sram_clocks_off
source $::env(FLOW_DIR)/zrop_top/htree.tcl

# Clock wires are estimated on M5 (19 ohm/um), where the global route puts
# them now that it assigns layers by resistance: on run T15's route the tree
# builder's nets had 22.8 mm of guides on M6 and M7, 12.9 mm on M4 and M5
# and 5.4 mm on M2 and M3, 18 ohm/um on average. At the platform's 51
# ohm/um the leaves' padding followed the estimate's spread, which the route
# did not have, and two registers of the L2 arbiter came 175 ps apart
# (setup -127.8 ps). Run T13's first tree had the same estimate with a route
# that still put these nets on M2 and M3.
set_wire_rc -clock -layer M5
