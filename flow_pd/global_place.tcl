# Global placement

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

# Thin out the cells in the box north-east of the keep-out
lassign [lmap value $relief_box { expr {round($value * $dbu)} }] x1 y1 x2 y2
set relief [odb::dbBlockage_create $block $x1 $y1 $x2 $y2]
$relief setMaxDensity $relief_density
lappend halos $relief
puts [format "global_place: %d%% density in the box {%s} um" $relief_density $relief_box]

# Place timing-driven, with room for routes
global_placement -timing_driven -routability_driven -density $place_density -random_seed $place_seed

# Take the ring out again
# The legalizer reads a partial blockage as a hard one, and the taps and
# end caps already stand in it.
foreach halo $halos {
    odb::dbBlockage_destroy $halo
}

estimate_parasitics -placement
report_stage_timing global_place
check_constraints
save_stage global_place
