# zrop_top outline, derived in floorplan.tcl
# The core keeps 0.54 um (two rows) inside the die on every side.
export DIE_AREA  = 0 0 721.60 141.21
export CORE_AREA = 0.54 0.54 721.06 140.67
