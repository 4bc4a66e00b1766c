# Timing repair of the compact derivative

source [file join [file dirname [info script]] common.tcl]
open_stage scan_stitch
read_constraints
price_power_test repair
estimate_parasitics -placement

# Keep the spare tie nets
# Their cells are kept already. A tie net that repair splits or buffers
# would leave a spare input on a cell that a metal change cannot reuse.
set kept 0
foreach net [[ord::get_db_block] getNets] {
    if {[string match spare_*_tie_net [$net getName]]} {
        $net setDoNotTouch 1
        incr kept
    }
}
puts "repair: $kept spare tie nets kept"

# Buffer the ports
# Every port that switches gets a cell of its own, so that the load and
# driver of the SDC stay off the logic inside.
buffer_ports

# Repair slew, capacitance, fanout and long wires
repair_design -max_wire_length $max_wire_length
detailed_placement
estimate_parasitics -placement

# Repair setup
repair_timing -setup -setup_margin $setup_margin
detailed_placement

global_connect
check_supplies
estimate_parasitics -placement
report_stage_timing repair
check_constraints
save_stage repair
