source [file join [file dirname [info script]] config.tcl]
load_stage

# GLOBAL PLACEMENT
# Timing-driven, at a target a little above the cells' share of the free rows, so that repair and
# the clock tree find room where the logic is.
global_placement -timing_driven -routability_driven -density 0.72

save_stage
