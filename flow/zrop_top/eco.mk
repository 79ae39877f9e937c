# Settings of the top's routing ECO (lib/eco_route.tcl), given to its stage
# only, so that a change here reruns the ECO and nothing before it.
#
# Detailed rounds of the ECO's incremental route
# The route's own bound (route.mk), not backend.mk's 8: the router's rounds 0
# to 2 route only the changed nets and its marker-driven repair starts at
# round 3; the top's route needed 10 rounds (run T20).
#
# Repair
# Nets that the repair makes or changes get a placement estimate; with the
# SPEF alone they had no wire, and run T24's ECO read setup +0.17 ps on its
# estimate and -86.0 ps once routed. A net with more than 32 loads whose
# extracted slew passes the specification's 320 ps limit has its loads split
# behind BUFx12f buffers before the repair (lib/eco_split.tcl): a placement
# estimate read 159 ps where T24's routed net read 499 ps. A net of at most
# 32 loads whose extracted slew passes 300 ps gets a BUFx12f halfway from
# its driver to its loads (lib/eco_split.tcl): T33's ECO left 67 such pins
# at 322 to 499 ps, on nets routed two to three times their span.
#
# Setup repair is given -max_iterations 120 (on T24's database without the
# split, 154 iterations took 45 minutes); on T25 its table still ran to
# iteration 333, in 5 minutes, so the bound is not the table's count. The
# repair reads the nets on their placement estimate, so it works to 40 ps:
# T33's ECO read +0.2 ps and its routed result -33.8 ps, on a path whose
# nets kept their wires. Hold is repaired to 4 ps: T24's ECO, repaired to
# 0 ps, read -0.6 ps once routed and extracted, and T33's, repaired to 2 ps,
# read -0.3 ps. Buffer removal is left out: with changed nets estimated,
# T24's repair stopped with GRT-0703 (no segment at a pin, in the
# incremental global route) after removing six buffers.
#
# Pins without access
# The nets of the pins in eco_unroute_pins.txt are routed again from the
# first attempt on, since the router stopped on them in runs T30 to T32.
#
# Clock pins
# Register and clock gate pins over the specification's 60 ps of clock slew
# on the extracted tree, grouped within 30 um, each group behind a
# BUFx12 halfway from its net's driver (lib/eco_clock.tcl). T24's sign-off
# read 67.3 ps at TT at two of port 1's registers, 83 um from the clock
# balance's chain that drove them.
eco_settings_zrop_top = ECO_ROUTE_ITERATIONS=20 ECO_NEW_NET_ESTIMATE=placement \
	ECO_CLOCK_SLEW='60 30 BUFx12_ASAP7_75t_L' \
	ECO_SPLIT='32 320 BUFx12f_ASAP7_75t_R' ECO_REPEAT='32 300 BUFx12f_ASAP7_75t_R' \
	ECO_SETUP_ITERATIONS=120 ECO_SETUP_MARGIN=40 ECO_HOLD_MARGIN=4 \
	SKIP_BUFFER_REMOVAL=1 ECO_UNROUTE_PINS=$(CURDIR)/flow/zrop_top/eco_unroute_pins.txt
