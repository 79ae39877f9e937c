# zrop_slice, the hardened depth slice

export DESIGN_NAME     = zrop_slice
export DESIGN_NICKNAME = zrop_slice
MACRO_NAMES            = fakeregfile_128x64

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
SLICE_FILELIST       ?= $(PROJECT_ROOT)/rtl/slice.f
export VERILOG_FILES  = $(shell $(FLOW_DIR)/lib/filelist.sh $(SLICE_FILELIST))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/zrop_slice.sdc

# Floorplan
include $(FLOW_DIR)/zrop_slice/outline.mk
export FOOTPRINT_TCL       = $(FLOW_DIR)/zrop_slice/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/zrop_slice/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M5

# Placement
# At 0.70 the placer packed the logic into the middle at that density and left
# the band under the macro groups half empty; global routing then overflowed
# across the middle and at the groups' inner corners (run S5). At 0.62 on the
# taller core the cells spread over most of the free area.
export PLACE_DENSITY = 0.62

# Scan: eight chains in horizontal bands, west to east, with a lockup latch
# ahead of each scan output for the hop into the next slice
export SCAN_CHAINS       = {core_clk 0 8 bands}
export CLOCK_BRANCHES     =
export CLOCK_BRANCH_ORDER = center
export SCAN_OUT_LOCKUP   = 1
include $(FLOW_DIR)/zrop_slice/backend.mk
