# Power of the power test on a routed layout

source [file join [file dirname [info script]] .. flow_lp common.tcl]

# Take the files
foreach name {POWER_PROFILE_VCD POWER_PROFILE_DB POWER_PROFILE_SCOPE POWER_PROFILE_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "power_profile: $name is not set"
    }
}
set vcd $::env(POWER_PROFILE_VCD)
set db $::env(POWER_PROFILE_DB)
set scope $::env(POWER_PROFILE_SCOPE)
set out $::env(POWER_PROFILE_OUT)
set spef ""
if {[info exists ::env(POWER_PROFILE_SPEF)]} {
    set spef $::env(POWER_PROFILE_SPEF)
}
set libs [lmap lib $lib_files { string map {_SS_ _TT_} $lib }]
foreach file [concat $libs [list $vcd $db $sdc_file] [expr {$spef eq "" ? "" : [list $spef]}]] {
    if {![file exists $file]} {
        error "power_profile: $file is missing"
    }
}
file mkdir $out
puts "power_profile: $db, [llength $libs] TT libraries, $threads threads"

# Load the layout at TT
foreach lib $libs {
    read_liberty $lib
}
read_db $db

# Extract the wires with the flow's rules
# A SPEF in POWER_PROFILE_SPEF is read instead, to compare with another
# extraction of the same layout.
if {$spef eq ""} {
    set spef $out/[file rootname [file tail $db]].spef
    set start [clock seconds]
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules
    write_spef $spef
    puts "power_profile: extracted in [expr {[clock seconds] - $start}] s, $spef"
}
read_spef $spef
puts "power_profile: parasitics from $spef"

# Read the SDC after the parasitics
# The test's cycles count at the constraints' periods, and under -glitch
# each input moves within its own input delays.
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::scan_en_free 0
with_output_to_variable said { read_sdc $sdc_file }
if {[regexp -line {^.*(not found|does nothing|nothing is named).*$} $said unmatched]} {
    error "power_profile: the SDC names objects that are not in the design: $unmatched"
}

# Play the test through the gates
puts "power_profile: playing $vcd, scope $scope"
set start [clock seconds]
report_power_profile -input_vcd $vcd -scope $scope -glitch -port_nets
puts "power_profile: test played in [expr {[clock seconds] - $start}] s"

# Write each instance's power
set table [open $out/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
set count 0
foreach inst [sta::network_leaf_instances] {
    set power [sta::instance_power $inst [sta::cmd_scene]]
    puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
    set total [expr {$total + [lindex $power 3]}]
    incr count
}
close $table
puts [format "power_profile: %d instances, %.3f mW, in %s" $count [expr {$total * 1e3}] $out/instances.tsv]

# List the registers and the clock network as sign-off does
# An instance with an output that carries a clock is on the clock network,
# even where it is also a register, so its clock line comes last.
set kinds [open $out/kinds.tsv w]
puts $kinds "instance\tkind"
foreach register [all_registers -cells] {
    puts $kinds "[string map {\\ {}} [get_full_name $register]]\tsequential"
}
set clocked 0
foreach pin [get_pins -hierarchical * -filter {direction == output}] {
    if {[llength [get_property $pin clocks]]} {
        puts $kinds "[string map {\\ {}} [get_full_name [$pin instance]]]\tclock"
        incr clocked
    }
}
close $kinds
puts "power_profile: [llength [all_registers -cells]] registers and $clocked clock outputs, in $out/kinds.tsv"

# Find the clock gate above each register
# Each register's clock pin is followed back through the tree's buffers and
# inverters. A register whose tree starts at a port is listed against it.
proc clock_root {net} {
    while {1} {
        set driver ""
        foreach term [$net getITerms] {
            if {[$term isOutputSignal]} {
                set driver $term
            }
        }
        if {$driver eq ""} {
            set ports [$net getBTerms]
            return [expr {[llength $ports] ? "port:[[lindex $ports 0] getName]" : "none"}]
        }
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return [string map {\\ {}} [$inst getName]]
        }
        if {![regexp {^(BUF|INV|CKINV|HB)} $master]} {
            return "cell:$master"
        }
        set next ""
        foreach term [$inst getITerms] {
            if {[$term isInputSignal] && [$term getNet] ne "NULL"} {
                set next [$term getNet]
            }
        }
        if {$next eq ""} {
            return "none"
        }
        set net $next
    }
}

set gates [open $out/clock_roots.tsv w]
puts $gates "register\troot"
set gated 0
set registers [all_registers -cells]
foreach register $registers {
    set name [string map {\\ {}} [get_full_name $register]]
    set inst [[ord::get_db_block] findInst [get_full_name $register]]
    set root none
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getName] in {CLK clk}} {
            set root [clock_root [$term getNet]]
        }
    }
    if {$root eq "none" || [string match cell:* $root]} {
        error "power_profile: the clock of $name comes from $root"
    }
    if {![string match port:* $root]} {
        incr gated
    }
    puts $gates "$name\t$root"
}
close $gates
puts "power_profile: $gated of [llength $registers] registers behind clock gates, in $out/clock_roots.tsv"
