# Shared synthesis and library settings for both levels

# Synthesis
export SYNTH_HDL_FRONTEND     = slang
export SYNTH_HIERARCHICAL     = 0
export CORNER                 = WC
export ASAP7_USE_VT           = LVT RVT SLVT
export ADDER_MAP_FILE         =
export SYNTH_ARGS            ?= -noabc
export ABC_CLOCK_PERIOD_IN_PS = 943.3
# Clock gating comes from the RTL's gate wrappers alone. Yosys's clockgate
# pass also gated flops behind those wrappers, and the second gate in series
# spread the slice's flop clocks over 104 ps at 480 ps of insertion in a trial
# tree, against targets of 100 and 595 ps with the top's tree still to come.

# SRAM views
# The fakeram and fakeregfile Liberty files are typical only, so the same file
# serves the slow and the fast corner and the SDC derates those instances by 10%.
SRAM_NAMES                = $(MACRO_NAMES)
SRAM_LIBS                 = $(foreach m,$(SRAM_NAMES),$(PLATFORM_ASAP7)/lib/NLDM/$(m).lib)
export ADDITIONAL_LEFS   += $(foreach m,$(SRAM_NAMES),$(PLATFORM_ASAP7)/lef/$(m).lef) $(HARD_BLOCK_LEFS)
export ADDITIONAL_LIBS   += $(SRAM_LIBS) $(HARD_BLOCK_SLOW_LIBS)
export GDS_ALLOW_EMPTY    = fake.*

