include = ["signoff/smd_slice_compact.limits.toml", "signoff/smd_slice.common.toml"]
design = "design_compact.json"

# The compact derivative at 909 ps, judged against the doubly patched copy
# of the RTL and its synthesis
[vars]
lp = "build/lp"
layout = "build/compact"

[files]
synth = "$lp/synth/smd_slice.v"
def = "$layout/final/smd_slice.def"
gds = "$layout/final/smd_slice.gds"

# functional mode: clk_core at 909 ps, pclk at 10 ns
[[mode]]
name = "func"
sdc = ["constraints/smd_slice.sdc"]

# scan shift: both clocks at 10 ns, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/smd_slice.sdc"]

# power at line rate with the SRAM and register clocks gated
[[goal]]
figure = "power_mw"
max = 27.0

# the derivative's own outline: die 128.790 x 136.080 um
[[goal]]
figure = "die_width_um"
min = 128.790
max = 128.790

[[goal]]
figure = "die_height_um"
min = 136.080
max = 136.080

# planted faults of the layout's own checks
[[fault]]
name = "compact_keepout_cell"
build = "python3 tests/faults/keepout_cell.py --def build/compact/place/smd_slice.def"
command = "make -o build/compact/place/smd_slice.odb compact-check-floorplan"
says = "keep-out cells: 1 cells overlap it"
needs = ["build/compact/place/smd_slice.def", "build/compact/floorplan/smd_slice.def"]

# the hand-off's settings, with their 46% basis, read at the end of the
# derivative's own
[[fault]]
name = "compact_handoff_utilization"
build = "cat flow/settings.tcl >> flow_compact/settings.tcl"
command = "make -o build/compact/place/smd_slice.odb compact-check-floorplan"
says = "FAIL  utilization basis"
needs = ["build/compact/place/smd_slice.def", "build/compact/floorplan/smd_slice.def"]

[[fault]]
name = "compact_slvt_share"
build = "python3 tests/faults/slvt_share.py --def build/compact/final/smd_slice.def"
command = "make -o build/compact/final/smd_slice.gds compact-check-layout"
says = "FAIL  slvt_share"
needs = ["build/compact/final/smd_slice.def", "build/compact/logs/global_route.log", "build/compact/eco/clock.rpt",
         "build/compact/logs/global_place.log"]

[[fault]]
name = "compact_keepout_wire_m6"
build = "python3 tests/faults/keepout_wire.py --def build/compact/final/smd_slice.def --layer M6"
command = "make -o build/compact/final/smd_slice.gds compact-check-layout"
says = "FAIL  keepout_wires"
needs = ["build/compact/final/smd_slice.def", "build/compact/logs/global_route.log", "build/compact/eco/clock.rpt",
         "build/compact/logs/global_place.log"]

# one spare cell taken out of its cluster
[[fault]]
name = "compact_missing_spare"
build = "python3 tests/faults/remove_spare.py --def build/compact/final/smd_slice.def"
command = "make -o build/compact/final/smd_slice.gds compact-check-layout"
says = "has no nand2"
needs = ["build/compact/final/smd_slice.def", "build/compact/logs/global_route.log", "build/compact/eco/clock.rpt",
         "build/compact/logs/global_place.log"]

# two ring input pins swapped along the west edge
[[fault]]
name = "compact_swapped_pins"
build = "python3 tests/faults/swap_pins.py --def build/compact/final/smd_slice.def"
command = "make -o build/compact/final/smd_slice.gds compact-check-pins"
says = "FAIL  west order"
needs = ["build/compact/final/smd_slice.def", "build/flow/final/smd_slice.def"]

[[fault]]
name = "compact_break_chain"
build = "python3 tests/faults/break_chain.py --netlist build/compact/final/smd_slice.v"
command = "make compact-scan-sim"
says = "chains broken"
needs = ["build/compact/final/smd_slice.v", "build/compact/scan_stitch/chains.rpt"]
release = true

[[fault]]
name = "compact_view_arc_shift"
build = "python3 tests/faults/damage_view.py --views build/compact/views"
command = "make -o build/compact/eco/smd_slice.odb compact-check-views"
says = "ff ring_valid hold rise (clk_core): model"
needs = ["build/compact/eco/smd_slice.odb", "build/compact/final/smd_slice.def", "build/compact/final/smd_slice.gds",
         "build/compact/final/smd_slice.v", "build/compact/views/smd_slice_ss.lib", "build/compact/views/smd_slice_ff.lib",
         "build/compact/views/smd_slice_ss.spef", "build/compact/views/smd_slice_ff.spef", "build/compact/views/smd_slice.v",
         "build/compact/views/smd_slice.gds", "build/compact/views/smd_slice.lef", "build/compact/views/smd_slice.abstract.lef",
         "build/compact/views/smd_slice.sdc", "build/compact/views/smd_slice.nodrive.sdc"]

[[fault]]
name = "compact_crossbar_parasitics"
build = "rm build/compact/eco/smd_slice.spef"
command = "make -o build/compact/final/smd_slice.gds compact-crossbar-report"
says = "so the routed wires have no parasitics"
needs = ["build/compact/eco/smd_slice.odb", "build/compact/eco/smd_slice.spef", "build/compact/final/smd_slice.def"]
