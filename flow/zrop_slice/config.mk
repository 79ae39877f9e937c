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
# The macro placer moves nothing here, since floorplan.tcl fixes every macro,
# but it stops on any fixed standard cell inside its area (MPL-0050), and the
# write mask ties stand fixed under the channels. Its area is therefore kept
# to the macro row (y from 30.0 um, the macros start at 30.624 um).
export RTLMP_FENCE_LX = 0.54
export RTLMP_FENCE_LY = 30.0
export RTLMP_FENCE_UX = 179.01
export RTLMP_FENCE_UY = 64.26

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
