# Shared ORFS settings for both levels

export PLATFORM         = asap7
export PROJECT_ROOT    ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export FLOW_DIR         = $(PROJECT_ROOT)/flow
export PLATFORM_ASAP7   = $(FLOW_HOME)/platforms/asap7

include $(FLOW_DIR)/synth.mk

# Corners for repair
export CORNERS            = slow fast
export SLOW_LIB_FILES     = $(WC_NLDM_LIB_FILES) $(SRAM_LIBS) $(HARD_BLOCK_SLOW_LIBS)
export FAST_LIB_FILES     = $(BC_NLDM_LIB_FILES) $(SRAM_LIBS) $(HARD_BLOCK_FAST_LIBS)
export HOLD_SLACK_MARGIN  = 10
export SETUP_SLACK_MARGIN = 0

# Floorplan
# The stock floorplan step runs setup repair on the unplaced netlist, which
# took 8 minutes on a 15,000-cell slice and is redone after placement anyway.
# Removing the synthesis buffers there instead skips it.
export REMOVE_ABC_BUFFERS = 1
# Every macro is placed by script. The macro placer still runs and needs a
# halo that fits the core, although it leaves fixed macros where they are.
export MACRO_PLACE_HALO   = 0.5 0.5
export MACRO_ROWS_HALO_X  = 1.0
export MACRO_ROWS_HALO_Y  = 1.0
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export SCAN_FLOP_MAP      = DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3

# Placement
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/lib/scan_stitch.tcl
export SCAN_SYNC_FIRST_STAGE = *.meta*
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export SKIP_REPORT_METRICS   = 0
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/lib/connect_supplies.tcl

# Clock tree, entered later
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_CELL           = BUFx12_ASAP7_75t_L
export POST_CTS_TCL           = $(FLOW_DIR)/$(DESIGN_NAME)/cts.tcl
export FLOW_SDC               = $(SDC_FILE)
