# Power recovery on the routed layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

# Load the slow and fast corners
define_corners ss ff
foreach lib $lib_files {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_db [stage_file finish odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set block [ord::get_db_block]
file mkdir $build_dir/recover
define_process_corner -ext_model_index 0 X

proc setup_slacks {} {
    return [list [worst_slack -max -corner ss] [worst_slack -max -corner ff] \
        [total_negative_slack -max -corner ss]]
}

proc cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE" && ![string match FILLER* [$master getName]]} {
            set area [expr {$area + [$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
    return [expr {double($area) / $dbu / $dbu}]
}

# Time on the flow's own extraction
eco_extract $build_dir/recover/before.spef
read_constraints
price_power_test recover
lassign [setup_slacks] before_ss before_ff before_tns
set before_area [cell_area]
puts [format "recover: before, setup WNS %.1f / %.1f ps (SS / FF), cell area %.1f um2" \
    $before_ss $before_ff $before_area]

# Raise the setup uncertainty by the kept margin
# The recovery gives away every slack above about 10 ps, so the margin that
# sign-off must still see is taken off the clock first.
set channel [open $sdc_file]
set constraints [read $channel]
close $channel
if {![regexp -line {^\s*set_clock_uncertainty\s+-setup\s+([\d.]+)\s} $constraints -> setup_uncertainty]} {
    error "recover: found no set_clock_uncertainty -setup in $sdc_file"
}
set raised [expr {$setup_uncertainty + $kept_setup_margin}]
set_clock_uncertainty -setup $raised [all_clocks]
puts [format "recover: setup uncertainty %.1f ps for the recovery, %.1f in the constraints" \
    $raised $setup_uncertainty]
if {[worst_slack -max] < 0} {
    puts [format "recover: setup misses by %.1f ps under the raised uncertainty, nothing to give away" \
        [expr {-[worst_slack -max]}]]
}

# Give the spare slack to power
# The recovery aims a few ps above the raised uncertainty. Its last pass can
# overshoot by a ps or two on a couple of ends, and the tool then takes the
# whole recovery back, so a taken-back recovery is tried again with the aim
# 2 ps higher.
proc resized_cells {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        set name [$inst getName]
        if {![dict exists $::eco_masters $name] || [dict get $::eco_masters $name] ne [[$inst getMaster] getName]} {
            incr count
        }
    }
    return $count
}

if {[worst_slack -max] > $recover_setup_margin} {
    eco_begin
    set aim $recover_setup_margin
    for {set try 1} {$try <= 8} {incr try} {
        repair_timing -recover_power 100 -setup_margin $aim
        set resized [resized_cells]
        puts [format "recover: try %d aimed %.0f ps above the raised uncertainty, %d cells changed" $try $aim $resized]
        if {$resized} {
            break
        }
        set aim [expr {$aim + 2}]
    }
    eco_finish recover
}

# Save before extraction
# Extraction drops the router's patches from the session.
check_constraints
save_stage recover

# Report on the final wires, at the constraints' uncertainty
eco_extract $build_dir/recover/$design.spef
read_constraints
lassign [setup_slacks] after_ss after_ff after_tns
set after_area [cell_area]
puts [format "recover: after, setup WNS %.1f / %.1f ps (SS / FF), cell area %.1f um2 (%+.1f)" \
    $after_ss $after_ff $after_area [expr {$after_area - $before_area}]]
report_checks -path_delay max -corner ss -group_path_count 10 -format end > $build_dir/recover/setup_ss.rpt
if {min($after_ss, $after_ff) < $kept_setup_margin} {
    puts [format "recover: setup is under the kept %.0f ps, which the ECO repairs" $kept_setup_margin]
}
