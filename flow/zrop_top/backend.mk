# zrop_top clock tree, routing and finishing

include $(FLOW_DIR)/backend.mk

# Clock tree
export PRE_CTS_TCL        = $(FLOW_DIR)/zrop_top/cts_pre.tcl
export HTREE_BUFFER       = BUFx24_ASAP7_75t_L
export SRAM_CLOCK_MASTERS = fakeram_*
export SRAM_CLOCK_PINS    = clk

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/zrop_top/route.tcl

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/zrop_top/final.tcl
export CTS_CLUSTER_SIZE     = 12
export CTS_CLUSTER_DIAMETER = 15

# The slices' layout for the GDS merge
export ADDITIONAL_GDS += $(SLICE_GDS)
