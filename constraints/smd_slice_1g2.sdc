# smd_slice_1g2 constraints

# Select the mode
set mode func
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
}
if {$mode ni {func shift}} {
    error "smd_slice_1g2.sdc: mode $mode is neither func nor shift"
}

# Clocks
# Times are in ps and loads in fF, the units of the kit's Liberty.
set core_period [expr {$mode eq "func" ? 833 : 10000}]
create_clock -name clk_core -period $core_period [get_ports clk_core]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Scan enable
# Hold scan_en at 0 in func and at 1 in shift. The layout flow sets
# ::scan_en_free to leave it open, so that repair sees capture and shift paths
# in one pass and pads the short scan hops for hold.
set scan_en_free [expr {[info exists ::scan_en_free] && $::scan_en_free}]
if {!$scan_en_free} {
    set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
}

# Port loads
set ring_ports [get_ports {ring_frame[*] ring_valid}]
set idx_ports [get_ports {idx_value[*] idx_overflow idx_valid}]
set apb_inputs [get_ports {paddr[*] psel penable pwrite pwdata[*] pstrb[*] pprot[*]}]
set apb_outputs [get_ports {prdata[*] pready pslverr}]
set_load 2 $ring_ports
set_load 10 $idx_ports
set_load 4 [concat $apb_inputs $apb_outputs]
set_load 4 [get_ports {scan_in[*] scan_en scan_out[*]}]

# Drivers
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM view
# fakeram_256x64 has one typical view for every corner, so its own delays
# take 10% each way in place of the 5% above.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Port budgets against the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set apb [at_mean_arrival pclk]

# Ring input, west edge
set_input_delay {*}$core -max 364 $ring_ports
set_input_delay {*}$core -min 0 $ring_ports

# Index output, east edge
set_output_delay {*}$core -max 455 $idx_ports
set_output_delay {*}$core -min 0 $idx_ports

# APB4, south edge
set_input_delay {*}$apb -max 5000 $apb_inputs
set_input_delay {*}$apb -min 0 $apb_inputs
set_output_delay {*}$apb -max 5000 $apb_outputs
set_output_delay {*}$apb -min 0 $apb_outputs

# Scan ports, south edge
# The tester's timing is not specified: the clk_core chains take the ring and
# index budgets and the pclk chain takes the APB budgets.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$core -max 364 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 455 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$apb -max 5000 [get_ports {scan_in[8]}]
set_input_delay {*}$apb -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$apb -max 5000 [get_ports {scan_out[8]}]
set_output_delay {*}$apb -min 0 [get_ports {scan_out[8]}]

# Free scan_en in the layout flow
# It is timed against clk_core alone. Its paths to the SE pins of pclk flops
# then fall under the crossing bound below.
if {$scan_en_free} {
    set_input_delay {*}$core -max 364 [get_ports scan_en]
    set_input_delay {*}$core -min 0 [get_ports scan_en]
}

# Asynchronous resets
# rst_core_n and presetn feed only two-flop reset synchronizers, which take
# any arrival, so they get no port budget and no hold check. One core period
# bounds each, so the release is still seen at the edge the specification
# gives for it.
set async_bound 833
set_max_delay -ignore_clock_latency -from [get_ports {rst_core_n presetn}] $async_bound
set_false_path -hold -from [get_ports {rst_core_n presetn}]

# Crossings between clk_core and pclk
# The clocks are asynchronous. Every path between them ends at a two-flop
# synchronizer (CTRL.run, the core-reset state, status levels, the table
# request and acknowledge) or at a register that loads only once a
# synchronizer has seen the value held: BOUND, copied by the core while it is
# held, and the table data, captured after the request or acknowledge has
# crossed. Setup to the far clock has no meaning there, so each path is
# bounded by one core period instead, which is well inside the two
# synchronizer cycles that the data is held for, and hold is dropped.
set crossing_bound 833
set_max_delay -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks pclk] $crossing_bound
set_max_delay -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk_core] $crossing_bound
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks pclk]
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk_core]
