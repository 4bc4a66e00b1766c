# Scan enable timing at one corner

# Take the corner and the files
foreach name {SCAN_ENABLE_CORNER SCAN_ENABLE_DEF SCAN_ENABLE_SPEF SCAN_ENABLE_OUT SCAN_ENABLE_PERIOD_NS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "scan_enable: $name is not set"
    }
}
set flow flow
if {[info exists ::env(SCAN_ENABLE_FLOW)] && $::env(SCAN_ENABLE_FLOW) ne ""} {
    set flow $::env(SCAN_ENABLE_FLOW)
}
set here [file dirname [file normalize [info script]]]
set common [file join $here .. $flow common.tcl]
if {![file exists $common]} {
    error "scan_enable: $common is missing"
}
source $common
if {[info exists ::env(SCAN_ENABLE_THREADS)] && $::env(SCAN_ENABLE_THREADS) ne ""} {
    set_thread_count $::env(SCAN_ENABLE_THREADS)
}

set corner [string toupper $::env(SCAN_ENABLE_CORNER)]
if {$corner ni {SS FF}} {
    error "scan_enable: corner $corner is neither SS nor FF"
}
set period_ns $::env(SCAN_ENABLE_PERIOD_NS)
if {![string is double -strict $period_ns] || $period_ns <= 0} {
    error "scan_enable: SCAN_ENABLE_PERIOD_NS is $period_ns, not a period in ns"
}
set period [expr {$period_ns * 1000.0}]
set def $::env(SCAN_ENABLE_DEF)
set spef $::env(SCAN_ENABLE_SPEF)
set scan_sdc [file normalize [file join $here .. constraints scan_enable.sdc]]
set libs [lmap lib $lib_files { string map [list _SS_ _${corner}_] $lib }]
foreach file [concat $lef_files $libs [list $def $spef $sdc_file $scan_sdc]] {
    if {![file exists $file]} {
        error "scan_enable: $file is missing"
    }
}

# Record an SDC's commands without timing anything
# The file runs in a scratch interpreter where every command it calls is
# only noted, so that the sign-off SDC's shift mode can be read beside ours.
proc sdc_calls {file globals} {
    set reader [interp create]
    $reader eval {
        set ::calls {}
        proc unknown {args} {
            lappend ::calls $args
            return $args
        }
        proc source {file} {}
    }
    dict for {name value} $globals {
        $reader eval [list set ::$name $value]
    }
    set channel [open $file]
    set text [read $channel]
    close $channel
    $reader eval $text
    set calls [$reader eval {set ::calls}]
    interp delete $reader
    return $calls
}

# Keep what the scan enable's timing rests on: uncertainty, derates,
# drivers, and the scan_en budget and load
proc budget_calls {calls} {
    set kept {}
    foreach call $calls {
        set command [lindex $call 0]
        if {$command in {set_clock_uncertainty set_timing_derate set_driving_cell}} {
            lappend kept $call
        } elseif {$command eq "set_input_delay" && [regexp {\yscan_en\y} [lindex $call end]]} {
            lappend kept $call
        } elseif {$command eq "set_load" && [regexp {\yscan_en\y} [lindex $call end]]} {
            lappend kept [list set_load [lindex $call 1] scan_en]
        }
    }
    return $kept
}

# Compare the budgets with the sign-off SDC's shift mode
# The layout flow frees scan_en, which gives it its budget, so the sign-off
# SDC is read with scan_en free.
set signoff_calls [sdc_calls $sdc_file {SIGNOFF_MODE shift scan_en_free 1 clock_tree_built 1}]
set ours [budget_calls [sdc_calls $scan_sdc {}]]
set theirs [budget_calls $signoff_calls]
if {![llength [lsearch -all -inline -index 0 $theirs set_input_delay]]} {
    error "scan_enable: the shift mode of $sdc_file gives scan_en no input delay"
}
if {$ours ne $theirs} {
    set missing [lmap call $theirs { if {$call in $ours} continue; set call }]
    set extra [lmap call $ours { if {$call in $theirs} continue; set call }]
    error "scan_enable: $scan_sdc differs from the shift mode of $sdc_file\nonly there: [join $missing {; }]\nonly here: [join $extra {; }]"
}
set signoff_periods {}
foreach call [lsearch -all -inline -index 0 $signoff_calls create_clock] {
    set at [lsearch -exact $call -period]
    dict set signoff_periods [lindex $call [lsearch -exact $call -name]+1] [lindex $call $at+1]
}
puts "scan_enable: uncertainty, derates, drivers and the scan_en budget equal the sign-off SDC's shift mode"
puts "scan_enable: sign-off's shift periods [join [lmap {clock time} $signoff_periods { string cat "$clock $time ps" }] {, }]"

# Load the layout and its parasitics
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def

# Stop on parasitics of another layout
with_output_to_variable said { read_spef $spef }
set misfits [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $said]
if {[llength $misfits]} {
    error "scan_enable: $spef does not fit $def, with [llength $misfits] warnings such as:\n[join [lrange $misfits 0 4] \n]"
}
puts "scan_enable: $corner, $def on $spef with the settings of $flow"

# Read the constraints after the parasitics
set ::scan_enable_period $period
with_output_to_variable said { read_sdc $scan_sdc }
set unmatched [regexp -all -inline -line {^.*(?:not found|does nothing|nothing is named|Warning|Error).*$} $said]
if {[llength $unmatched]} {
    error "scan_enable: reading $scan_sdc gave:\n[join $unmatched \n]"
}
puts "scan_enable: clk_core and pclk at [format %.0f $period] ps"

# Count the SE pins of the netlist by cell type
set block [ord::get_db_block]
set netlist [dict create]
foreach inst [$block getInsts] {
    if {[$inst findITerm SE] ne "NULL"} {
        dict incr netlist [[$inst getMaster] getName]
    }
}
if {![dict size $netlist]} {
    error "scan_enable: no cell in $def has an SE pin"
}

# Follow scan_en through its buffers and inverters
# Each SE pin that the walk reaches keeps the number of inversions on its
# way, which must be even.
set bterm [$block findBTerm scan_en]
if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "scan_enable: $def has no scan_en net"
}
set reached [dict create]
set buffers 0
set inverters 0
set deepest 0
set other_loads {}
set queue [list [list [$bterm getNet] 0 0]]
while {[llength $queue]} {
    set queue [lassign $queue entry]
    lassign $entry net inversions depth
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name eq "SE"} {
            dict set reached "[$inst getName]/SE" $inversions
            set deepest [expr {max($deepest, $depth)}]
            continue
        }
        set inverting [regexp {^INV} $master]
        if {!$inverting && ![regexp {^(BUF|HB)} $master]} {
            lappend other_loads "[$inst getName]/$pin_name"
            continue
        }
        incr [expr {$inverting ? "inverters" : "buffers"}]
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend queue [list [$output getNet] [expr {$inversions + $inverting}] [expr {$depth + 1}]]
            }
        }
    }
}
set inverted 0
foreach inversions [dict values $reached] {
    incr inverted [expr {$inversions % 2}]
}

# Time every SE pin
# A slack of 1e20 ps or more, or none, means that no check reaches the pin.
proc finite {value} {
    expr {[string is double -strict $value] && abs($value) < 1e20}
}

set kinds [dict create]
set found [dict create]
set timed_setup [dict create]
set timed_hold [dict create]
set clock_counts [dict create]
set worst [dict create]
set untimed {}
set pins [get_pins -quiet */SE]
foreach pin $pins {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set type [get_property $cell ref_name]
    if {[string match ICG* $type]} {
        set kind clock_gate
    } elseif {[string match SDF* $type]} {
        set kind scan_flop
    } else {
        set kind other
    }
    set clock none
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name == CLK"]
    if {[llength $clock_pin]} {
        set clocks [lsort [lmap object [get_property $clock_pin clocks] { get_name $object }]]
        if {[llength $clocks]} {
            set clock [join $clocks +]
        }
    }

    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    set key [list $type SE]
    dict set kinds $key $kind
    dict incr found $key
    dict incr clock_counts [list {*}$key $clock]
    foreach check {setup hold} {
        dict incr timed_$check $key 0
        if {[finite [set $check]]} {
            dict incr timed_$check $key
        } else {
            lappend untimed "$name $check"
        }
    }
    if {![finite $setup] || ![finite $hold]} {
        continue
    }

    set latest [get_property $pin arrival_max]
    set earliest [get_property $pin arrival_min]
    set slew [get_property $pin slew_max]
    set group [list $clock $kind]
    if {![dict exists $worst $group]} {
        dict set worst $group [list 0 0 $latest $earliest $slew $setup $name $hold $name]
    }
    lassign [dict get $worst $group] count failing worst_latest worst_earliest worst_slew worst_setup setup_at worst_hold \
        hold_at
    incr count
    if {$setup < 0 || $hold < 0} {
        incr failing
    }
    set worst_latest [expr {max($worst_latest, $latest)}]
    set worst_earliest [expr {min($worst_earliest, $earliest)}]
    set worst_slew [expr {max($worst_slew, $slew)}]
    if {$setup < $worst_setup} {
        lassign [list $setup $name] worst_setup setup_at
    }
    if {$hold < $worst_hold} {
        lassign [list $hold $name] worst_hold hold_at
    }
    dict set worst $group [list $count $failing $worst_latest $worst_earliest $worst_slew $worst_setup $setup_at $worst_hold \
        $hold_at]
}
puts "scan_enable: [llength $pins] SE pins timed, [llength $untimed] checks missing"

# Write the heading
set channel [open $::env(SCAN_ENABLE_OUT) w]
puts $channel "== $corner: [file tail $spef], shift at [format %.0f $period] ps for clk_core and pclk\
    (sign-off's shift: [join [lmap {clock time} $signoff_periods { string cat "$clock $time" }] {, }]), times in ps"

# Write the pin counts by cell type
# Netlist counts the cells with an SE pin in the database, Pins those that
# the timer finds, and Setup and Hold those with a slack of each kind.
puts $channel "\nSE pins by cell type, in the netlist and timed"
set row "%-22s %-4s %-11s %7s %7s %7s %7s  %s"
puts $channel [format $row Cell Pin Kind Netlist Pins Setup Hold Clocks]
foreach key [lsort -dictionary -unique [concat [lmap type [dict keys $netlist] { list $type SE }] [dict keys $found]]] {
    lassign $key type pin_name
    if {![dict exists $found $key]} {
        puts $channel [format $row $type $pin_name none [dict get $netlist $type] 0 0 0 none=0]
        continue
    }
    set in_netlist [expr {[dict exists $netlist $type] ? [dict get $netlist $type] : 0}]
    set clocks [lmap {entry count} $clock_counts {
        if {[lrange $entry 0 1] ne $key} continue
        string cat [lindex $entry 2] = $count
    }]
    puts $channel [format $row $type $pin_name [dict get $kinds $key] $in_netlist [dict get $found $key] \
        [dict get $timed_setup $key] [dict get $timed_hold $key] [join $clocks ,]]
}

# Write the scan_en tree
puts $channel "\nTree: scan_en reaches [dict size $reached] of [llength $pins] SE pins through $buffers buffers and\
    $inverters inverters, at most $deepest cells deep, $inverted inverted, [llength $other_loads] other loads"

# Write the worst of each clock and kind
puts $channel "\nWorst by clock and kind"
puts $channel [format "%-9s %-11s %6s %7s %8s %8s %6s %9s %9s  %s  %s" Clock Kind Pins Failing Latest Earliest Slew Setup \
    Hold Setup_at Hold_at]
foreach group [lsort [dict keys $worst]] {
    lassign [dict get $worst $group] count failing latest earliest slew setup setup_at hold hold_at
    puts $channel [format "%-9s %-11s %6d %7d %8.1f %8.1f %6.1f %+9.1f %+9.1f  %s  %s" {*}$group $count $failing $latest \
        $earliest $slew $setup $hold $setup_at $hold_at]
    puts "scan_enable: [join $group { }], $count pins, $failing failing, latest [format %.1f $latest] ps,\
        slew [format %.1f $slew] ps, setup [format %+.1f $setup] ps, hold [format %+.1f $hold] ps"
}

# List the pins that no check reaches
foreach entry $untimed {
    puts $channel "Untimed: $entry"
}
foreach load [lrange $other_loads 0 19] {
    puts $channel "Other load: $load"
}

# Sum up over all pins
set worst_setup {}
set worst_hold {}
dict for {group values} $worst {
    lassign $values count failing latest earliest slew setup setup_at hold hold_at
    if {$worst_setup eq "" || $setup < [lindex $worst_setup 0]} {
        set worst_setup [list $setup $setup_at]
    }
    if {$worst_hold eq "" || $hold < [lindex $worst_hold 0]} {
        set worst_hold [list $hold $hold_at]
    }
}
if {[llength $worst_setup]} {
    set total [format "%d SE pins at %s, worst setup %+.1f ps at %s, worst hold %+.1f ps at %s" [llength $pins] $corner \
        {*}$worst_setup {*}$worst_hold]
} else {
    set total "[llength $pins] SE pins at $corner, none timed"
}
puts $channel "\nTotal: $total"
close $channel
puts "scan_enable: $total"
puts "scan_enable: wrote $::env(SCAN_ENABLE_OUT)"
