# Worst paths of the grade by kind

source [file join [file dirname [info script]] .. flow_1g2 common.tcl]

# Take the corner, mode and drivers
set corner [string tolower $::env(PATHS_CORNER)]
set mode $::env(PATHS_MODE)
set drivers $::env(PATHS_DRIVERS)
set spef $::env(PATHS_SPEF)
if {$corner ni {ss ff} || $mode ni {func shift} || $drivers ni {0 1}} {
    error "paths: corner $corner, mode $mode or drivers $drivers is not known"
}
if {![file exists $spef]} {
    error "paths: $spef is missing, so the routed wires have no parasitics"
}

# Load the layout and its parasitics
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_def $::env(PATHS_DEF)
read_spef $spef

# Read the SDC after the parasitics
# The port budgets count from the extracted mean clock arrival, as in
# sign-off.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set ::scan_en_free 0
set sdc $sdc_file
if {!$drivers} {
    set sdc [write_driverless_sdc $::env(PATHS_OUT).nodrive.sdc]
}
with_output_to_variable said { read_sdc $sdc }
if {[regexp -line {^.*(not found|does nothing|nothing is named).*$} $said unmatched]} {
    error "paths: the SDC names objects that are not in the design: $unmatched"
}

# Group the registers by name
proc cells_named {pattern} {
    set found {}
    foreach cell [get_cells *] {
        if {[regexp "^$pattern\$" [string map {\\ {}} [get_full_name $cell]]]} {
            lappend found $cell
        }
    }
    if {![llength $found]} {
        error "paths: no cell matches $pattern"
    }
    return $found
}

set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {clk_core pclk rst_core_n presetn scan_en}} continue
    set port
}]
set lane_requests [cells_named {g_lane\[\d+\]\.u_lane\.request_(bank|address)\[\d+\].*}]
set lane_banks [cells_named {g_lane\[\d+\]\.u_lane\.request_bank\[\d+\].*}]
set lane_state [cells_named {g_lane\[\d+\]\.u_lane\.(request_bank|next_bank|request_address|next_address|mask|retire|busy)(\[\d+\])?.*}]
set bank_addresses [cells_named {g_bank\[\d+\]\.u_bank\.address\[\d+\].*}]
set bank_reads [cells_named {g_bank\[\d+\]\.u_bank\.read_data\[\d+\].*}]
set lane_reads [cells_named {g_lane\[\d+\]\.u_lane\.read_value\[\d+\].*}]
set gate_enables [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*" *] -filter "direction == input && name != CLK"]

# Bank grant to lane advance is the grant loop: a lane's request register,
# the arbiter, the grant and the lane's next state, all in one cycle.
# The crossbar and the loop end at D pins alone, so that scan hops between
# their registers count as register to register.
proc data_pins {cells} {
    return [get_pins -of_objects $cells -filter "name == D"]
}
set kinds [list \
    inputs [list -from $data_inputs] \
    internal [list -from [all_registers] -to [all_registers]] \
    outputs [list -to [all_outputs]] \
    address [list -from $lane_requests -to [data_pins $bank_addresses]] \
    read_data [list -from $bank_reads -to [data_pins $lane_reads]] \
    gate_enable [list -to $gate_enables] \
    grant_loop [list -from $lane_banks -to [data_pins $lane_state]]]

# Find the worst path of each kind
set channel [open $::env(PATHS_OUT) w]
set details [open [file rootname $::env(PATHS_OUT)].rpt w]
foreach {check delay} {setup max hold min} {
    foreach {kind selection} $kinds {
        set path ""
        foreach candidate [find_timing_paths -path_delay $delay -group_path_count 1 {*}$selection] {
            if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        if {$path eq ""} {
            puts "paths: no timed $kind path for $check"
            continue
        }
        set line [format "%s %s %s %s %s %.1f %s %s" [string toupper $corner] $mode \
            [expr {$drivers ? "drivers" : "no_drivers"}] $kind $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts "paths: $line"
        puts $channel $line
        puts $details "\n==== $kind $check"
        close $details
        set start [get_property $path startpoint]
        set end [get_property $path endpoint]
        with_output_to_variable said { report_checks -path_delay $delay -from $start -to $end -fields {fanout cap slew} }
        set details [open [file rootname $::env(PATHS_OUT)].rpt a]
        puts $details $said
    }
}
close $details
close $channel
