# zrop_slice outline, derived in floorplan.tcl
# The core keeps 0.54 um (two rows) inside the die on every side.
export DIE_AREA  = 0 0 171.90 50.22
export CORE_AREA = 0.54 0.54 171.36 49.68
