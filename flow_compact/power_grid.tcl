# Power grid of the compact derivative

source [file join [file dirname [info script]] common.tcl]
open_stage scan_swap

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# Core grid
# Rails on M1 and M2, straps on M5, M6 and M7. The grid ends on M7, whose
# straps are the block's supply pins for the top's M8 and M9 to land on.
define_pdn_grid -name core -voltage_domains CORE -pins $top_routing_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core $top_routing_layer $m7_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts
# pdngen's default via arrays there break the cut spacing rule of the kit's
# deck, which only sign-off's DRC sees.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM grid
# The macros' supply rails run on M4 across the whole width: M5 straps over
# each macro pick them up and reach the core's M6 straps. Its halo is half
# the rows' halo, so that the core straps still reach the first rail beside
# the macro.
define_pdn_grid -name sram -macro -cells $macro_master -halo $macro_grid_halo -voltage_domains CORE
strap sram M5 $macro_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

# Open M6 and M7 over the keep-out while the grid is drawn
# pdngen trims a strap that an obstruction cuts back to its last via, which
# left the M6 straps 0.5 um and the M5 straps 2.4 um short of the keep-out.
# With the two layers open it draws the grid of release 1.0, and both are
# blocked again once the straps are cut.
set block [ord::get_db_block]
set lifted {}
foreach obstruction [$block getObstructions] {
    set obstruction_box [$obstruction getBBox]
    set layer [$obstruction_box getTechLayer]
    if {[$layer getName] in {M6 M7}} {
        lappend lifted [list $layer [$obstruction_box xMin] [$obstruction_box yMin] \
            [$obstruction_box xMax] [$obstruction_box yMax]]
        odb::dbObstruction_destroy $obstruction
    }
}

pdngen -failed_via_report $build_dir/power_grid.failed_vias.rpt

# Find the keep-out
# The floorplan's one placement blockage is the keep-out.
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
    error "power_grid: [llength $blockages] placement blockages, where the keep-out should be one"
}
set box [[lindex $blockages 0] getBBox]
set dbu [$block getDbUnitsPerMicron]
set clearance [expr {round($window_clearance * $dbu)}]
set clear_box [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
    [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]

proc crosses_clearance {x1 y1 x2 y2} {
    lassign $::clear_box box_x1 box_y1 box_x2 box_y2
    expr {$x1 < $box_x2 && $box_x1 < $x2 && $y1 < $box_y2 && $box_y1 < $y2}
}

# Split a strap along its length around the cleared box
proc outside_clearance {x1 y1 x2 y2} {
    lassign $::clear_box clear_x1 clear_y1 clear_x2 clear_y2
    set pieces {}
    if {$x2 - $x1 >= $y2 - $y1} {
        if {$x1 < $clear_x1} { lappend pieces [list $x1 $y1 $clear_x1 $y2] }
        if {$x2 > $clear_x2} { lappend pieces [list $clear_x2 $y1 $x2 $y2] }
    } else {
        if {$y1 < $clear_y1} { lappend pieces [list $x1 $y1 $x2 $clear_y1] }
        if {$y2 > $clear_y2} { lappend pieces [list $x1 $clear_y2 $x2 $y2] }
    }
    return $pieces
}

# Stop the straps clear of the keep-out
# Every strap that comes within the clearance is cut so that both its ends
# stay outside it, and vias there are removed. The clearance is the widest
# M6 and M7 spacing of the kit (0.072 um), rounded up, as at release 1.1.
foreach net_name {VDD VSS} {
    set cut {}
    set removed 0
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {![crosses_clearance [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
                continue
            }
            if {[$sbox isVia]} {
                odb::dbSBox_destroy $sbox
                incr removed
                continue
            }
            set layer [$sbox getTechLayer]
            set shape_type [$sbox getWireShapeType]
            lassign [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] x1 y1 x2 y2
            odb::dbSBox_destroy $sbox
            foreach piece [outside_clearance $x1 $y1 $x2 $y2] {
                odb::dbSBox_create $swire $layer {*}$piece $shape_type
            }
            lappend cut [$layer getName]
        }
    }
    puts "power_grid: $net_name has [llength $cut] straps cut ([lsort $cut]) and $removed vias removed"
}

# Cut the supply pins with their straps
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    foreach bpin [$bterm getBPins] {
        set pieces {}
        set cut 0
        foreach pin_box [$bpin getBoxes] {
            set item [list [$pin_box getTechLayer] [$pin_box xMin] [$pin_box yMin] [$pin_box xMax] [$pin_box yMax]]
            lassign $item layer x1 y1 x2 y2
            if {[crosses_clearance $x1 $y1 $x2 $y2]} {
                foreach piece [outside_clearance $x1 $y1 $x2 $y2] {
                    lappend pieces [list $layer {*}$piece]
                }
                incr cut
            } else {
                lappend pieces $item
            }
        }
        if {!$cut} {
            continue
        }
        set status [$bpin getPlacementStatus]
        odb::dbBPin_destroy $bpin
        set bpin [odb::dbBPin_create $bterm]
        foreach piece $pieces {
            odb::dbBox_create $bpin {*}$piece
        }
        $bpin setPlacementStatus $status
        puts "power_grid: $net_name pin has $cut shapes cut, [llength $pieces] shapes now"
    }
}

# Check that no supply shape is left within the clearance
set left 0
foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            incr left [crosses_clearance [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]
        }
    }
}
if {$left} {
    error "power_grid: $left supply shapes still lie within $window_clearance um of the keep-out"
}

# Block M6 and M7 again
foreach item $lifted {
    odb::dbObstruction_create $block {*}$item
}
puts "power_grid: [llength $lifted] obstructions over the keep-out restored"

# Check that M5 straps cross every SRAM
# The macros' M4 rails reach the grid only through the M5 straps over them.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set macro_box [$inst getBBox]
    foreach net_name {VDD VSS} {
        set crossing 0
        foreach swire [[$block findNet $net_name] getSWires] {
            foreach sbox [$swire getWires] {
                if {![$sbox isVia] && [[$sbox getTechLayer] getName] eq "M5" &&
                    [$sbox xMin] >= [$macro_box xMin] && [$sbox xMax] <= [$macro_box xMax] &&
                    min([$sbox yMax], [$macro_box yMax]) - max([$sbox yMin], [$macro_box yMin]) >= 0.9 * [$macro_box getDY]} {
                    incr crossing
                }
            }
        }
        if {$crossing < 2} {
            error "power_grid: [$inst getName] is crossed by $crossing M5 straps of $net_name"
        }
        puts "power_grid: [$inst getName] crossed by $crossing M5 straps of $net_name"
    }
}

# Check that the top can reach every M7 strap
# The top's M8 straps of each net stand 10.8 um apart, so a piece of M7
# longer than that crosses at least one of its own net.
set top_pitch [expr {round(10.8 * $dbu)}]
foreach net_name {VDD VSS} {
    set pieces 0
    set shortest {}
    foreach swire [[$block findNet $net_name] getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $top_routing_layer} {
                continue
            }
            set length [expr {max([$sbox getDX], [$sbox getDY])}]
            if {$length <= $top_pitch + [expr {min([$sbox getDX], [$sbox getDY])}]} {
                error [format "power_grid: an M7 strap of %s at (%.3f, %.3f) is %.3f um long, too short for the top's M8" \
                    $net_name [expr {double([$sbox xMin]) / $dbu}] [expr {double([$sbox yMin]) / $dbu}] [expr {double($length) / $dbu}]]
            }
            if {$shortest eq "" || $length < $shortest} {
                set shortest $length
            }
            incr pieces
        }
    }
    puts [format "power_grid: %s has %d M7 straps, the shortest %.3f um" $net_name $pieces [expr {double($shortest) / $dbu}]]
}

check_supplies
save_stage power_grid
