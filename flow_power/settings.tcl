# Layout settings of the SRAM clock-gating ECO

# Start from the release's settings
source [file join [file dirname [info script]] .. flow settings.tcl]

# Design and folders
# The ECO opens release 1.1's window stage in the release's build folder and
# writes to a folder of its own. The release's FLOW_BUILD_DIR and
# FLOW_THREADS are exported by its make include, so the ECO reads variables
# of its own.
set flow_dir [file normalize [file dirname [info script]]]
set start_db $build_dir/window/$design.odb
set build_dir $root_dir/build/power
if {[info exists ::env(POWER_BUILD_DIR)]} {
    set build_dir [file normalize $::env(POWER_BUILD_DIR)]
}
set threads 4
if {[info exists ::env(POWER_THREADS)]} {
    set threads $::env(POWER_THREADS)
}

# SRAM clock gates
# One gate goes on the input of each SRAM's leaf buffer, which keeps driving
# the SRAM's 25 fF clock pin within the slew limits.
set sram_gate_cell ICGx1_ASAP7_75t_L
set sram_count 8

# The ECO stage's database is the final layout.
set final_stage sram_gate
