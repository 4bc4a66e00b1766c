# Timing ECO on the routed layout

source [file join [file dirname [info script]] common.tcl]

# Load the slow and fast corners
define_corners ss ff
foreach lib $lib_files {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_db [stage_file finish odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
file mkdir $build_dir/eco
define_process_corner -ext_model_index 0 X

proc extract_own {spef} {
    extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
    write_spef $spef
    foreach corner {ss ff} {
        read_spef -corner $corner $spef
    }
}

# Count the drivers with loads that have no parasitics
# Unused SRAM outputs and carry outputs drive nothing and are never
# annotated, so they do not count.
proc unannotated_drivers {} {
    with_output_to_variable said { report_parasitic_annotation -report_unannotated }
    set count 0
    foreach line [split $said "\n"] {
        set name [string trim $line]
        if {$name eq "" || [string match "Found *" $name]} {
            continue
        }
        set driver [get_pins -quiet $name]
        if {$driver eq ""} {
            set driver [get_ports -quiet $name]
        }
        if {$driver eq ""} {
            error "eco: cannot find the driver $name that report_parasitic_annotation names"
        }
        set net [get_nets -quiet -of_objects $driver]
        if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] +
            [llength [get_ports -quiet -of_objects $net -filter "direction == output"]]} {
            incr count
        }
    }
    return $count
}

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
    return [expr {min([dict get $misses setup_ss], [dict get $misses setup_ff],
                      [dict get $misses hold_ss], [dict get $misses hold_ff]) < 0 ||
                  [dict get $misses slew] > 0 || [dict get $misses capacitance] > 0}]
}

proc report_misses {label misses} {
    puts [format "eco: %s, setup WNS %.1f / %.1f ps, hold WNS %.1f / %.1f ps (SS / FF), %d slew and %d capacitance violations" \
        $label [dict get $misses setup_ss] [dict get $misses setup_ff] [dict get $misses hold_ss] \
        [dict get $misses hold_ff] [dict get $misses slew] [dict get $misses capacitance]]
}

# Take sign-off's parasitics where they describe this layout
# Sign-off extracts each corner from the layout it judged. After an earlier
# ECO round that layout has nets this one lacks, and then the flow's own
# extraction is used instead.
set signoff_parasitics $root_dir/build/signoff/$design/parasitics
if {[info exists ::env(ECO_SPEF_DIR)]} {
    set signoff_parasitics [file normalize $::env(ECO_SPEF_DIR)]
}
set parasitics own
set slow_spef [lindex [glob -nocomplain $signoff_parasitics/*SS*.spef] 0]
set fast_spef [lindex [glob -nocomplain $signoff_parasitics/*FF*.spef] 0]
if {$slow_spef ne "" && $fast_spef ne ""} {
    foreach {corner spef} [list ss $slow_spef ff $fast_spef] {
        read_spef -corner $corner $spef
    }
    set missing [unannotated_drivers]
    if {$missing} {
        puts "eco: sign-off's parasitics miss $missing drivers of this layout, so it is extracted afresh"
    } else {
        set parasitics signoff
    }
}
if {$parasitics eq "own"} {
    extract_own $build_dir/eco/before.spef
}
puts "eco: timing on $parasitics parasitics"
set before [timing_misses]
report_misses "before the round" $before

if {[misses_anything $before]} {

    # Note the pins of every net and the cell of every instance
    set pins_before [dict create]
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        dict set pins_before [$net getName] [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[lrange [$iterm getAvgXY] 1 2]
        }]]
    }
    set masters_before [dict create]
    foreach inst [$block getInsts] {
        dict set masters_before [$inst getName] [[$inst getMaster] getName]
    }

    # Repair on the routed wires
    set eco_setup_margin 5
    set eco_hold_margin 5
    remove_fillers
    global_route -start_incremental
    repair_design
    repair_timing -setup -setup_margin $eco_setup_margin
    repair_timing -hold -hold_margin $eco_hold_margin

    # Legalize the new and resized cells alone
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters_before [$inst getName]] &&
            [dict get $masters_before [$inst getName]] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    # Route the nets whose pins changed or moved
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set pins [lsort [lmap iterm [$net getITerms] {
            list [[$iterm getInst] getName] [[$iterm getMTerm] getName] {*}[lrange [$iterm getAvgXY] 1 2]
        }]]
        set name [$net getName]
        if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    puts "eco: $changed nets to route again"
    global_route -end_incremental
    set bottom_layer [lindex [split $signal_layers -] 0]
    detailed_route -output_drc $build_dir/eco/drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $top_routing_layer -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations} {
        error "eco: $violations routing violations, listed in $build_dir/eco/drc.rpt"
    }

    # Fill again
    filler_placement {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
    global_connect
    check_supplies
    check_placement -verbose
    set antennas [check_antennas -report_file $build_dir/eco/antenna.rpt]
    if {$antennas} {
        error "eco: $antennas nets break the antenna rules"
    }
}

# Save before extraction
# Extraction drops the router's patches from the session.
check_constraints
save_stage eco

# Report on the final wires
extract_own $build_dir/eco/$design.spef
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
    error "eco: timing still fails after the round: run sign-off and the ECO again"
}
