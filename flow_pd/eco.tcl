# Timing ECO on the routed layout

source [file join [file dirname [info script]] common.tcl]

source [file join [file dirname [info script]] eco_round.tcl]

# Load the slow and fast corners
define_corners ss ff
foreach lib $lib_files {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_db [stage_file hold_eco odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set block [ord::get_db_block]
file mkdir $build_dir/eco
define_process_corner -ext_model_index 0 X

proc timing_misses {} {
    set misses [dict create]
    foreach corner {ss ff} {
        dict set misses setup_$corner [worst_slack -max -corner $corner]
        dict set misses hold_$corner [worst_slack -min -corner $corner]
    }
    dict set misses slew [sta::max_slew_violation_count]
    dict set misses capacitance [sta::max_capacitance_violation_count]
    return $misses
}

proc misses_anything {misses} {
    return [expr {min([dict get $misses setup_ss], [dict get $misses setup_ff]) < $::kept_setup_margin ||
                  min([dict get $misses hold_ss], [dict get $misses hold_ff]) < 0 ||
                  [dict get $misses slew] > 0 || [dict get $misses capacitance] > 0}]
}

proc report_misses {label misses} {
    puts [format "eco: %s, setup WNS %.1f / %.1f ps, hold WNS %.1f / %.1f ps (SS / FF), %d slew and %d capacitance violations" \
        $label [dict get $misses setup_ss] [dict get $misses setup_ff] [dict get $misses hold_ss] \
        [dict get $misses hold_ff] [dict get $misses slew] [dict get $misses capacitance]]
}

# Time on the flow's own extraction
# The layout depends on the committed files alone, so sign-off's parasitics
# are never read here. The SDC is read after extraction, because the port
# budgets count from the extracted mean clock arrival.
eco_extract $build_dir/eco/before.spef
read_constraints
price_power_test eco
set before [timing_misses]
report_misses "before the round" $before

# Repair on the routed wires
# Setup is repaired up to the margin kept for sign-off, since the power
# recovery leaves many paths just above the raised uncertainty.
if {[misses_anything $before]} {
    set eco_setup_margin $kept_setup_margin
    set eco_hold_margin 5
    eco_begin
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin
    eco_finish eco
}

# Save before extraction
# Extraction drops the router's patches from the session.
check_constraints
save_stage eco

# Report on the final wires
eco_extract $build_dir/eco/$design.spef
read_constraints
set after [timing_misses]
report_misses "final" $after
report_stage_timing eco
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/eco/limits.rpt
set report $build_dir/eco/clock.rpt
file delete $report
foreach corner {ss ff} {
    set channel [open $report a]
    puts $channel "Corner $corner"
    close $channel
    report_clock_latency -corner $corner -digits 1 >> $report
    report_clock_skew -corner $corner -digits 1 >> $report
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $build_dir/eco/paths_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $build_dir/eco/paths_$corner.rpt
}
if {[misses_anything $after]} {
    error [format "eco: timing still fails after the round, or setup is under the kept %.0f ps" $kept_setup_margin]
}
