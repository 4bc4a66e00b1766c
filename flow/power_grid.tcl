# Power grid

source [file join [file dirname [info script]] common.tcl]
open_stage scan_swap

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

proc strap {grid layer settings} {
    add_pdn_stripe -grid $grid -layer $layer -width [dict get $settings width] \
        -spacing [dict get $settings spacing] -pitch [dict get $settings pitch] -offset [dict get $settings offset]
}

# Core grid
# Rails on M1 and M2, straps on M5, M6 and M7. The grid ends on M7, whose
# straps are the block's supply pins for the top's M8 and M9 to land on.
define_pdn_grid -name core -voltage_domains CORE -pins $top_routing_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
strap core M5 $m5_strap
strap core M6 $m6_strap
strap core $top_routing_layer $m7_strap
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the M6 to M7 cuts
# pdngen's default via arrays there break the cut spacing rule of the kit's
# deck, which only sign-off's DRC sees.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $m6_m7_cut_pitch

# SRAM grid
# The macros' supply rails run on M4 across the whole width: M5 straps over
# each macro pick them up and reach the core's M6 straps. Its halo is half
# the rows' halo, so that the core straps still reach the first rail beside
# the macro.
define_pdn_grid -name sram -macro -cells $macro_master -halo $macro_grid_halo -voltage_domains CORE
strap sram M5 $macro_m5_strap
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}

pdngen -failed_via_report $build_dir/power_grid.failed_vias.rpt

check_supplies
save_stage power_grid
