# Fill and final checks

source [file join [file dirname [info script]] common.tcl]
open_stage detail_route
set ::clock_tree_built 1
read_constraints
set block [ord::get_db_block]
file mkdir $build_dir/finish

proc count_instances {master_pattern} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[string match $master_pattern [[$inst getMaster] getName]]} {
            incr count
        }
    }
    return $count
}

# Fill every row
# Plain fillers only: decap cells placed after routing can break the
# spacing to the wires beside them. The taps stay where the floorplan put
# them.
set taps [count_instances $tap_cell]
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
filler_placement $fill_cells
global_connect
check_supplies
puts "finish: [count_instances FILLER*_ASAP7_75t_*] fill cells placed"

# Check the placement
check_placement -verbose -report_file_name $build_dir/finish/placement.rpt
if {[count_instances $tap_cell] != $taps} {
    error "finish: the tap count changed from $taps to [count_instances $tap_cell]"
}

# Check that no site is left empty
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set row_width [dict create]
set used_width [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict set row_width [$box yMin],[$box xMin] [expr {[$box xMax] - [$box xMin]}]
    dict set used_width [$box yMin],[$box xMin] 0
}
set row_starts [dict create]
foreach key [dict keys $row_width] {
    lassign [split $key ,] y x
    dict lappend row_starts $y $x
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    set box [$inst getBBox]
    set y [$box yMin]
    if {![dict exists $row_starts $y]} {
        error "finish: [$inst getName] stands on no row"
    }
    set start ""
    foreach x [dict get $row_starts $y] {
        if {$x <= [$box xMin] && ($start eq "" || $x > $start)} {
            set start $x
        }
    }
    dict incr used_width $y,$start [expr {[$box xMax] - [$box xMin]}]
}
set empty 0.0
dict for {key width} $row_width {
    set empty [expr {$empty + double($width - [dict get $used_width $key]) / $dbu}]
}
if {$empty > 0.001} {
    error [format "finish: %.3f um of the rows is left empty" $empty]
}
puts "finish: every row is filled"

# Check the wires
set antennas [check_antennas -report_file $build_dir/finish/antenna.rpt]
if {$antennas} {
    error "finish: $antennas nets break the antenna rules"
}
set drc_report $build_dir/finish/drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^\s*violation type} [read $channel]]
close $channel
if {$markers} {
    error "finish: $markers routing violations, listed in $drc_report"
}
puts "finish: no routing violation and no antenna violation"

# Write the layout for sign-off
check_constraints
save_stage finish
