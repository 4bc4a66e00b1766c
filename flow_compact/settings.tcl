# Layout settings of the compact derivative

# Start from the power-driven layout's settings, which read those of the
# register-gated layout, the grade and the release. The netlist, power
# test, clock tree, repair and margins stay release 1.5's; the outline, the
# bank places, the pin plan and the density boxes are this layout's own.
source [file join [file dirname [info script]] .. flow_pd settings.tcl]

# Design and folders
set flow_dir [file normalize [file dirname [info script]]]
set build_dir $root_dir/build/compact
if {[info exists ::env(COMPACT_BUILD_DIR)]} {
    set build_dir [file normalize $::env(COMPACT_BUILD_DIR)]
}
set threads 4
if {[info exists ::env(COMPACT_THREADS)]} {
    set threads $::env(COMPACT_THREADS)
}

# The power test of release 1.5, which this layout prices in the same way
set power_test_vcd $root_dir/build/pd/power_test/power_test.vcd
if {[info exists ::env(PD_BUILD_DIR)]} {
    set power_test_vcd [file normalize $::env(PD_BUILD_DIR)]/power_test/power_test.vcd
}

# Floorplan
# The core holds 4,687 um2 of synthesized cells and 5,618 um2 of SRAM at
# 62.8%, in a die of 128.790 x 136.080 um (17,525.7 um2), 69.9% of release
# 1.5's. Width and height are whole sites and rows.
set core_width 124.470
set core_height 131.760
set target_utilization 0.628
set placed_utilization_band {62.0 72.0}
set pin_plan $flow_dir/pins.tcl

# Banks and keep-out
# The west and east pairs stand in the core's corners (floorplan.tcl). The
# north and south pairs sit a little left of the middle, which evens the
# gaps to the corner banks after their corners are snapped. The keep-out
# sits at mid-height with its centre at 34% of the width, 5 um west of the
# hand-off's share, so that its east edge stays clear of the arbiter and of
# the pin edge of banks 2 and 7.
set channel_center_share 0.52
set keepout_center_share {0.34 0.50}

# Global placement
# The synthesized cells fill about 52% of the rows left beside the banks,
# their halos and the keep-out, and repair and the tree add about a fifth.
# Each box below is placed at half density because the global route
# overflowed there without it: the keep-out's north-east corner, the pin
# corner of bank 2, the band east of the crossbar in front of the index
# output, and both edges of bank 6.
set place_density 0.70
set keepout_halo 6.0
set relief_box {
    {50.0 75.0 58.0 90.0} {56.0 77.0 64.0 93.0} {96.0 60.0 110.0 76.0}
    {73.0 7.0 78.0 23.0} {92.3 7.0 96.0 23.0}
}

# Spare cells
# A cluster stands on every point of a 25 um grid over the logic area that
# is clear of the banks, their halos and the keep-out ring.
set spare_pitch 25.0
set spare_clearance 3.0
set spare_cells {
    inv INVx2_ASAP7_75t_L
    buf BUFx2_ASAP7_75t_L
    nand2 NAND2x1_ASAP7_75t_L
    nor2 NOR2x1_ASAP7_75t_L
    aoi21 AOI21x1_ASAP7_75t_L
    oai21 OAI21x1_ASAP7_75t_L
    ao22 AO22x1_ASAP7_75t_L
    tiehi TIEHIx1_ASAP7_75t_L
    tielo TIELOx1_ASAP7_75t_L
}
set spare_flop SDFHx1_ASAP7_75t_L
set spare_tie TIELOx1_ASAP7_75t_L
