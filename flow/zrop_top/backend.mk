# zrop_top clock tree, routing and finishing

include $(FLOW_DIR)/backend.mk

# Clock tree
export PRE_CTS_TCL        = $(FLOW_DIR)/zrop_top/cts_pre.tcl
export HTREE_BUFFER       = BUFx24_ASAP7_75t_L
# Delay chains bring the top's branches to the slices' registers, which sit
# one slice tree (about 250 ps at SS) below the slice pins. Run T8's first
# tree, with two delay buffers ahead of each slice pin, two ahead of the
# center and one ahead of each bank pair, had the slices' registers at 647
# to 704 ps, the center at 476 to 590, the banks at 498 to 537 and the ports
# at 531 to 706 (placement parasitics). The slice pins now take the leaf
# directly and the top's branches take the delay.
export HTREE_DELAY_BUFFER = BUFx12_ASAP7_75t_L
export HTREE_SLICE_DELAY  = 0
# Run T11's tree (placement parasitics, platform clock RC, SS) had the taps
# at about 375 ps, so the slices' registers at about 641 ps; the ports'
# gated registers came at 647 to 680 ps with one delay buffer, the center's
# gated ones at 611 to 713 ps with four, and the banks at 575 to 602 ps with
# four. The chains are set so that no branch comes after the slices'
# registers and the banks need little padding; lib/clock_balance.tcl pads
# the rest leaf by leaf.
export HTREE_CENTER_DELAY = 2
export HTREE_PORT_DELAY   = 0
export HTREE_BANK_DELAY   = 6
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

# Routing ECO after detailed routing (lib/eco_route.tcl), with the global
# route's capacities of route.tcl and a bound on its detailed rounds
export ECO_LAYER_ADJUSTMENTS = M2 0.25 M3-M7 0.10
export ECO_ROUTE_ITERATIONS  = 8

# Clock leaves padded to the slices' registers after the tree (see
# lib/clock_balance.tcl): the slice's own tree from its clock pin to its
# registers averages 277 ps at SS on the routed slice's parasitics (the clock
# script on run S11's final database and SPEF; 266 ps on its tree's placement
# parasitics), and one BUFx12 that drives the next adds about 22 ps (run
# T13's tree).
export CLOCK_BALANCE_BUFFER     = BUFx12_ASAP7_75t_L
export CLOCK_BALANCE_STEP       = 22
export CLOCK_BALANCE_TOLERANCE  = 12
export CLOCK_BALANCE_SLICE_TREE = 277
