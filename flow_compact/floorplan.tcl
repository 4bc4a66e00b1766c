# Floorplan of the compact derivative

source [file join [file dirname [info script]] common.tcl]

# Read the synthesized netlist
read_cell_views
read_verilog $synth_netlist
link_design $design
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Measure the synthesized cells and the SRAMs
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
if {[llength $macros] != 8} {
    error "floorplan: expected 8 $macro_master instances, found [llength $macros]"
}

# Size the core
# The core is this layout's own. Its starting utilization counts the
# synthesized cells and the SRAMs, and the keep-out stays inside it.
set site_object [[lindex [[ord::get_db] getLibs] 0] findSite $site]
set site_width [expr {double([$site_object getWidth]) / $dbu}]
set row_height [expr {double([$site_object getHeight]) / $dbu}]
set core_area [expr {$core_width * $core_height}]
set utilization [expr {($cell_area + $macro_area) / $core_area}]
puts [format "floorplan: cells %.1f um2, SRAMs %.1f um2, core %.3f x %.3f um (%.1f um2, aspect %.3f, utilization %.2f%%)" \
    $cell_area $macro_area $core_width $core_height $core_area \
    [expr {$core_height / $core_width}] [expr {100.0 * $utilization}]]
puts [format "floorplan: die %.3f x %.3f um (%.1f um2)" [expr {$core_width + 2 * $core_margin}] \
    [expr {$core_height + 2 * $core_margin}] [expr {($core_width + 2 * $core_margin) * ($core_height + 2 * $core_margin)}]]
if {abs($utilization - $target_utilization) > 0.005} {
    error [format "floorplan: utilization %.2f%% is more than 0.5 points from the planned %.1f%%" \
        [expr {100.0 * $utilization}] [expr {100.0 * $target_utilization}]]
}

initialize_floorplan -site $site \
    -die_area [list 0 0 [expr {$core_width + 2 * $core_margin}] [expr {$core_height + 2 * $core_margin}]] \
    -core_area [list $core_margin $core_margin [expr {$core_width + $core_margin}] [expr {$core_height + $core_margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the SRAMs by bank
# Banks sit two to an edge, upright, with their M4 pins toward the logic:
# the west pair mirrored, the east pair as drawn, and the north and south
# pairs facing each other across a channel that holds their bank registers.
# The west and east pairs stand in the corners and leave the middle band,
# the full height between the north and south pairs, to the ring input,
# the lanes and the index output. Inner corners are snapped to 2.16 um,
# which puts the rows and the M4 pin tracks in step.
set macro_width [expr {double([[[lindex $macros 0] getMaster] getWidth]) / $dbu}]
set macro_height [expr {double([[[lindex $macros 0] getMaster] getHeight]) / $dbu}]
set macro_step 2.16
set top_y [expr {$core_height - $macro_height}]
set upper_y $top_y
set lower_y 0
set channel_x [expr {$channel_center_share * $core_width}]
set pair_left_x [expr {$channel_x - $channel_width / 2 - $macro_width}]
set pair_right_x [expr {$channel_x + $channel_width / 2}]
set right_x [expr {$core_width - $macro_width}]
set bank_sites [dict create \
    0 [list 0 $lower_y MY] \
    1 [list 0 $upper_y MY] \
    2 [list $pair_left_x $top_y MY] \
    3 [list $pair_right_x $top_y R0] \
    4 [list $right_x $upper_y R0] \
    5 [list $right_x $lower_y R0] \
    6 [list $pair_right_x 0 R0] \
    7 [list $pair_left_x 0 MY]]

proc snap_down {value step} {
    return [expr {floor($value / $step + 1e-9) * $step}]
}

set placed_banks {}
set bank_inst [dict create]
foreach inst $macros {
    set name [$inst getName]
    if {![regexp $bank_pattern $name -> bank] || ![dict exists $bank_sites $bank]} {
        error "floorplan: no bank number 0 to 7 in the SRAM instance $name"
    }
    if {$bank in $placed_banks} {
        error "floorplan: two SRAM instances claim bank $bank"
    }
    lappend placed_banks $bank
    dict set bank_inst $bank $inst
    lassign [dict get $bank_sites $bank] x y orientation
    if {$x != $right_x} {
        set x [snap_down $x $macro_step]
    }
    if {$y != $top_y} {
        set y [snap_down $y $macro_step]
    }
    set x [expr {$core_margin + $x}]
    set y [expr {$core_margin + $y}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    puts [format "floorplan: bank %d %s at (%.3f, %.3f) %s" $bank $name $x $y $orientation]
}

# Check the SRAM placement
set core_box [$block getCoreArea]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core_box xMin] || [$box yMin] < [$core_box yMin] ||
        [$box xMax] > [$core_box xMax] || [$box yMax] > [$core_box yMax]} {
        error "floorplan: [$inst getName] leaves the core"
    }
    foreach other $macros {
        if {$other ne $inst} {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                error "floorplan: [$inst getName] overlaps [$other getName]"
            }
        }
    }
}

# Monitor keep-out
# It blocks placement, and routing and the grid on every signal layer. Rows
# are cut under it, so that no rail is drawn there.
lassign $keepout_center_share x_share y_share
set keepout_x [expr {$core_margin + [snap_down [expr {$x_share * $core_width - $keepout_size / 2}] $site_width]}]
set keepout_y [expr {$core_margin + [snap_down [expr {$y_share * $core_height - $keepout_size / 2}] $row_height]}]
set keepout [list $keepout_x $keepout_y [expr {$keepout_x + $keepout_size}] [expr {$keepout_y + $keepout_size}]]
set keepout_dbu [lmap value $keepout { expr {round($value * $dbu)} }]
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [lindex $keepout_dbu 2] && [lindex $keepout_dbu 0] < [$box xMax] &&
        [$box yMin] < [lindex $keepout_dbu 3] && [lindex $keepout_dbu 1] < [$box yMax]} {
        error "floorplan: [$inst getName] overlaps the keep-out"
    }
}
odb::dbBlockage_create $block {*}$keepout_dbu
foreach layer $keepout_layers {
    odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] {*}$keepout_dbu
}
# Cut the rows a halo wider than the keep-out, so that no rail or end cap
# lies on its edge.
set halo_dbu [expr {round($macro_halo * $dbu)}]
lassign $keepout_dbu keep_x1 keep_y1 keep_x2 keep_y2
set keep_x1 [expr {$keep_x1 - $halo_dbu}]
set keep_y1 [expr {$keep_y1 - $halo_dbu}]
set keep_x2 [expr {$keep_x2 + $halo_dbu}]
set keep_y2 [expr {$keep_y2 + $halo_dbu}]
foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box yMax] <= $keep_y1 || [$row_box yMin] >= $keep_y2 ||
        [$row_box xMax] <= $keep_x1 || [$row_box xMin] >= $keep_x2} {
        continue
    }
    set name [$row getName]
    set row_site [$row getSite]
    set step [$row getSpacing]
    set orient [$row getOrient]
    lassign [$row getOrigin] origin_x origin_y
    set last_x [$row_box xMax]
    odb::dbRow_destroy $row
    set left_sites [expr {($keep_x1 - $origin_x) / $step}]
    if {$left_sites > 0} {
        odb::dbRow_create $block ${name}_west $row_site $origin_x $origin_y $orient HORIZONTAL $left_sites $step
    }
    set right_x [expr {$origin_x + int(ceil(double($keep_x2 - $origin_x) / $step)) * $step}]
    set right_sites [expr {($last_x - $right_x) / $step}]
    if {$right_sites > 0} {
        odb::dbRow_create $block ${name}_east $row_site $right_x $origin_y $orient HORIZONTAL $right_sites $step
    }
}
puts [format "floorplan: keep-out at (%.3f, %.3f) to (%.3f, %.3f)" {*}$keepout]

# Taps and end caps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Report the rows left to the cells
# The area beside the banks, their halos and the keep-out is what the
# standard cells can take.
set row_area 0.0
foreach row [$block getRows] {
    set row_box [$row getBBox]
    set row_area [expr {$row_area + double([$row_box getDX]) * [$row_box getDY] / $dbu / $dbu}]
}
puts [format "floorplan: rows hold %.1f um2, the synthesized cells %.1f%% of it" $row_area [expr {100.0 * $cell_area / $row_area}]]

# Place the pins in release 1.1's order
source $pin_plan
set unplaced {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND} && [llength [$bterm getBPins]] == 0} {
        lappend unplaced [$bterm getName]
    }
}
if {[llength $unplaced]} {
    error "floorplan: [llength $unplaced] ports have no place in $pin_plan, such as [lrange $unplaced 0 4]"
}
puts "floorplan: [llength [$block getBTerms]] pins placed from [file tail $pin_plan]"

check_constraints
save_stage floorplan
