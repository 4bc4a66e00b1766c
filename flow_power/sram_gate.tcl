# SRAM clock gates on the hand-off layout

source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] eco_round.tcl]

# Load the slow and fast corners
define_corners ss ff
foreach lib $lib_files {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_db $start_db
set_routing_layers -signal $signal_layers -clock $clock_layers
set ::clock_tree_built 1
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
file mkdir $build_dir/sram_gate
define_process_corner -ext_model_index 0 X
puts "sram_gate: opened $start_db"

# Find the keep-out
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    error "sram_gate: [llength $blockages] placement blockages, where the keep-out should be one"
}
set box [[lindex $blockages 0] getBBox]
set window [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

# Block the keep-out on every routing layer
# Release 1.1 blocked M1 to M7 there. Each missing blockage is added, so the
# router cannot take a rerouted net over the monitor.
set blocked {}
foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    if {[list [$obstruction_box xMin] [$obstruction_box yMin] [$obstruction_box xMax] [$obstruction_box yMax]] eq $window} {
        lappend blocked [[$obstruction_box getTechLayer] getName]
    }
}
set top_level [[$tech findLayer $top_routing_layer] getRoutingLevel]
foreach layer [$tech getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] > $top_level} {
        continue
    }
    if {[$layer getName] in $blocked} {
        puts "sram_gate: keep-out blocked on [$layer getName]"
    } else {
        odb::dbObstruction_create $block $layer {*}$window
        puts "sram_gate: keep-out blockage added on [$layer getName]"
    }
}

# Find the scan enable branches
# The scan_en tree runs through buffers and inverter pairs, so a net is a
# branch only where an even number of inverters lies before it.
proc scan_enable_branches {} {
    set branches {}
    set pending [list [list [[ord::get_db_block] findNet scan_en] 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inverted
        set pending [lrange $pending 1 end]
        if {!$inverted} {
            lappend branches $net
        }
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [$master getName]]} {
                continue
            }
            set next [expr {[string match INV* [$master getName]] ? !$inverted : $inverted}]
            foreach output [[$iterm getInst] getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend pending [list [$output getNet] $next]
                }
            }
        }
    }
    return $branches
}

proc nearest_branch {branches x y} {
    set best ""
    set best_distance 1e18
    foreach net $branches {
        foreach iterm [$net getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {!$found || ![$iterm isInputSignal]} {
                continue
            }
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance < $best_distance} {
                set best $net
                set best_distance $distance
            }
        }
    }
    return [list $best $best_distance]
}

# Find the chip enable ahead of any buffer
# A hold buffer on ce_in would delay the gate's enable too, so the gate takes
# the net that the enable's logic drives.
proc enable_source {net} {
    while 1 {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            error "sram_gate: [$net getName] has no driver"
        }
        set master [[[$driver getInst] getMaster] getName]
        if {![regexp {^(BUF|HB)} $master]} {
            return $net
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
}

# Index the fill by row
# New cells go only where fill stands, and only the fill under them is
# removed, so every other filler keeps its name and place.
proc index_fill {} {
    set ::fill_rows [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match FILLER* [[$inst getMaster] getName]]} {
            continue
        }
        set box [$inst getBBox]
        dict lappend ::fill_rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
    }
    foreach row [dict keys $::fill_rows] {
        dict set ::fill_rows $row [lsort -integer -index 0 [dict get $::fill_rows $row]]
    }
}

# Place a cell on abutting fillers near a point
# The fillers that the cell covers are removed. A filler that the cell
# covers in part is replaced by a one-site filler on the rest.
proc place_on_fill {inst target_x target_y} {
    set width [[$inst getMaster] getWidth]
    set radius [expr {10 * $::dbu}]
    set best ""
    set best_distance 1e18
    dict for {row fills} $::fill_rows {
        if {abs($row - $target_y) > $radius} {
            continue
        }
        set count [llength $fills]
        for {set first 0} {$first < $count} {incr first} {
            set start [lindex $fills $first 0]
            if {abs($start - $target_x) > $radius} {
                continue
            }
            set end $start
            set last $first
            while {$last < $count && [lindex $fills $last 0] == $end && $end - $start < $width} {
                set end [lindex $fills $last 1]
                incr last
            }
            if {$end - $start < $width} {
                continue
            }
            set distance [expr {abs($start + $width / 2 - $target_x) + abs($row - $target_y) + ($end - $start - $width)}]
            if {$distance < $best_distance} {
                set best [list $row $first $last $start $end]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "sram_gate: no run of fill near ([expr {$target_x / $::dbu}], [expr {$target_y / $::dbu}]) takes [$inst getName]"
    }
    lassign $best row first last start end
    set covered [lrange [dict get $::fill_rows $row] $first [expr {$last - 1}]]
    set orient [[lindex $covered 0 2] getOrient]
    foreach fill $covered {
        set name [[lindex $fill 2] getName]
        lappend ::removed_fill $name
        odb::dbInst_destroy [lindex $fill 2]
    }
    $inst setOrient $orient
    $inst setLocation $start $row
    $inst setPlacementStatus PLACED
    set rest [list]
    if {$end > $start + $width} {
        set spare [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $::one_site_fill] ${::fill_prefix}[llength $::added_fill]]
        $spare setOrient $orient
        $spare setLocation [expr {$start + $width}] $row
        $spare setPlacementStatus PLACED
        lappend ::added_fill [$spare getName]
        set rest [list [list [expr {$start + $width}] $end $spare]]
    }
    set fills [dict get $::fill_rows $row]
    dict set ::fill_rows $row [concat [lrange $fills 0 [expr {$first - 1}]] $rest [lrange $fills $last end]]
    return [expr {$best_distance / double($::dbu)}]
}

# Route the nets whose pins changed
proc route_changes {} {
    set block [ord::get_db_block]
    set changed 0
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set name [$net getName]
        if {![dict exists $::eco_pins $name] || [dict get $::eco_pins $name] ne [eco_net_pins $net]} {
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            incr changed
        }
    }
    puts "sram_gate: $changed nets to route again"
    global_connect
    global_route -end_incremental -verbose
    set bottom_layer [lindex [split $::signal_layers -] 0]
    detailed_route -output_drc $::build_dir/sram_gate/drc.rpt \
        -bottom_routing_layer $bottom_layer -top_routing_layer $::top_routing_layer -verbose 1
    set violations [detailed_route_num_drvs]
    if {$violations} {
        error "sram_gate: $violations routing violations, listed in $::build_dir/sram_gate/drc.rpt"
    }
    check_supplies
    check_placement -verbose
    set antennas [check_antennas -report_file $::build_dir/sram_gate/antenna.rpt]
    if {$antennas} {
        error "sram_gate: $antennas nets break the antenna rules"
    }
}

set branches [scan_enable_branches]
puts "sram_gate: scan_en has [llength $branches] branches of its own polarity"
set removed_fill {}
set added_fill {}
set fill_prefix SRAM_GATE_FILL_
set one_site_fill FILLERxp5_ASAP7_75t_L
index_fill

# Open the routed database for edits
eco_snapshot
global_route -start_incremental

# Insert a gate ahead of each SRAM's leaf buffer
set gate_master [[ord::get_db] findMaster $sram_gate_cell]
set gates {}
for {set bank 0} {$bank < $sram_count} {incr bank} {
    set buffer [$block findInst sram_clock_buffer_$bank]
    set sram [$block findInst "g_bank\[$bank\].u_bank.u_sram.u_ram"]
    if {$buffer eq "NULL" || $sram eq "NULL"} {
        error "sram_gate: bank $bank has no leaf buffer or SRAM"
    }
    set buffer_input [$buffer findITerm A]
    set leaf_net [$buffer_input getNet]
    set enable_net [enable_source [[$sram findITerm ce_in] getNet]]
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [nearest_branch $branches $buffer_x $buffer_y] test_net test_distance

    # Name the gate as the patched RTL's synthesis does
    set gate_name [string map {u_sram.u_ram u_sram_clock_gate.u_icg} [$sram getName]]
    set gate [odb::dbInst_create $block $gate_master $gate_name]
    set gated_net [odb::dbNet_create $block sram_gated_clock_$bank]
    $gated_net setSigType CLOCK
    $buffer_input disconnect
    $buffer_input connect $gated_net
    [$gate findITerm CLK] connect $leaf_net
    [$gate findITerm GCLK] connect $gated_net
    [$gate findITerm ENA] connect $enable_net
    [$gate findITerm SE] connect $test_net
    set distance [place_on_fill $gate $buffer_x $buffer_y]
    lappend gates $gate
    puts [format "sram_gate: bank %d gate on %s, enable %s, test enable %s (%.1f um away), placed %.2f um from its buffer" \
        $bank [$leaf_net getName] [$enable_net getName] [$test_net getName] [expr {$test_distance / double($dbu)}] $distance]
}
route_changes

# Check that the keep-out is empty
proc check_keepout {} {
    set over 0
    set iterator [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    lassign $::window window_x1 window_y1 window_x2 window_y2
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getWire] eq "NULL"} {
            continue
        }
        $iterator begin [$net getWire]
        while {[$iterator next $shape]} {
            if {[$shape xMin] < $window_x2 && $window_x1 < [$shape xMax] &&
                [$shape yMin] < $window_y2 && $window_y1 < [$shape yMax]} {
                incr over
                break
            }
        }
    }
    if {$over} {
        error "sram_gate: $over signal nets have wires over the keep-out"
    }
    puts "sram_gate: no signal wire lies over the keep-out"
}

check_keepout
check_placement -verbose

# Save before extraction
# Extraction drops the router's patches from the session.
save_stage sram_gate

# Leave scan_en out of hold repair, as the release's hold round does
proc read_stage_constraints {} {
    read_constraints
    set_false_path -hold -from [get_ports scan_en]
}

# Time the SRAM inputs and the gates' enables
proc report_sram_paths {label} {
    foreach corner {ss ff} {
        set channel [open $::build_dir/sram_gate/sram_${label}_$corner.rpt w]
        foreach gate $::gates {
            foreach pin {ENA SE} {
                foreach delay {max min} {
                    set paths [find_timing_paths -path_delay $delay -corner $corner -to [get_pins [$gate getName]/$pin]]
                    set slack [expr {[llength $paths] ? [format %.1f [get_property [lindex $paths 0] slack]] : "untimed"}]
                    puts $channel "[$gate getName]/$pin $delay $slack"
                }
            }
        }
        set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "direction == input"]
        set worst 1e30
        foreach path [find_timing_paths -path_delay min -corner $corner -to $sram_pins -group_path_count 1000 -endpoint_path_count 1] {
            set slack [get_property $path slack]
            set worst [expr {min($worst, $slack)}]
            puts $channel "[get_full_name [get_property $path endpoint]] min [format %.1f $slack]"
        }
        close $channel
        puts [format "sram_gate: %s, %s setup WNS %.1f ps, hold WNS %.1f ps, SRAM inputs hold WNS %.1f ps" $label $corner \
            [worst_slack -max -corner $corner] [worst_slack -min -corner $corner] $worst]
    }
}

eco_extract $build_dir/sram_gate/gated.spef
read_stage_constraints
check_constraints
report_sram_paths gated

# Pad the SRAM inputs under the hold margin
# The gates delay the SRAMs' clocks by about 14 ps at FF, which takes some
# SRAM inputs below the 8 ps that the release's hold round left. Sign-off's
# extraction reads these pins up to 2 ps worse than the flow's, so each pin
# under 10 ps gets a buffer of its own on fill beside it, up to three rounds.
proc sram_inputs_under {margin} {
    set sram_pins [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "direction == input"]
    set short {}
    foreach path [find_timing_paths -path_delay min -corner ff -to $sram_pins -group_path_count 1000 -endpoint_path_count 1] {
        if {[get_property $path slack] < $margin} {
            lappend short [get_property $path endpoint]
        }
    }
    return $short
}

set hold_margin 10
set hold_cell BUFx2_ASAP7_75t_L
set hold_buffers {}
file copy -force $build_dir/sram_gate/gated.spef $build_dir/sram_gate/$design.spef
for {set round 1} {1} {incr round} {
    set short [sram_inputs_under $hold_margin]
    if {![llength $short]} {
        break
    }
    if {$round > 3} {
        error "sram_gate: [llength $short] SRAM inputs stay under $hold_margin ps of hold at FF after three rounds"
    }
    eco_snapshot
    global_route -start_incremental
    foreach pin $short {
        set pin_name [get_full_name $pin]
        set sram [$block findInst [file dirname $pin_name]]
        lassign [[$sram findITerm [file tail $pin_name]] getAvgXY] found pin_x pin_y
        set made [insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name sram_hold -net_name sram_hold]
        if {[catch {$made getName} made_name]} {
            set made_name [get_full_name $made]
        }
        set buffer [$block findInst $made_name]
        set distance [place_on_fill $buffer $pin_x $pin_y]
        lappend hold_buffers $buffer
        puts [format "sram_gate: round %d, %s drives %s, placed %.2f um from it" $round $made_name $pin_name $distance]
    }
    route_changes
    check_keepout
    save_stage sram_gate
    eco_extract $build_dir/sram_gate/$design.spef
    read_stage_constraints
}
puts "sram_gate: [llength $gates] gates and [llength $hold_buffers] hold buffers added,\
    [llength $removed_fill] fillers removed, [llength $added_fill] one-site fillers added"
set channel [open $build_dir/sram_gate/fill.rpt w]
puts $channel "removed [lsort $removed_fill]"
puts $channel "added [lsort $added_fill]"
close $channel
report_sram_paths final
report_stage_timing sram_gate
report_check_types -violators -max_slew -max_capacitance -max_fanout > $build_dir/sram_gate/limits.rpt
set report $build_dir/sram_gate/clock.rpt
file delete $report
foreach corner {ss ff} {
    set channel [open $report a]
    puts $channel "Corner $corner"
    close $channel
    report_clock_latency -corner $corner -digits 1 >> $report
    report_clock_skew -corner $corner -digits 1 >> $report
    report_checks -path_delay max -corner $corner -group_path_count 10 -format end > $build_dir/sram_gate/paths_$corner.rpt
    report_checks -path_delay min -corner $corner -group_path_count 10 -format end >> $build_dir/sram_gate/paths_$corner.rpt
}

# Fail on any miss
set internal_hold_floor 6
set internal [worst_slack -min -corner ff]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
set worst [expr {min([worst_slack -max -corner ss], [worst_slack -max -corner ff],
                     [worst_slack -min -corner ss], [worst_slack -min -corner ff])}]
if {$worst < 0 || $slew || $capacitance} {
    error [format "sram_gate: timing fails after the gates (worst %.1f ps, %d slew, %d capacitance)" $worst $slew $capacitance]
}
if {$internal < $internal_hold_floor} {
    error [format "sram_gate: hold at FF is %.1f ps, under %d" $internal $internal_hold_floor]
}
