# Settings of the clock tree, routing and finishing stages, both levels

# These reach no stage before the clock tree, so they sit outside the
# placement stamps.

# Clock tree
export SRAM_CLOCK_EARLY = 40
# Each SRAM's clock pins hang on a buffer of their own beside them; its delay
# at SS, in ps, is allowed for when the tree net is chosen. A register file's
# two clock pins take 50 fF.
export SRAM_CLOCK_BUFFER       = BUFx24_ASAP7_75t_L
export SRAM_CLOCK_BUFFER_DELAY = 25

# Routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose
