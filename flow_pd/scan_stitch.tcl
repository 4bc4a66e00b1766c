# Scan stitch

source [file join [file dirname [info script]] common.tcl]
open_stage global_place
read_constraints
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

proc is_pass_cell {master_name} {
    return [regexp {^(BUF|INV|CKINV|HB)} $master_name]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return $bterm
        }
    }
    return NULL
}

# Find the clock port behind a clock pin, through gates and buffers
proc clock_port_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[$driver getTypeName] eq "dbBTerm"} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            set net [[$inst findITerm CLK] getNet]
        } elseif {[is_pass_cell $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Collect the scan flops by clock
set domains [dict create clk_core {} pclk {}]
set domain_of [dict create]
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set port [clock_port_of [$inst findITerm CLK]]
    if {![dict exists $domains $port]} {
        error "scan_stitch: [$inst getName] is clocked from '$port', neither clk_core nor pclk"
    }
    dict lappend domains $port $inst
    dict set domain_of [$inst getName] $port
}

# Mark the first stages of synchronizers
# A flop is one if its D cone, within a few gates, starts at a flop of the
# other clock or at an asynchronous reset pin. No chain may end on one.
proc cone_starts {net depth} {
    set starts {}
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
        return {}
    }
    if {[$driver getTypeName] eq "dbBTerm"} {
        return [list port:[$driver getName]]
    }
    set inst [$driver getInst]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        return [list flop:[$inst getName]]
    }
    if {$depth == 0} {
        return {}
    }
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend starts {*}[cone_starts [$iterm getNet] [expr {$depth - 1}]]
        }
    }
    return $starts
}

set first_stages [dict create]
foreach inst [concat {*}[dict values $domains]] {
    set own [dict get $domain_of [$inst getName]]
    set d_net [[$inst findITerm D] getNet]
    if {$d_net eq "NULL"} {
        continue
    }
    foreach start [cone_starts $d_net 3] {
        lassign [split $start :] kind name
        if {($kind eq "port" && $name in {rst_core_n presetn}) ||
            ($kind eq "flop" && [dict exists $domain_of $name] && [dict get $domain_of $name] ne $own)} {
            dict set first_stages [$inst getName] 1
        }
    }
}
puts "scan_stitch: [dict size $first_stages] synchronizer first stages"

# Order flops along a serpentine of horizontal bands
proc serpentine {insts band} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set row [expr {int($y / $band)}]
        set along [expr {$row % 2 ? -$x : $x}]
        lappend keyed [list $row $along $inst]
    }
    return [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
}

proc port_location {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "scan_stitch: port $name is not placed"
}

proc distance {inst point} {
    lassign [$inst getLocation] x y
    return [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
}

# Group the clk_core flops by the clock gate in front of them
# A shift hop between flops of two gates' subtrees carries the skew between
# the subtrees and wants hold buffers, so each gate's flops are stitched one
# after the other. Flops clocked straight from clk_core form one group.
proc clock_gate_of {iterm} {
    set net [$iterm getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [$driver getTypeName] eq "dbBTerm"} {
            return ""
        }
        set inst [$driver getInst]
        set master_name [[$inst getMaster] getName]
        if {[string match ICG* $master_name]} {
            return [$inst getName]
        } elseif {[is_pass_cell $master_name]} {
            set net [[$inst findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

set gate_groups [dict create]
set gate_of [dict create]
foreach inst [dict get $domains clk_core] {
    set gate [clock_gate_of [$inst findITerm CLK]]
    dict lappend gate_groups $gate $inst
    dict set gate_of [$inst getName] $gate
}
puts "scan_stitch: [dict size $gate_groups] clock gate groups in clk_core"

proc centroid {insts} {
    set sum_x 0
    set sum_y 0
    foreach inst $insts {
        lassign [$inst getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set count [llength $insts]
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

# Order the groups along a serpentine of wide bands, and each group's flops
# along its own, entered from the end nearer the previous group
set band [expr {round($scan_band * $dbu)}]
set group_band [expr {round($scan_group_band * $dbu)}]
set keyed {}
dict for {gate insts} $gate_groups {
    lassign [centroid $insts] x y
    set row [expr {int($y / $group_band)}]
    lappend keyed [list $row [expr {$row % 2 ? -$x : $x}] $gate]
}
set ordered {}
foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    set flops [serpentine [dict get $gate_groups [lindex $item 2]] $band]
    if {[llength $ordered]} {
        lassign [[lindex $ordered end] getLocation] x y
        if {[distance [lindex $flops end] [list $x $y]] < [distance [lindex $flops 0] [list $x $y]]} {
            set flops [lreverse $flops]
        }
    }
    lappend ordered {*}$flops
}

# Split the clk_core flops into 8 balanced chains and the pclk flops into 1
set core_count [llength $ordered]
set chains {}
for {set chain 0} {$chain < 8} {incr chain} {
    set first [expr {$chain * $core_count / 8}]
    set last [expr {($chain + 1) * $core_count / 8 - 1}]
    lappend chains [list clk_core [lrange $ordered $first $last]]
}
lappend chains [list pclk [serpentine [dict get $domains pclk] $band]]

proc connect_to {iterm net} {
    if {[$iterm getNet] ne "NULL"} {
        $iterm disconnect
    }
    $iterm connect $net
}

# Stitch scan_in[i] through chain i to scan_out[i]
file mkdir $build_dir/scan_stitch
set report [open $build_dir/scan_stitch/chains.rpt w]
set stitched [dict create]
set index 0
foreach item $chains {
    lassign $item clock flops
    if {![llength $flops]} {
        error "scan_stitch: chain $index in $clock has no flop"
    }

    # Start each chain at the end nearer its scan_in pin
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {[distance [lindex $flops end] [port_location [$in_port getName]]] <
        [distance [lindex $flops 0] [port_location [$in_port getName]]]} {
        set flops [lreverse $flops]
    }

    # Move a synchronizer first stage off the end
    if {[dict exists $first_stages [[lindex $flops end] getName]]} {
        for {set k [expr {[llength $flops] - 2}]} {$k >= 0} {incr k -1} {
            if {![dict exists $first_stages [[lindex $flops $k] getName]]} {
                set moved [lindex $flops $k]
                set flops [concat [lreplace $flops $k $k] [list $moved]]
                break
            }
        }
    }
    if {[dict exists $first_stages [[lindex $flops end] getName]]} {
        error "scan_stitch: chain $index can only end on a synchronizer's first stage"
    }

    set previous_net [$in_port getNet]
    if {$previous_net eq "NULL"} {
        set previous_net [odb::dbNet_create $block "scan_in\[$index\]"]
        $in_port connect $previous_net
    }
    foreach flop $flops {
        dict set stitched [$flop getName] $index
        connect_to [$flop findITerm SI] $previous_net
        set q_net [[$flop findITerm QN] getNet]
        if {$q_net eq "NULL"} {
            set q_net [odb::dbNet_create $block "[$flop getName]_scan_q"]
            [$flop findITerm QN] connect $q_net
        }
        set previous_net $q_net
    }

    # Hand the scan_out port from its tie cell to the chain's last flop
    set tied_net [$out_port getNet]
    $out_port disconnect
    $out_port connect $previous_net
    if {$tied_net ne "NULL" && ![llength [$tied_net getBTerms]]} {
        set loads 0
        foreach iterm [$tied_net getITerms] {
            incr loads [$iterm isInputSignal]
        }
        if {!$loads} {
            foreach iterm [$tied_net getITerms] {
                odb::dbInst_destroy [$iterm getInst]
            }
            odb::dbNet_destroy $tied_net
        }
    }

    set crossings 0
    if {$clock eq "clk_core"} {
        foreach previous [lrange $flops 0 end-1] next [lrange $flops 1 end] {
            if {[dict get $gate_of [$previous getName]] ne [dict get $gate_of [$next getName]]} {
                incr crossings
            }
        }
    }
    puts $report [format "chain %d %s %d flops, from %s to %s" $index $clock [llength $flops] \
        [[lindex $flops 0] getName] [[lindex $flops end] getName]]
    puts [format "scan_stitch: chain %d in %s, %d flops, %d hops from one clock gate's flops to another's" \
        $index $clock [llength $flops] $crossings]
    incr index
}
close $report

# Every scan flop must now be on a chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && ![dict exists $stitched [$inst getName]]} {
        error "scan_stitch: [$inst getName] was left out of every chain"
    }
}

estimate_parasitics -placement
check_constraints
save_stage scan_stitch
