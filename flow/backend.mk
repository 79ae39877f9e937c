# Settings of the clock tree, routing and finishing stages, both levels

# These reach no stage before the clock tree, so they sit outside the
# placement stamps.

# Clock tree
export SRAM_CLOCK_EARLY = 40

# Routing
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -verbose
