# zrop_slice clock tree and routing

include $(FLOW_DIR)/backend.mk

# Clock tree
export PRE_CTS_TCL        = $(FLOW_DIR)/zrop_slice/cts_pre.tcl
export SRAM_CLOCK_MASTERS = fakeregfile_*
export SRAM_CLOCK_PINS    = wclk rclk
# Clustering by the buffer's load alone left leaves of about 22 flops with up
# to 171 ps of delay, and the flops' clocks spread over 167 ps.
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 15

# Hold margin inside the slice: flat timing reads hold inside a block a few ps
# worse than the block alone, and the scan chains' 4,300 hold buffers at the
# shared 10 ps margin crowded the macro channels.
export HOLD_SLACK_MARGIN = 6

# Routing ECO after detailed routing (lib/eco_route.tcl), with the global
# route's capacities of grt.tcl and a bound on its detailed rounds
export ECO_LAYER_ADJUSTMENTS = M2 0.25 M3-M5 0.10
export ECO_ROUTE_ITERATIONS  = 8
