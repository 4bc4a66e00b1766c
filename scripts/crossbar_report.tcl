# Crossbar report

# Take the settings of the release's flow, or of the folder in REPORT_FLOW
set flow_folder flow
if {[info exists ::env(REPORT_FLOW)] && $::env(REPORT_FLOW) ne ""} {
    set flow_folder $::env(REPORT_FLOW)
}
source [file join [file dirname [info script]] .. $flow_folder common.tcl]
read_libraries
read_db [stage_file $final_stage odb]

# Take sign-off's slow-corner parasitics where they describe this layout
if {[info exists ::env(CROSSBAR_SPEF)] && $::env(CROSSBAR_SPEF) ne ""} {
    set spef $::env(CROSSBAR_SPEF)
    set source "sign-off's SS extraction"
} else {
    set spef [stage_file $final_stage spef]
    set source "the flow's own extraction, since sign-off has not judged this layout"
}
if {![file exists $spef]} {
    error "crossbar: $spef is missing, so the routed wires have no parasitics"
}
read_spef $spef
puts "crossbar: parasitics from $source ($spef)"

# Read the SDC after the parasitics
set ::clock_tree_built 1
with_output_to_variable said { read_sdc $sdc_file }
if {[regexp -line {^.*(not found|does nothing|nothing is named).*$} $said unmatched]} {
    error "crossbar: the SDC names objects that are not in the design: $unmatched"
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Find the registers at both ends
# Read data runs from the bank read registers to the lane read registers,
# addresses from the lane request registers to the bank address registers.
set groups {
    {read_data {g_bank\[\d+\]\.u_bank\.read_data\[\d+\].*} {g_lane\[\d+\]\.u_lane\.read_value\[\d+\].*}}
    {address {g_lane\[\d+\]\.u_lane\.request_(bank|address)\[\d+\].*} {g_bank\[\d+\]\.u_bank\.address\[\d+\].*}}
}

proc is_register {inst} {
    set master [$inst getMaster]
    return [expr {[$master isBlock] || [string match SDFH* [$master getName]]}]
}

# Collect the nets between two sets of registers
# A net counts if it lies on the fan-out of the first set and on the fan-in
# of the second, through logic alone.
proc cone {start_nets forward} {
    set seen [dict create]
    set pending $start_nets
    while {[llength $pending]} {
        set net [lindex $pending end]
        set pending [lrange $pending 0 end-1]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] $net
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            if {[is_register $inst] || [$iterm isOutputSignal] == $forward} {
                continue
            }
            foreach other [$inst getITerms] {
                if {[$other isOutputSignal] == $forward && [$other getNet] ne "NULL" &&
                    [[$other getNet] getSigType] eq "SIGNAL"} {
                    lappend pending [$other getNet]
                }
            }
        }
    }
    return $seen
}

proc register_nets {pattern side} {
    set nets {}
    set registers 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![regexp "^$pattern\$" [string map {\\ {}} [$inst getName]]]} {
            continue
        }
        incr registers
        foreach pin $side {
            set iterm [$inst findITerm $pin]
            if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
                lappend nets [$iterm getNet]
            }
        }
    }
    return [list $registers $nets]
}

set rows {}
foreach group $groups {
    lassign $group name from_pattern to_pattern
    lassign [register_nets $from_pattern QN] from_count from_nets
    lassign [register_nets $to_pattern D] to_count to_nets
    if {!$from_count || !$to_count} {
        error "crossbar: no registers for $name ($from_count launch, $to_count capture)"
    }
    set fanout [cone $from_nets 1]
    set fanin [cone $to_nets 0]
    set names {}
    dict for {net_name net} $fanout {
        if {[dict exists $fanin $net_name]} {
            lappend names $net_name
        }
    }
    if {![llength $names]} {
        error "crossbar: found no net between the $name registers"
    }
    puts "crossbar: $name, $from_count to $to_count registers through [llength $names] nets"

    # Sum the routed length by layer
    # A segment's length is taken along its centre line, without the
    # extensions at its ends. Patches are left out.
    set lengths [dict create]
    set shape [odb::dbShape]
    set shapes [odb::dbWireShapeItr]
    foreach net_name $names {
        set wire [[$block findNet $net_name] getWire]
        if {$wire eq "NULL"} {
            error "crossbar: the $name net $net_name has no routed wire"
        }
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia] || [$shapes isPatch]} {
                continue
            }
            set layer [[$shape getTechLayer] getName]
            set length [expr {double(abs([$shape getDX] - [$shape getDY])) / $dbu}]
            if {![dict exists $lengths $layer]} {
                dict set lengths $layer 0.0
            }
            dict set lengths $layer [expr {[dict get $lengths $layer] + $length}]
        }
    }

    # Find the worst path at SS
    set from_cells [get_cells -regexp $from_pattern]
    set to_cells [get_cells -regexp $to_pattern]
    set paths [find_timing_paths -from $from_cells -to $to_cells -path_delay max -group_path_count 1]
    if {![llength $paths]} {
        error "crossbar: no timed path from the $name launch registers to their capture registers"
    }
    set path [lindex $paths 0]
    lappend rows [list $name [llength $names] $lengths [get_property $path slack] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
}

# Print the table
set layers {M2 M3 M4 M5 M6 M7}
puts ""
puts [format "%-10s %6s %s %9s %12s" Paths Nets [join [lmap layer $layers { format %8s $layer }] " "] Total "Slack (ps)"]
foreach row $rows {
    lassign $row name count lengths slack startpoint endpoint
    set total 0.0
    set cells {}
    foreach layer $layers {
        set length [expr {[dict exists $lengths $layer] ? [dict get $lengths $layer] : 0.0}]
        set total [expr {$total + $length}]
        lappend cells [format %8.0f $length]
    }
    foreach layer [dict keys $lengths] {
        if {$layer ni $layers && [dict get $lengths $layer] > 0} {
            error "crossbar: $name nets have wire on $layer"
        }
    }
    puts [format "%-10s %6d %s %9.0f %12.1f" $name $count [join $cells " "] $total $slack]
}
puts "Wire lengths in um, slack of the worst path at SS, on $source."
foreach row $rows {
    lassign $row name count lengths slack startpoint endpoint
    puts "crossbar: worst $name path from $startpoint to $endpoint"
}
