# zrop_slice clock tree and routing

include $(FLOW_DIR)/backend.mk

# Clock tree
export PRE_CTS_TCL        = $(FLOW_DIR)/zrop_slice/cts_pre.tcl
export SRAM_CLOCK_MASTERS = fakeregfile_*
export SRAM_CLOCK_PINS    = wclk rclk
