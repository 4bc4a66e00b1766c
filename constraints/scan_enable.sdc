# smd_slice scan enable in shift

# Shift period
# Both clocks run at the shift period, 10 ns unless the session sets
# ::scan_enable_period (ps) to try another.
set shift_period 10000
if {[info exists ::scan_enable_period]} {
    set shift_period $::scan_enable_period
}

# Clocks
# Times are in ps and loads in fF, the units of the kit's Liberty.
create_clock -name clk_core -period $shift_period [get_ports clk_core]
create_clock -name pclk -period $shift_period [get_ports pclk]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
set_propagated_clock [all_clocks]

# Port load and driver
set_load 4 [get_ports scan_en]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]

# Derates
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# SRAM view
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram_256x64]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram_256x64]

# Scan enable budget against the mean clk_core arrival
# scan_en takes the layout flow's budget, the ring input's 364 ps, and no
# case analysis, so that its change is timed to every SE pin. No false path
# or delay bound stands between the clocks, and each SE pin is checked
# against the clock of its own flop or gate. The pclk chain's pins are timed
# from the clk_core launch, which holds only where the tester aligns both
# clocks at the pins.
set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set_input_delay {*}$core -max 364 [get_ports scan_en]
set_input_delay {*}$core -min 0 [get_ports scan_en]
