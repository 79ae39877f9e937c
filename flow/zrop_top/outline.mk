# zrop_top outline, derived in floorplan.tcl
# The core keeps 0.54 um (two rows) inside the die on every side.
export DIE_AREA  = 0 0 752.22 155.79
export CORE_AREA = 0.54 0.54 751.68 155.25
