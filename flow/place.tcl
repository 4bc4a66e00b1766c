# Detailed placement

source [file join [file dirname [info script]] common.tcl]
open_stage repair
read_constraints

# Legalize and refine
detailed_placement
improve_placement
optimize_mirroring
check_placement -verbose

# Hold the threshold mix
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set slvt_share [expr {100.0 * $slvt / $cells}]
puts [format "place: %d cells, %d SLVT (%.1f%%)" $cells $slvt $slvt_share]
if {$slvt_share > 25.0} {
    error "place: SLVT is [format %.1f $slvt_share]% of the cells, above 25%"
}

global_connect
check_supplies
estimate_parasitics -placement
report_stage_timing place
check_constraints
save_stage place

# Estimate routability
# Global routes are made for the report alone and are not saved.
with_output_to_variable said { global_route -allow_congestion -verbose }
set route_report [open $build_dir/place/route_estimate.rpt w]
puts $route_report $said
close $route_report
if {![regexp {Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+) / +(\d+) / +(\d+)} $said -> horizontal vertical overflow]} {
    error "place: no congestion table in the global route report"
}
puts "place: global route overflow $overflow (horizontal $horizontal, vertical $vertical)"
