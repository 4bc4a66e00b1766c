# Global placement

source [file join [file dirname [info script]] common.tcl]
open_stage power_grid
read_constraints

# Place timing-driven, with room for routes
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

estimate_parasitics -placement
report_stage_timing global_place
check_constraints
save_stage global_place
