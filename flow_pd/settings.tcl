# Layout settings of the power-driven 1.1 GHz layout

# Start from the register-gated layout's settings, which read the grade's
# and the release's: die, SRAM places, pin plan, grid, keep-out and monitor
# window stay release 1.1's.
source [file join [file dirname [info script]] .. flow_lp settings.tcl]

# Design and folders
# The release's and the register-gated layout's make includes export their
# own variables, so this layout reads variables of its own.
set flow_dir [file normalize [file dirname [info script]]]
set build_dir $root_dir/build/pd
if {[info exists ::env(PD_BUILD_DIR)]} {
    set build_dir [file normalize $::env(PD_BUILD_DIR)]
}
set threads 4
if {[info exists ::env(PD_THREADS)]} {
    set threads $::env(PD_THREADS)
}

# The doubly patched RTL's netlist of release 1.4, unchanged
set synth_netlist $root_dir/build/lp/synth/$design.v
if {[info exists ::env(LP_BUILD_DIR)]} {
    set synth_netlist [file normalize $::env(LP_BUILD_DIR)]/synth/$design.v
}

# Power test
# Placement and every repair price the power of a short stimulus of the
# ports: reset, the bound and the run bit over APB, then dense frames every
# 4 cycles. PD_PRICING=0 builds the same stages unpriced, and a list such as
# PD_PRICING=global_place,repair prices only the stages that it names.
set power_test_vcd $build_dir/power_test/power_test.vcd
set power_test_scope power_test/dut
set power_pricing 1
if {[info exists ::env(PD_PRICING)]} {
    set power_pricing [split $::env(PD_PRICING) ,]
}
set area_per_power 1
source $root_dir/tools/power_pricing.tcl

# Global placement
# A box north-east of the keep-out is placed at half density during global
# placement. The final global routes of the priced layouts were over
# capacity there by one track on 2 to 10 gcells, and the router's tightest
# area lay at 76 to 79 um, 93 to 100 um in six of eight layouts.
set relief_box {72.0 90.0 84.0 104.0}
set relief_density 50

# Scan chains
# Consecutive flops share a clock gate where they can, so that a shift hop
# stays inside one gate's subtree and carries little skew.
set scan_group_band 20.0

# Repair
# Nets are buffered for slew, load and timing, not for length alone. The
# 60 um limit put 682 buffers on nets such as the banks' read data, whose
# paths have over 300 ps of slack at SS.
set max_wire_length 0

# Clock tree
set register_gate_master ICGx4

# Setup margin kept at sign-off
# Power recovery gives away the slack above about 10 ps, and the flow's
# extraction has read 10 to 12 ps worse than sign-off's, so the recovery
# runs with the setup uncertainty raised by this margin, and the last ECO
# fails below it.
set kept_setup_margin 25
set recover_setup_margin 5

# The last stage is the ECO, with no window stage after it.
set final_stage eco
