# zrop_slice outline, derived in floorplan.tcl
# The core keeps 0.54 um (two rows) inside the die on every side.
export DIE_AREA  = 0 0 179.55 64.80
export CORE_AREA = 0.54 0.54 179.01 64.26
