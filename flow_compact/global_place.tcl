# Global placement of the compact derivative

source [file join [file dirname [info script]] common.tcl]
open_stage power_grid
read_constraints
price_power_test global_place
set block [ord::get_db_block]

# Thin out the cells around the keep-out
# The keep-out is blocked on every signal layer, so the nets that would
# cross it detour round its corners on M2 to M7. A ring of partial
# placement blockage leaves those corners fewer pins and more tracks.
set keepout {}
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box getDX] == [$box getDY]} {
        set keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {![llength $keepout]} {
    error "global_place: found no square placement blockage for the keep-out"
}
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set halos {}
set ring [expr {round($keepout_halo * $dbu)}]
lassign $keepout x1 y1 x2 y2
foreach box [list [list [expr {$x1 - $ring}] [expr {$y1 - $ring}] $x1 [expr {$y2 + $ring}]] \
                  [list $x2 [expr {$y1 - $ring}] [expr {$x2 + $ring}] [expr {$y2 + $ring}]] \
                  [list $x1 [expr {$y1 - $ring}] $x2 $y1] \
                  [list $x1 $y2 $x2 [expr {$y2 + $ring}]]] {
    set halo [odb::dbBlockage_create $block {*}$box]
    $halo setMaxDensity $keepout_halo_density
    lappend halos $halo
}
puts [format "global_place: %.1f um ring at %d%% density around the keep-out" $keepout_halo $keepout_halo_density]

# Thin out the cells in the boxes where the global route overflowed
foreach box $relief_box {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    set relief [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
    $relief setMaxDensity $relief_density
    lappend halos $relief
    puts [format "global_place: %d%% density in the box {%s} um" $relief_density $box]
}

# Place timing-driven, with room for routes
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Take the ring out again
# The legalizer reads a partial blockage as a hard one, and the taps and
# end caps already stand in it.
foreach halo $halos {
    odb::dbBlockage_destroy $halo
}

# Place the spare clusters
# The core is cut into tiles of about 25 um. Each tile that holds logic
# area gets one cluster in a row, at the free point nearest its centre,
# with a tie cell of its own for every input. The logic spares are kept
# from repair and recovery; the flop is not, so that the clock tree takes
# it and the scan stitch puts it on a chain. The tie nets are kept from
# repair from the repair stage on, once the stitch has taken the flops' SI
# pins off them.
set clear [expr {round($spare_clearance * $dbu)}]
set cluster_width [expr {round(6.0 * $dbu)}]
set obstacles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
lappend obstacles $keepout
proc spare_point_clear {x y} {
    foreach box $::obstacles {
        lassign $box x1 y1 x2 y2
        if {$x > $x1 - $::clear - $::cluster_width && $x < $x2 + $::clear && $y > $y1 - $::clear && $y < $y2 + $::clear} {
            return 0
        }
    }
    return 1
}

set core [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set columns [expr {max(1, round([$core getDX] / ($spare_pitch * $dbu)))}]
set rows [expr {max(1, round([$core getDY] / ($spare_pitch * $dbu)))}]
set tile_width [expr {[$core getDX] / $columns}]
set tile_height [expr {[$core getDY] / $rows}]
set step [expr {round(0.5 * $dbu)}]
set clock_net [[$block findBTerm clk_core] getNet]
set enable_net [[$block findBTerm scan_en] getNet]
set clusters 0
for {set column 0} {$column < $columns} {incr column} {
    for {set row 0} {$row < $rows} {incr row} {
        set centre_x [expr {[$core xMin] + ($column + 0.5) * $tile_width}]
        set centre_y [expr {[$core yMin] + ($row + 0.5) * $tile_height}]
        set best {}
        for {set x [expr {[$core xMin] + $column * $tile_width + $clear}]} \
            {$x < [$core xMin] + ($column + 1) * $tile_width - $cluster_width} {incr x $step} {
            for {set y [expr {[$core yMin] + $row * $tile_height + $clear}]} \
                {$y < [$core yMin] + ($row + 1) * $tile_height - $clear} {incr y $step} {
                if {![spare_point_clear $x $y]} {
                    continue
                }
                set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
                if {$best eq "" || $distance < [lindex $best 0]} {
                    set best [list $distance $x $y]
                }
            }
        }
        if {$best eq ""} {
            continue
        }
        lassign $best distance x y
        set x [expr {($x - [$core xMin]) / $site_width * $site_width + [$core xMin]}]
        set y [expr {($y - [$core yMin]) / $row_height * $row_height + [$core yMin]}]
        set prefix spare_${column}_${row}

        # Tie cell and its net
        set tie [odb::dbInst_create $block [[ord::get_db] findMaster $spare_tie] ${prefix}_tie]
        set tie_net [odb::dbNet_create $block ${prefix}_tie_net]
        [$tie findITerm L] connect $tie_net
        set cells [list $tie]

        # Logic spares, inputs on the tie net
        foreach {role master_name} $spare_cells {
            set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] ${prefix}_$role]
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal]} {
                    $iterm connect $tie_net
                }
            }
            lappend cells $inst
        }

        # Scan flop, data tied low
        set flop [odb::dbInst_create $block [[ord::get_db] findMaster $spare_flop] ${prefix}_flop]
        [$flop findITerm D] connect $tie_net
        [$flop findITerm CLK] connect $clock_net
        [$flop findITerm SE] connect $enable_net
        [$flop findITerm SI] connect $tie_net
        lappend cells $flop

        # Set the cells side by side along the row
        set cell_x $x
        foreach inst $cells {
            $inst setLocation $cell_x $y
            $inst setPlacementStatus PLACED
            set cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]
            if {$inst ne $flop} {
                $inst setDoNotTouch 1
            }
        }
        incr clusters
    }
}
global_connect
puts [format "global_place: %d spare clusters in %d by %d tiles of %.1f x %.1f um" $clusters $columns $rows \
    [expr {double($tile_width) / $dbu}] [expr {double($tile_height) / $dbu}]]

estimate_parasitics -placement
report_stage_timing global_place
check_constraints
save_stage global_place
