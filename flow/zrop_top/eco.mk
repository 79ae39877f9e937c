# Settings of the top's routing ECO (lib/eco_route.tcl), given to its stage
# only, so that a change here reruns the ECO and nothing before it.

# Detailed rounds of the ECO's incremental route
# The route's own bound (route.mk), not backend.mk's 8: the router's rounds 0
# to 2 route only the changed nets and its marker-driven repair starts at
# round 3; the top's route needed 10 rounds (run T20).
#
# Repair
# Nets that the repair makes or changes get a placement estimate; with the
# SPEF alone they had no wire, and run T24's ECO read setup +0.17 ps on its
# estimate and -86.0 ps once routed. Setup is repaired to 10 ps, as room
# for a placement estimate that reads short of the routed wire (by how much
# on the top has not been measured), and hold to 2 ps: T24's ECO, repaired
# to 0 ps, read hold -0.6 ps once routed and extracted.
eco_settings_zrop_top = ECO_ROUTE_ITERATIONS=20 ECO_NEW_NET_ESTIMATE=placement \
	ECO_SETUP_MARGIN=10 ECO_HOLD_MARGIN=2
