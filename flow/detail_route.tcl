# Detailed route

source [file join [file dirname [info script]] common.tcl]

# Load the slow and fast corners
define_corners ss ff
foreach lib $lib_files {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_db [stage_file global_route odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
file mkdir $build_dir/detail_route

# Route only a layout that nearly meets timing
# The global route stage stops on any overflow. A setup miss at SS of more
# than 5% of the core period is mended before the long detailed route.
estimate_parasitics -global_routing
set core_period [get_property [get_clocks clk_core] period]
set setup_slack [worst_slack -max -corner ss]
if {$setup_slack < -0.05 * $core_period} {
    error [format "detail_route: setup misses by %.1f ps at SS on the global routes" [expr {-$setup_slack}]]
}

# Route on the global routes
set bottom_layer [lindex [split $signal_layers -] 0]
detailed_route -output_drc $build_dir/detail_route/drc.rpt \
    -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -verbose 1
set violations [detailed_route_num_drvs]
puts "detail_route: $violations violations left"

# Check antennas on the wires
set antennas [check_antennas -report_file $build_dir/detail_route/antenna.rpt]

# Save before extraction
# Extraction drops the router's patches from the session, so the
# checkpoint is written first.
global_connect
check_supplies
save_stage detail_route

# Time on the extracted wires
# ASAP7 has one set of extraction rules, so both corners read the same file.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
set spef $build_dir/detail_route/$design.spef
write_spef $spef
foreach corner {ss ff} {
    read_spef -corner $corner $spef
}
report_wire_length -summary -detailed_route
report_stage_timing detail_route
foreach corner {ss ff} {
    puts [format "detail_route: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/detail_route/limits.rpt

if {$violations} {
    error "detail_route: $violations routing violations, listed in $build_dir/detail_route/drc.rpt"
}
if {$antennas} {
    error "detail_route: $antennas nets break the antenna rules"
}
