# Layout settings of the 1.2 GHz grade

# Start from the release's settings
source [file join [file dirname [info script]] .. flow settings.tcl]

# Design and folders
# The release's FLOW_BUILD_DIR and FLOW_THREADS are exported by its make
# include, so the grade reads variables of its own.
set flow_dir [file normalize [file dirname [info script]]]
set build_dir $root_dir/build/grade
if {[info exists ::env(GRADE_BUILD_DIR)]} {
    set build_dir [file normalize $::env(GRADE_BUILD_DIR)]
}
set threads 4
if {[info exists ::env(GRADE_THREADS)]} {
    set threads $::env(GRADE_THREADS)
}
set sdc_file $root_dir/constraints/smd_slice_1g2.sdc
set synth_netlist $build_dir/synth/$design.v

# Floorplan
# The die is release 1.1's (154.818 x 162.000 um), whatever the grade's
# netlist measures, and its pins are placed from the plan that release 1.1
# gave.
set core_width 150.498
set core_height 157.680
set pin_plan $flow_dir/pins.tcl

# The monitor window is blocked from the floorplan on every signal layer.
set keepout_layers {M1 M2 M3 M4 M5 M6 M7}

# The grade's last stage is its ECO, with no window stage after it.
set final_stage eco
