# zrop_top clock tree, routing and finishing

include $(FLOW_DIR)/backend.mk

# Clock tree
export PRE_CTS_TCL        = $(FLOW_DIR)/zrop_top/cts_pre.tcl
export HTREE_BUFFER       = BUFx24_ASAP7_75t_L
# Delay buffers ahead of the slice pins and the center branch, so that the
# slices' and the center's registers come near the interface registers,
# which sit below a clock gate and its tree (see htree.tcl)
export HTREE_DELAY_BUFFER = BUFx12_ASAP7_75t_L
export HTREE_SLICE_DELAY  = 2
export HTREE_CENTER_DELAY = 2
# The bank branches start at the west and east buffers, which the center
# branch reaches only through the row buffer, so they take one delay buffer
# less than the center.
export HTREE_BANK_DELAY   = 1
export SRAM_CLOCK_MASTERS = fakeram_*
export SRAM_CLOCK_PINS    = clk

# Routing
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/zrop_top/route.tcl

# Finishing
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/zrop_top/final.tcl
# Clusters of 12 within 15 um gave each interface clock gate a tree of four
# levels, 160 ps at SS, for 100 to 200 registers (run T6's probes).
export CTS_CLUSTER_SIZE     = 20
export CTS_CLUSTER_DIAMETER = 25

# The slices' layout for the GDS merge
export ADDITIONAL_GDS += $(SLICE_GDS)
