# Global route of the compact derivative

source [file join [file dirname [info script]] common.tcl]

# Load the slow and fast corners
define_corners ss ff
foreach lib $lib_files {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_db [stage_file cts odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
price_power_test global_route
file mkdir $build_dir/global_route

# Route
# M2 and M3 keep back as many tracks as in release 1.5, because the cell
# pins and the rails crowd them. M4 to M7 keep 15%, not 25%: on the smaller
# die the last overflowing gcells were half covered by a bank or by the
# keep-out, with 6 to 12 tracks left, and the detailed router finishes
# with no violation at this share.
set_global_routing_layer_adjustment M2-M7 0.15
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
global_route -congestion_iterations 100 -verbose

# Time on the global routes
estimate_parasitics -global_routing
foreach corner {ss ff} {
    puts [format "global_route: routed, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair setup on the routes
# The routes of the nets that the repair touches are redone at the end.
global_route -start_incremental
repair_design
repair_timing -setup
detailed_placement
global_route -end_incremental

# Route again from scratch
# An incremental route prints no overflow of its own, so the routes are made
# whole once more and their congestion table is the record.
global_route -congestion_iterations 100 -verbose \
    -congestion_report_file $build_dir/global_route/congestion.rpt

# Stop on overflow
# The router ends with overflow left and no error, so its report is read.
# An incremental route prints no congestion table but writes the report
# again.
proc check_overflow {label} {
    set report $::build_dir/global_route/congestion.rpt
    set overflow 0
    if {[file exists $report]} {
        set channel [open $report]
        set overflow [regexp -all -line {^violation type:} [read $channel]]
        close $channel
    }
    if {$overflow} {
        error "global_route: $overflow gcells over capacity $label, listed in $report"
    }
    puts "global_route: no gcell over capacity $label"
}
check_overflow "after the full route"
if {[file exists $build_dir/global_route/congestion.rpt]} {
    file rename -force $build_dir/global_route/congestion.rpt $build_dir/global_route/congestion_full.rpt
}

# Repair hold on the final routes
# Hold comes last, because a new route moves the short paths by a few ps.
set hold_margin 10
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
check_overflow "after hold repair"

# Check antennas on the routes
# The kit's technology LEF has no antenna rules, so this finds nothing
# unless the LEF changes.
set antennas [check_antennas -report_file $build_dir/global_route/antenna.rpt]
if {$antennas} {
    error "global_route: $antennas nets break the antenna rules"
}

# Report
global_connect
check_supplies
check_placement -verbose
estimate_parasitics -global_routing
report_wire_length -summary -global_route
report_stage_timing global_route
foreach corner {ss ff} {
    puts [format "global_route: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
check_constraints
save_stage global_route
