# smd_slice synthesis

# Words: -files LIST -out FOLDER [-lanes N] [-threads N] [-effort E] [-sdc FILE] [-stages FOLDER]
set default_sdc [file normalize [file dirname [info script]]/../constraints/smd_slice.sdc]
set options [dict merge [list -lanes {} -threads 4 -effort medium -sdc $default_sdc] $argv]
foreach key {-files -out} {
    if {![dict exists $options $key]} {
        error "synth.tcl: $key is required"
    }
}
set out [file normalize [dict get $options -out]]
file mkdir $out
set_thread_count [dict get $options -threads]

# Slow corner libraries, LVT and SLVT, SRAM last
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
foreach vt {LVT SLVT} {
    foreach group {AO_%s_SS_nldm_211120.lib.gz INVBUF_%s_SS_nldm_220122.lib.gz OA_%s_SS_nldm_211120.lib.gz
                   SEQ_%s_SS_nldm_220123.lib SIMPLE_%s_SS_nldm_211120.lib.gz} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $vt]
    }
}
read_liberty $lib_dir/fakeram_256x64.lib

# Layout estimate
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $platform/lef/fakeram_256x64.lef
flow_source $platform/setRC.tcl

# Keep every flop swappable to SDFH
# Only DFFHQNx1 to x3 have a scan twin (SDFHx1 to x3, same pins plus SE and
# SI). Flops with Q, a reset or a falling edge, latches, the scan flops
# themselves and every clock gate but the ICGx1 that the RTL instantiates are
# barred. The x1p and xp cells are barred as in the platform, since their pins
# crowd M1.
set_dont_use {DFFHQx4_* DFFLQ* DFFASRHQN* DHLx* DLLx* SDFH* SDFL* ICGx2* ICGx3* ICGx4* ICGx5* ICGx6* ICGx8*
              *x1p*_ASAP7* *xp*_ASAP7*}

# Registers as written
# The register check of sign-off pairs flops by name, so none may be merged,
# dropped as constant or stored inverted.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the RTL
set files {}
set list_file [dict get $options -files]
set list_dir [file dirname [file normalize $list_file]]
set channel [open $list_file]
set lines [split [read $channel] "\n"]
close $channel

# Take each path from the list's folder or from the folder above it
foreach line $lines {
    set line [string trim $line]
    if {$line eq "" || [string match "#*" $line] || [string match "//*" $line]} {
        continue
    }
    set path [file join $list_dir $line]
    if {![file exists $path]} {
        set path [file join [file dirname $list_dir] $line]
    }
    if {![file exists $path]} {
        error "synth.tcl: $line from $list_file not found"
    }
    lappend files $path
}
if {![llength $files]} {
    error "synth.tcl: $list_file lists no source"
}
puts "synth.tcl: [llength $files] sources from $list_file"
set lanes [dict get $options -lanes]
if {$lanes ne ""} {
    read_rtl -top smd_slice -parameter LANES=$lanes {*}$files
} else {
    read_rtl -top smd_slice {*}$files
}
read_sdc -read_dir /opt/signoff [dict get $options -sdc]

# Keep time in hand for layout
# The late derate is raised from the SDC's 5% to 10% for synthesis alone, so
# that the netlist leaves room for the clock tree and the routed wires.
set_timing_derate -late 1.10

# Build
set synth_words [list -effort [dict get $options -effort]]
if {[dict exists $options -stages]} {
    file delete -force [dict get $options -stages]
    lappend synth_words -stages [dict get $options -stages]
}
synthesize {*}$synth_words
report_results
report_results > $out/smd_slice.results
report_cell_usage > $out/smd_slice.cells
report_estimate > $out/smd_slice.estimate
report_checks -path_count 20 > $out/smd_slice.paths

# Count cells by kind and threshold voltage
set total 0
set slvt 0
set flops 0
set gates 0
set logic_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    if {[get_property $cell is_macro]} {
        continue
    }
    incr total
    set logic_area [expr {$logic_area + [get_property $cell area]}]
    if {[string match *_ASAP7_75t_SL $master]} {
        incr slvt
    }
    if {[string match DFF* $master]} {
        incr flops
    }
    if {[string match ICG* $master]} {
        incr gates
    }
}
set share [expr {$total ? 100.0 * $slvt / $total : 0.0}]
set counts [open $out/smd_slice.counts w]
puts $counts "cells $total"
puts $counts "flops $flops"
puts $counts "clock_gates $gates"
puts $counts "slvt_cells $slvt"
puts $counts [format "slvt_pct %.1f" $share]
puts $counts [format "cell_area_um2 %.1f" $logic_area]
close $counts
puts [format "synth.tcl: %d cells, %d flops, %d clock gates, %.1f um2, SLVT %.1f%%" $total $flops $gates $logic_area $share]

# Hold the threshold mix
if {$share > 25.0} {
    puts "ERROR: SLVT is [format %.1f $share]% of the cells, above the limit of 25%"
    exit 1
}

write_netlist $out/smd_slice.v
