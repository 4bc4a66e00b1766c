# Hold and setup by kind of path

# Take the settings of the release's flow, or of the folder in REPORT_FLOW
set flow_folder flow
if {[info exists ::env(REPORT_FLOW)] && $::env(REPORT_FLOW) ne ""} {
    set flow_folder $::env(REPORT_FLOW)
}
source [file join [file dirname [info script]] .. $flow_folder common.tcl]

# Take the corner, mode and drivers
set corner [string tolower $::env(HOLD_CORNER)]
set mode $::env(HOLD_MODE)
set drivers $::env(HOLD_DRIVERS)
set spef $::env(HOLD_SPEF)
if {$corner ni {ss ff} || $mode ni {func shift} || $drivers ni {0 1}} {
    error "hold: corner $corner, mode $mode or drivers $drivers is not known"
}
if {![file exists $spef]} {
    error "hold: $spef is missing, so the routed wires have no parasitics"
}

# Load the layout and its parasitics
foreach lef $lef_files {
    read_lef $lef
}
foreach lib $lib_files {
    read_liberty [string map [list _SS_ _[string toupper $corner]_] $lib]
}
read_def $::env(HOLD_DEF)
read_spef $spef

# Read the SDC after the parasitics
# The port budgets count from the extracted mean clock arrival, as in
# sign-off.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
set ::scan_en_free 0
set sdc $sdc_file
if {!$drivers} {
    set sdc [write_driverless_sdc $::env(HOLD_OUT).nodrive.sdc]
}
with_output_to_variable said { read_sdc $sdc }
if {[regexp -line {^.*(not found|does nothing|nothing is named).*$} $said unmatched]} {
    error "hold: the SDC names objects that are not in the design: $unmatched"
}

# Find the worst path of each kind
set data_inputs [lmap port [all_inputs] {
    if {[get_full_name $port] in {clk_core pclk rst_core_n presetn scan_en}} continue
    set port
}]
set kinds [list \
    inputs [list -from $data_inputs] \
    internal [list -from [all_registers] -to [all_registers]] \
    outputs [list -to [all_outputs]]]
set channel [open $::env(HOLD_OUT) w]
foreach {check delay} {hold min setup max} {
    foreach {kind selection} $kinds {
        set path ""
        foreach candidate [find_timing_paths -path_delay $delay {*}$selection] {
            if {$path eq "" || [get_property $candidate slack] < [get_property $path slack]} {
                set path $candidate
            }
        }
        if {$path eq ""} {
            error "hold: no timed $kind path for $check"
        }
        set line [format "%s %s %s %s %s %.1f %s %s" [string toupper $corner] $mode \
            [expr {$drivers ? "drivers" : "no_drivers"}] $kind $check [get_property $path slack] \
            [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
        puts "hold: $line"
        puts $channel $line
    }
}
close $channel
