# Yosys synthesis with clock gating, around the stock ORFS script

# Gate enabled flops ahead of flop mapping. The stock script calls dfflibmap
# once; defining it here first makes 'yosys -import' keep our version.
proc dfflibmap { args } {
  yosys clockgate -pos $::env(CLOCK_GATE_CELL) ENA:CLK:GCLK -tie_lo SE \
    -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)
  yosys dfflibmap {*}$args
}

source $::env(SCRIPTS_DIR)/synth.tcl
