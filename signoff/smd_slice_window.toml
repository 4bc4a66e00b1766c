include = ["signoff/smd_slice_window.limits.toml", "signoff/smd_slice.common.toml"]
design = "design.json"

# The window stage's layout, which is the hand-off
[files]
synth = "build/flow/synth/smd_slice.v"
def = "build/flow/final/smd_slice.def"
gds = "build/flow/final/smd_slice.gds"

# functional mode: clk_core at 909 ps, pclk at 10 ns
[[mode]]
name = "func"
sdc = ["constraints/smd_slice.sdc"]

# scan shift: both clocks at 10 ns, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/smd_slice.sdc"]

# The window stage on release 1.0's database
# layers names the layers whose wires and vias must stay as they were. The
# stage rerouted signal nets on M1 to M7 (V1 to V6) and cut straps on M5 to
# M7, so only the layers above, which the block leaves to the top, and V0
# are listed. The frozen check compares signal pins only, so the cut VDD and
# VSS pins need no exception.
[frozen]
start = "build/flow/eco/smd_slice.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "outline", "pin_order", "pins"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9"]

# metal only: no cell added, removed, resized or moved
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# the 72 signal nets that crossed the keep-out, 10 neighbours that the router
# moved while it rerouted them, and the two supply nets
[[goal]]
figure = "nets_rerouted"
max = 84

# planted faults of the checks on the hand-off layout
[[fault]]
name = "slvt_share"
build = "python3 tests/faults/slvt_share.py"
command = "make -o build/flow/final/smd_slice.gds check-layout"
says = "FAIL  slvt_share"
needs = ["build/flow/final/smd_slice.def"]

[[fault]]
name = "view_arc_shift"
build = "python3 tests/faults/damage_view.py"
command = "make -o build/flow/window/smd_slice.odb check-views"
says = "ff ring_valid hold rise (clk_core): model"
needs = ["build/flow/window/smd_slice.odb", "build/flow/final/smd_slice.def", "build/flow/final/smd_slice.gds",
         "build/flow/final/smd_slice.v", "build/flow/views/smd_slice_ss.spef", "build/flow/views/smd_slice_ff.spef",
         "build/flow/views/smd_slice.v", "build/flow/views/smd_slice.gds"]

[[fault]]
name = "crossbar_parasitics"
build = "rm build/flow/window/smd_slice.spef"
command = "make -o build/flow/final/smd_slice.gds crossbar-report"
says = "so the routed wires have no parasitics"
needs = ["build/flow/window/smd_slice.odb", "build/flow/window/smd_slice.spef", "build/flow/final/smd_slice.def"]

# release 1.1's outline, frozen with the RTL for releases 1.0 to 1.5
[[goal]]
figure = "die_width_um"
min = 154.818
max = 154.818

[[goal]]
figure = "die_height_um"
min = 162.0
max = 162.0
