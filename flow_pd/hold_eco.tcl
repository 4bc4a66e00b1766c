# Hold ECO without input drivers

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

# Load the slow and fast corners
define_corners ss ff
foreach lib $lib_files {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_db [stage_file recover odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set block [ord::get_db_block]
file mkdir $build_dir/hold_eco
define_process_corner -ext_model_index 0 X

# Leave scan_en out of hold repair
# The flow leaves scan_en free so that capture and shift paths are repaired
# in one pass, but sign-off holds it constant in both modes and the top
# drives it as a static test signal, so padding its tree would add hundreds
# of buffers for paths that are never timed.
proc leave_scan_enable_hold {} {
    set_false_path -hold -from [get_ports scan_en]
}

# Time hold with no drivers on the inputs
# The top's timing models carry no input drivers, so a port path that only
# passes with one fails there. The SDC is read after extraction, because the
# port budgets count from the extracted mean clock arrival.
eco_extract $build_dir/hold_eco/before.spef
read_constraints -no_drivers
leave_scan_enable_hold
price_power_test hold_eco

# Worst hold of each kind of path
# Register-to-register hold keeps 6 ps beyond the uncertainty for flat timing
# at the top, which reads 4 to 6 ps worse than the block alone.
set hold_margin 8
set port_hold_floor 0
set internal_hold_floor 6
proc worst_hold {corner args} {
    set worst 1e30
    foreach path [find_timing_paths -path_delay min -corner $corner {*}$args] {
        set worst [expr {min($worst, [get_property $path slack])}]
    }
    return $worst
}

proc hold_by_kind {} {
    set data_inputs [lmap port [all_inputs] {
        if {[get_full_name $port] in {clk_core pclk rst_core_n presetn scan_en}} continue
        set port
    }]
    set slacks [dict create]
    foreach corner {ss ff} {
        dict set slacks inputs_$corner [worst_hold $corner -from $data_inputs]
        dict set slacks internal_$corner [worst_hold $corner -from [all_registers] -to [all_registers]]
        dict set slacks outputs_$corner [worst_hold $corner -to [all_outputs]]
    }
    return $slacks
}

proc report_hold {label slacks} {
    foreach kind {inputs internal outputs} {
        puts [format "hold_eco: %s, %s hold WNS %.1f / %.1f ps (SS / FF, no input drivers)" $label $kind \
            [dict get $slacks ${kind}_ss] [dict get $slacks ${kind}_ff]]
    }
}

set before [hold_by_kind]
report_hold "before the round" $before

# Pad the hold paths under the margin
# The repair pads ends that already meet the margin too unless told not to,
# which touched about 800 nets for three ends that missed.
if {[worst_slack -min] < $hold_margin} {
    eco_begin
    repair_timing -hold -hold_margin $hold_margin -hold_missed_only
    eco_finish hold_eco
}

# Save before extraction
# Extraction drops the router's patches from the session.
save_stage hold_eco

# Report on the final wires
eco_extract $build_dir/hold_eco/$design.spef
read_constraints -no_drivers
leave_scan_enable_hold
set after [hold_by_kind]
report_hold "after the round" $after
foreach corner {ss ff} {
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end > $build_dir/hold_eco/hold_$corner.rpt
}
foreach corner {ss ff} {
    foreach kind {inputs outputs} {
        if {[dict get $after ${kind}_$corner] < $port_hold_floor} {
            error "hold_eco: $kind hold at $corner is [dict get $after ${kind}_$corner] ps without input drivers"
        }
    }
    if {[dict get $after internal_$corner] < $internal_hold_floor} {
        error "hold_eco: register-to-register hold at $corner is [dict get $after internal_$corner] ps, under $internal_hold_floor"
    }
}
