# Clock tree

source [file join [file dirname [info script]] common.tcl]

# Load the slow and fast corners
# fakeram_256x64 has one view, so both corners read the same file for it.
define_corners ss ff
foreach lib $lib_files {
    read_liberty -corner ss $lib
    read_liberty -corner ff [string map {_SS_ _FF_} $lib]
}
read_db [stage_file place odb]
set_routing_layers -signal $signal_layers -clock $clock_layers
read_constraints
price_power_test cts
set block [ord::get_db_block]

# Price clock wires as M5
# The platform prices every clock wire at about 51 ohm/um. The tree is routed
# on M4 to M7, where M5's 19 ohm/um is the fair figure.
set_wire_rc -clock -layer M5

# Take the SRAM clock gates and pins off the tree
# A tree builder may give the macros a tree of their own, clocked well ahead
# of the registers around them, and leaves a gate that drives nothing
# unbalanced. Each SRAM's gate and clock pin are therefore hung on the
# register tree after it is built, as the leaf buffers of release 1.1 were.
set sram_pins {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $macro_master} {
        continue
    }
    set pin [$inst findITerm clk]
    set gate_net [$pin getNet]
    set gate NULL
    if {$gate_net ne "NULL"} {
        foreach iterm [$gate_net getITerms] {
            if {[$iterm isOutputSignal]} {
                set gate [$iterm getInst]
            }
        }
    }
    if {$gate eq "NULL" || ![string match ICG* [[$gate getMaster] getName]]
        || [llength [$gate_net getITerms]] != 2} {
        error "cts: [$inst getName] is not clocked by a clock gate of its own"
    }
    set gate_clock [$gate findITerm CLK]
    if {[$gate_clock getNet] eq "NULL" || [[$gate_clock getNet] getName] ne "clk_core"} {
        error "cts: [$gate getName] is not clocked straight from clk_core"
    }
    $gate_clock disconnect
    $pin disconnect
    lappend sram_pins [list $pin $gate]
}
puts "cts: [llength $sram_pins] SRAM clock gates and pins taken off clk_core"

# Size the register gates up
# Every register gate is an ICGx1, which cannot drive its group, so the
# tree put a BUFx12f behind each one. An ICGx4 has the same clock pin load
# and drives the group's subtree itself. The SRAM gates keep their own leaf
# buffer beside the pin.
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^ICGx1_ASAP7_75t_(L|SL)$} $master_name -> vt] && ![string match *sram_clock_gate* [$inst getName]]} {
        $inst swapMaster [[ord::get_db] findMaster ${register_gate_master}_ASAP7_75t_$vt]
    }
}

# Build the trees
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set root_buffer BUFx12f_ASAP7_75t_L
clock_tree_synthesis -root_buf $root_buffer -buf_list $clock_buffers
file mkdir $build_dir/cts
report_cts -out_file $build_dir/cts/tree.rpt

# Hang each SRAM on the register tree
# Each SRAM gets a leaf buffer of its own beside its clock pin, with its gate
# in front of it, fed one level above the nearest leaf buffer of clk_core,
# so that the gate and the SRAM's leaf stand in for a tree buffer and a leaf
# and the SRAM clock arrives with the registers'. Fed beside the leaf, it
# came a gate's delay later, and hold repair padded every SRAM input for it.
# A leaf is reached from clk_core through buffers alone, never from behind a
# register clock gate.
proc clock_leaves {root} {
    set leaves {}
    set pending [list $root]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master_name [[$inst getMaster] getName]
            if {[regexp {^(BUF|CKINV|INV)} $master_name]} {
                set next [[$inst findITerm Y] getNet]
                if {$next ne "NULL"} {
                    lappend pending $next
                }
            } elseif {[string match SDFH* $master_name] && [[$iterm getMTerm] getName] eq "CLK"} {
                incr registers
            }
        }
        if {$registers} {
            lappend leaves $net
        }
    }
    return $leaves
}

set leaf_buffers {}
foreach net [clock_leaves [$block findNet clk_core]] {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[[$iterm getInst] getMaster] getName]]} {
            lappend leaf_buffers [$iterm getInst]
        }
    }
}
if {![llength $leaf_buffers]} {
    error "cts: found no leaf buffer of the clk_core register tree"
}

# Size the SRAM leaf for its one 25 fF pin
# The tree's leaves are mostly BUFx12f, which would load the gate and draw
# twice the power for no gain in slew at a single pin a micron away.
set sram_leaf_master [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clearance [expr {round(1.0 * $dbu)}]
foreach entry $sram_pins {
    lassign $entry pin gate
    set sram [$pin getInst]
    regexp $bank_pattern [$sram getName] -> bank
    lassign [$pin getAvgXY] found pin_x pin_y
    set nearest NULL
    set nearest_distance 0
    foreach leaf $leaf_buffers {
        lassign [$leaf getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$nearest eq "NULL" || $distance < $nearest_distance} {
            set nearest $leaf
            set nearest_distance $distance
        }
    }

    # Put the new leaf just outside the SRAM edge that carries the pins, and
    # the gate just outside the leaf
    set box [$sram getBBox]
    set leaf_width [$sram_leaf_master getWidth]
    set gate_width [[$gate getMaster] getWidth]
    if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
        set x [expr {[$box xMin] - $clearance - $leaf_width}]
        set gate_x [expr {$x - $gate_width}]
    } else {
        set x [expr {[$box xMax] + $clearance}]
        set gate_x [expr {$x + $leaf_width}]
    }
    $gate setLocation $gate_x $pin_y
    $gate setPlacementStatus PLACED
    set buffer [odb::dbInst_create $block $sram_leaf_master sram_clock_buffer_$bank]
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    set net [odb::dbNet_create $block sram_clock_$bank]
    $net setSigType CLOCK
    set feed [[$nearest findITerm A] getNet]
    foreach iterm [$feed getITerms] {
        set parent [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^BUF} [[$parent getMaster] getName]]} {
            set feed [[$parent findITerm A] getNet]
        }
    }
    [$gate findITerm CLK] connect $feed
    [$buffer findITerm A] connect [[$gate findITerm GCLK] getNet]
    [$buffer findITerm Y] connect $net
    $pin connect $net
    puts [format "cts: bank %s SRAM clock from %s, above %s, %.1f um away" $bank [$feed getName] \
        [$nearest getName] [expr {double($nearest_distance) / $dbu}]]
}

# Time the built tree
# Port budgets count from the mean arrival at the registers, so the SDC is
# read again now that the arrivals exist.
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew -digits 1
foreach corner {ss ff} {
    puts [format "cts: after the tree, %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}

# Repair setup at the slow corner, then hold at both
# The hold margin covers the difference between the flow's estimates and
# sign-off's extraction, and the few ps that hold loses when the block is
# timed flat inside the top.
set cts_setup_margin 10
set hold_margin 10
repair_design
repair_timing -setup -setup_margin $cts_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

# Check the scan_en buffer tree
# Every scan flop and clock gate hangs on scan_en, so no net of its tree may
# drive more loads than a clock leaf does.
set max_scan_enable_fanout 64
set pending [list [[$block findBTerm scan_en] getNet]]
set tree_buffers 0
set enable_pins 0
set largest_fanout 0
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            continue
        }
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^(BUF|CKINV|INV|HB)} [[$inst getMaster] getName]]} {
            incr tree_buffers
            if {[[$inst findITerm Y] getNet] ne "NULL"} {
                lappend pending [[$inst findITerm Y] getNet]
            }
        } else {
            incr enable_pins
        }
    }
    set largest_fanout [expr {max($largest_fanout, $loads)}]
}
puts "cts: scan_en reaches $enable_pins pins through $tree_buffers buffers, at most $largest_fanout loads a net"
if {$largest_fanout > $max_scan_enable_fanout} {
    error "cts: a net of the scan_en tree drives $largest_fanout loads, over $max_scan_enable_fanout"
}

# Report
global_connect
check_supplies
estimate_parasitics -placement
report_stage_timing cts
set report $build_dir/cts/clock.rpt
file delete $report
foreach corner {ss ff} {
    report_clock_latency -corner $corner -digits 1 >> $report
    report_clock_skew -corner $corner -digits 1 >> $report
    puts [format "cts: %s setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $corner \
        [worst_slack -max -corner $corner] [total_negative_slack -max -corner $corner] [worst_slack -min -corner $corner]]
}
check_constraints
save_stage cts
