# zrop_top, the strip with the metadata cache and the four slices

export DESIGN_NAME     = zrop_top
export DESIGN_NICKNAME = zrop_top
MACRO_NAMES            = fakeram_256x128

# The slices come in as hard blocks, by the views of the slice's own run.
SLICE_VIEWS                ?= $(PROJECT_ROOT)/build/zrop_slice/views
export HARD_BLOCK_LEFS      = $(SLICE_VIEWS)/zrop_slice.lef
export HARD_BLOCK_SLOW_LIBS = $(SLICE_VIEWS)/zrop_slice_slow.lib
export HARD_BLOCK_FAST_LIBS = $(SLICE_VIEWS)/zrop_slice_fast.lib

include $(dir $(lastword $(MAKEFILE_LIST)))../common.mk

# Synthesis
TOP_FILELIST         ?= $(PROJECT_ROOT)/rtl/top.f
SLICE_FILELIST       ?= $(PROJECT_ROOT)/rtl/slice.f
# The slice sources are read too, for the helpers that both levels share,
# but not zrop_slice itself, which comes in by its Liberty view.
export VERILOG_FILES  = $(shell $(FLOW_DIR)/lib/filelist.sh -x zrop_slice $(SLICE_FILELIST) $(TOP_FILELIST))
export SDC_FILE       = $(PROJECT_ROOT)/constraints/zrop_top.sdc
# Units keep their modules, so that the floorplan can fence them by name.
# Modules under about 150 NAND2 equivalents (clock gates, synchronizers,
# round-robin pointers) are flattened into their parent.
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 150
# The slice's SRAM wrapper comes in with the shared sources. Its macro must be
# known to synthesis, although the wrapper only lives inside the black box.
export ADDITIONAL_LIBS += $(PLATFORM_ASAP7)/lib/NLDM/fakeregfile_128x64.lib

# Floorplan
include $(FLOW_DIR)/zrop_top/outline.mk
export FOOTPRINT_TCL       = $(FLOW_DIR)/zrop_top/floorplan.tcl
export PDN_TCL             = $(FLOW_DIR)/zrop_top/pdn.tcl
export MIN_ROUTING_LAYER   = M2
export MAX_ROUTING_LAYER   = M7

# Placement
export PLACE_DENSITY = 0.60
# Fences guide global placement only (see lib/fences.tcl)
export PRE_RESIZE_TCL = $(FLOW_DIR)/zrop_top/resize_pre.tcl

# Scan: seven core_clk chains west to east by clock branch, with a lockup
# latch wherever a chain changes branch, and one apb_pclk chain. The bank
# pairs at W/4 and 3W/4 have branches of their own (see htree.tcl).
#
# Each slice's enable and reset registers sit at its pins, so they hang on
# its leaf. On the center branch, slice 0's enable register got a copy of the
# center buffer of its own with an unbuffered 390 ps slew net from the
# center, and reached its clock 53.7 ps after the mean of the port registers
# at SS (run T33).
export SCAN_CHAINS        = {core_clk 8 7 branches} {apb_pclk 15 1 branches}
export CLOCK_BRANCHES     = slice_enable[0] leaf0 slice_rst_n[0] leaf0 slice_enable[1] leaf1 slice_rst_n[1] leaf1 \
                            slice_enable[2] leaf2 slice_rst_n[2] leaf2 slice_enable[3] leaf3 slice_rst_n[3] leaf3 \
                            u_md_cache.flush_request leaf0 gen_port[0]. leaf0 gen_port[1]. leaf1 u_evict_merge_west. leaf1 \
                            gen_port[2]. leaf2 u_evict_merge_east. leaf2 gen_port[3]. leaf3 \
                            u_md_cache.gen_bank[0]. bankw u_md_cache.gen_bank[1]. bankw \
                            u_md_cache.gen_bank[2]. banke u_md_cache.gen_bank[3]. banke
export CLOCK_BRANCH_ORDER = leaf0 bankw leaf1 center leaf2 banke leaf3
export SCAN_OUT_LOCKUP    = 0

include $(FLOW_DIR)/zrop_top/backend.mk
