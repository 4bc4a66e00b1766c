# SRAM paths at one corner

source [file join [file dirname [info script]] .. flow common.tcl]

# Take the corner and the files
foreach name {SRAM_PATHS_CORNER SRAM_PATHS_DEF SRAM_PATHS_SPEF SRAM_PATHS_OUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "sram_paths: $name is not set"
    }
}
set corner [string toupper $::env(SRAM_PATHS_CORNER)]
if {$corner ni {SS FF TT}} {
    error "sram_paths: corner $corner is not known"
}
set def $::env(SRAM_PATHS_DEF)
set spef $::env(SRAM_PATHS_SPEF)
set libs [lmap lib $lib_files { string map [list _SS_ _${corner}_] $lib }]
foreach file [concat $lef_files $libs [list $def $spef $sdc_file]] {
    if {![file exists $file]} {
        error "sram_paths: $file is missing"
    }
}

# Load the layout and its parasitics
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $libs {
    read_liberty $lib
}
read_def $def
read_spef $spef
puts "sram_paths: $corner, $def on $spef"

# Read the SDC after the parasitics
set ::SIGNOFF_MODE func
set ::clock_tree_built 1
set ::scan_en_free 0
with_output_to_variable said { read_sdc $sdc_file }
if {[regexp -line {^.*(not found|does nothing|nothing is named).*$} $said unmatched]} {
    error "sram_paths: the SDC names objects that are not in the design: $unmatched"
}

# Find the SRAMs and their clock gates by bank
set srams [dict create]
foreach cell [get_cells -filter "ref_name == $macro_master" *] {
    set name [get_full_name $cell]
    if {![regexp {^g_bank\[(\d+)\]\.u_bank\.u_sram\.u_ram$} $name -> bank]} {
        error "sram_paths: SRAM $name is not named after a bank"
    }
    dict set srams $bank $cell
}
if {[dict size $srams] != 8} {
    error "sram_paths: found [dict size $srams] SRAMs, not 8"
}
set srams [lsort -integer -stride 2 -index 0 $srams]
set gates [dict create]
foreach cell [get_cells -quiet -filter "ref_name =~ ICG*" *] {
    if {[regexp {^g_bank\[(\d+)\]\.u_bank\.u_sram_clock_gate\.u_icg$} [get_full_name $cell] -> bank]} {
        dict set gates $bank $cell
    }
}
puts "sram_paths: 8 SRAMs, [dict size $gates] SRAM clock gates"

# Keep the worst path of a selection, as slack, startpoint and endpoint
proc worst_path {delay args} {
    set paths [find_timing_paths -path_delay $delay -group_path_count 1 {*}$args]
    if {![llength $paths]} {
        return {}
    }
    set path [lindex $paths 0]
    return [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]]
}

proc slack_text {slack} {
    if {$slack eq ""} {
        return untimed
    }
    return [format %+.1f $slack]
}

set channel [open $::env(SRAM_PATHS_OUT) w]
puts $channel "== $corner: [file tail $spef], functional mode, input drivers, times in ps"

# Time hold at every SRAM input at FF
# Inputs driven by a tie cell (wd_in[63:42]) have no path and are listed
# as tied.
if {$corner eq "FF"} {
    puts $channel "\nHold at the SRAM inputs"
    puts $channel [format "%-5s %-12s %9s  %s" Bank Pin Hold Startpoint]
    set worst [dict create]
    foreach {bank sram} $srams {
        set pins [dict create]
        foreach pin [get_pins -of_objects $sram -filter "direction == input && name != clk"] {
            dict set pins [get_property $pin name] $pin
        }
        foreach port [lsort -dictionary [dict keys $pins]] {
            set pin [dict get $pins $port]
            set group [regsub {\[\d+\]$} $port {}]
            set net [get_nets -of_objects $pin]
            set tied 0
            foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
                if {[string match TIE* [get_property [get_cells -of_objects $driver] ref_name]]} {
                    set tied 1
                }
            }
            if {$tied} {
                puts $channel [format "%-5s %-12s %9s" $bank $port tied]
                continue
            }
            set path [worst_path min -to $pin]
            if {![llength $path]} {
                error "sram_paths: bank $bank $port has no hold path and no tie cell"
            }
            lassign $path slack startpoint
            puts $channel [format "%-5s %-12s %+9.1f  %s" $bank $port $slack $startpoint]
            if {![dict exists $worst $bank $group] || $slack < [lindex [dict get $worst $bank $group] 0]} {
                dict set worst $bank $group [list $slack $port $startpoint]
            }
        }
    }

    # Sum up the worst hold by SRAM and pin group
    puts $channel "\nWorst hold by SRAM and pin group"
    puts $channel [format "%-5s %9s %9s %9s %9s  %s" Bank addr_in we_in wd_in ce_in "Worst pin"]
    set overall {}
    foreach {bank sram} $srams {
        set row {}
        set least {}
        foreach group {addr_in we_in wd_in ce_in} {
            set entry [dict get $worst $bank $group]
            lappend row [format %+9.1f [lindex $entry 0]]
            if {$least eq "" || [lindex $entry 0] < [lindex $least 0]} {
                set least $entry
            }
        }
        puts $channel [format "%-5s %s  %s from %s" $bank [join $row " "] [lindex $least 1] [lindex $least 2]]
        if {$overall eq "" || [lindex $least 0] < [lindex $overall 0]} {
            set overall [concat $least $bank]
        }
    }
    lassign $overall slack port startpoint bank
    puts "sram_paths: worst SRAM input hold [format %+.1f $slack] ps at bank $bank $port"
}

# Time setup from each SRAM clock to its bank read register
if {$corner eq "SS"} {
    puts $channel "\nSetup from the SRAM clk pin to the bank read register"
    puts $channel [format "%-5s %9s  %s" Bank Setup Endpoint]
    foreach {bank sram} $srams {
        set registers [get_cells -quiet -regexp "g_bank\\\[$bank\\\]\\.u_bank\\.read_data\\\[\\d+\\\].*"]
        if {![llength $registers]} {
            error "sram_paths: bank $bank has no read register"
        }
        set path [worst_path max -from [get_pins -of_objects $sram -filter "name == clk"] -to $registers]
        if {![llength $path]} {
            error "sram_paths: no timed path from bank $bank's SRAM to its read register"
        }
        puts $channel [format "%-5s %+9.1f  %s" $bank [lindex $path 0] [lindex $path 2]]
        puts "sram_paths: bank $bank clk to read register [format %+.1f [lindex $path 0]] ps"
    }
}

# Read the slew at each SRAM clock pin and the limits there
# The timer bounds inputs only by the pin's own max_transition or by the
# SDC, so the library default (227 ps in fakeram_256x64) does not apply to
# clk and is listed apart.
if {$corner in {SS TT}} {
    set sram_lib [lsearch -inline -glob $libs *$macro_master.lib]
    set source [open $sram_lib]
    set lines [split [read $source] "\n"]
    close $source
    set scale ""
    set default_limit none
    set pin_limit none
    set inside 0
    foreach line $lines {
        if {[regexp {^\s*time_unit\s*:\s*"1(ns|ps)"} $line -> unit]} {
            set scale [expr {$unit eq "ns" ? 1000.0 : 1.0}]
        } elseif {[regexp {^\s*default_max_transition\s*:\s*([0-9.]+)} $line -> value]} {
            set default_limit $value
        } elseif {[regexp {^\s*(pin|bus)\s*\(\s*(\w+)\s*\)} $line -> kind port]} {
            set inside [expr {$kind eq "pin" && $port eq "clk"}]
        } elseif {$inside && [regexp {^\s*max_transition\s*:\s*([0-9.]+)} $line -> value]} {
            set pin_limit $value
        }
    }
    if {$scale eq ""} {
        error "sram_paths: $sram_lib gives no time_unit of 1ns or 1ps"
    }
    foreach limit {default_limit pin_limit} {
        if {[set $limit] ne "none"} {
            set $limit [format %.1f [expr {[set $limit] * $scale}]]
        }
    }

    # Take the SDC's transition limits from the timer's own copy
    set copy [file rootname $::env(SRAM_PATHS_OUT)].sdc
    write_sdc $copy
    set source [open $copy]
    set sdc_limit none
    foreach line [split [read $source] "\n"] {
        if {[regexp {^set_max_transition\s+(.*)$} $line -> words] && ![string match *-data_path* $words] &&
            ([string match *clk_core* $words] || [string match *current_design* $words])} {
            if {![regexp {(?:^|\s)([0-9.]+)\s} $words -> value]} {
                error "sram_paths: no limit in the SDC line set_max_transition $words"
            }
            if {$sdc_limit eq "none" || $value < $sdc_limit} {
                set sdc_limit $value
            }
        }
    }
    close $source

    puts $channel "\nSlew at the SRAM clk pins"
    puts $channel [format "%-5s %9s %9s %12s %12s" Bank Rise Fall "Pin limit" "SDC limit"]
    foreach {bank sram} $srams {
        set pin [get_pins -of_objects $sram -filter "name == clk"]
        set rise [get_property $pin slew_max_rise]
        set fall [get_property $pin slew_max_fall]
        puts $channel [format "%-5s %9.1f %9.1f %12s %12s" $bank $rise $fall $pin_limit $sdc_limit]
        puts "sram_paths: bank $bank clk slew [format %.1f $rise] ps rise, [format %.1f $fall] ps fall"
    }
    puts $channel "The library's default_max_transition of $default_limit ps bounds outputs only."
}

# Time setup into each SRAM chip enable
if {$corner eq "SS"} {
    puts $channel "\nSetup into the SRAM ce_in pins"
    puts $channel [format "%-5s %9s  %s" Bank Setup Startpoint]
    foreach {bank sram} $srams {
        set path [worst_path max -to [get_pins -of_objects $sram -filter "name == ce_in"]]
        if {![llength $path]} {
            error "sram_paths: no timed path into bank $bank's ce_in"
        }
        puts $channel [format "%-5s %+9.1f  %s" $bank [lindex $path 0] [lindex $path 1]]
        puts "sram_paths: bank $bank ce_in setup [format %+.1f [lindex $path 0]] ps"
    }
}

# Time the enable checks of the SRAM clock gates
# SE follows scan_en, which the functional mode holds at 0, so it shows as
# untimed.
if {$corner in {SS FF}} {
    puts $channel "\nChecks at the SRAM clock gates g_bank\[N\].u_bank.u_sram_clock_gate.u_icg"
    puts $channel [format "%-5s %-4s %9s %9s  %s" Bank Pin Setup Hold "Setup startpoint"]
    foreach {bank sram} $srams {
        foreach port {ENA SE} {
            if {![dict exists $gates $bank]} {
                puts $channel [format "%-5s %-4s %9s %9s" $bank $port absent absent]
                continue
            }
            set pin [get_pins -of_objects [dict get $gates $bank] -filter "name == $port"]
            set setup [worst_path max -to $pin]
            set hold [worst_path min -to $pin]
            puts $channel [string trimright [format "%-5s %-4s %9s %9s  %s" $bank $port \
                [slack_text [lindex $setup 0]] [slack_text [lindex $hold 0]] [lindex $setup 1]]]
        }
    }
    puts "sram_paths: [dict size $gates] of 8 SRAM clock gates present"
}
close $channel
puts "sram_paths: wrote $::env(SRAM_PATHS_OUT)"
