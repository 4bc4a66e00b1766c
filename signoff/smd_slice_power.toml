include = ["signoff/smd_slice_power.limits.toml", "signoff/smd_slice.common.toml"]
design = "design_power.json"

# The SRAM clock-gating ECO on the window stage's layout, judged against
# the patched copy of the RTL and its synthesis
[vars]
power = "build/power"

[files]
synth = "$power/synth/smd_slice.v"
def = "$power/final/smd_slice.def"
gds = "$power/final/smd_slice.gds"

# functional mode: clk_core at 909 ps, pclk at 10 ns
[[mode]]
name = "func"
sdc = ["constraints/smd_slice.sdc"]

# scan shift: both clocks at 10 ns, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/smd_slice.sdc"]

# power on the workload with the SRAM clocks gated
[[goal]]
figure = "power_mw"
max = 27.0

# The ECO on release 1.1's window stage
# Cells go only onto fill, so every start cell keeps its place. The frozen
# check counts no filler, so the 9-site runs of fill removed under each
# gate and the 3-site runs under each hold buffer, beside the SRAMs' leaf
# buffers and input pins, cannot be listed here: an exception that matches
# no change fails. The stage writes them to sram_gate/fill.rpt. M1 to M7
# carry the new and changed nets, so only V0 and the top's layers are kept.
[frozen]
start = "build/flow/final/smd_slice.def"
keep = ["ports", "outline", "pins", "pin_order", "placement"]
layers = ["V0", "V7", "M8", "V8", "M9", "V9"]

# no start cell moves
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

# the eight gates and at most 24 hold buffers, three a bank on average: the gate adds
# about 14 ps to the SRAM's clock at FF, one BUFx2 on a pin gives back about
# as much, and the stage pads the pins under 10 ps
[[goal]]
figure = "cells_added"
max = 32

# the gates are new and the hold buffers inserted, so nothing is resized
[[goal]]
figure = "cells_resized"
max = 0

# each gate changes four nets (its leaf clock net, the new net to the
# buffer, the chip enable and a scan_en branch), each hold buffer two, and
# the router may move as many neighbours again
[[goal]]
figure = "nets_rerouted"
max = 96

# planted faults of the ECO's own checks
[[fault]]
name = "power_slvt_share"
build = "python3 tests/faults/slvt_share.py --def build/power/final/smd_slice.def"
command = "make -o build/power/final/smd_slice.gds power-check-layout"
says = "FAIL  slvt_share"
needs = ["build/power/final/smd_slice.def", "build/power/logs/sram_gate.log", "build/power/sram_gate/clock.rpt"]

# a cell moved to the keep-out's centre in the final DEF
[[fault]]
name = "power_keepout_cell"
build = "python3 tests/faults/keepout_cell.py --def build/power/final/smd_slice.def"
command = "make -o build/power/final/smd_slice.gds power-check-layout"
says = "FAIL  keepout_cells"
needs = ["build/power/final/smd_slice.def", "build/power/logs/sram_gate.log", "build/power/sram_gate/clock.rpt"]

[[fault]]
name = "power_break_chain"
build = "python3 tests/faults/break_chain.py --netlist build/power/final/smd_slice.v"
command = "make power-scan-sim"
says = "chains broken"
needs = ["build/power/final/smd_slice.v", "build/flow/scan_stitch/chains.rpt"]
release = true

[[fault]]
name = "power_view_arc_shift"
build = "python3 tests/faults/damage_view.py --views build/power/views"
command = "make -o build/power/sram_gate/smd_slice.odb power-check-views"
says = "ff ring_valid hold rise (clk_core): model"
needs = ["build/power/sram_gate/smd_slice.odb", "build/power/final/smd_slice.def", "build/power/final/smd_slice.gds",
         "build/power/final/smd_slice.v", "build/power/views/smd_slice_ss.lib", "build/power/views/smd_slice_ff.lib",
         "build/power/views/smd_slice_ss.spef", "build/power/views/smd_slice_ff.spef", "build/power/views/smd_slice.v",
         "build/power/views/smd_slice.gds", "build/power/views/smd_slice.lef", "build/power/views/smd_slice.abstract.lef",
         "build/power/views/smd_slice.sdc", "build/power/views/smd_slice.nodrive.sdc", "build/flow/views/smd_slice.lef"]

# ring_valid one M4 track (0.048 um) along the west edge, against release 1.1's abstract
[[fault]]
name = "power_moved_pin"
build = "python3 tests/faults/damage_view.py --views build/power/views --lef-pin ring_valid --move-um 0.048"
command = "make -o build/power/sram_gate/smd_slice.odb power-check-views"
says = "FAIL [reference pins] ring_valid: here M4"
needs = ["build/power/sram_gate/smd_slice.odb", "build/power/final/smd_slice.def", "build/power/final/smd_slice.gds",
         "build/power/final/smd_slice.v", "build/power/views/smd_slice_ss.lib", "build/power/views/smd_slice_ff.lib",
         "build/power/views/smd_slice_ss.spef", "build/power/views/smd_slice_ff.spef", "build/power/views/smd_slice.v",
         "build/power/views/smd_slice.gds", "build/power/views/smd_slice.lef", "build/power/views/smd_slice.abstract.lef",
         "build/power/views/smd_slice.sdc", "build/power/views/smd_slice.nodrive.sdc", "build/flow/views/smd_slice.lef"]

[[fault]]
name = "power_crossbar_parasitics"
build = "rm build/power/sram_gate/smd_slice.spef"
command = "make -o build/power/final/smd_slice.gds power-crossbar-report"
says = "so the routed wires have no parasitics"
needs = ["build/power/sram_gate/smd_slice.odb", "build/power/sram_gate/smd_slice.spef", "build/power/final/smd_slice.def"]

# planted faults of the SRAM clock gates' assertions
[[fault]]
name = "power_read_early"
patch = "tests/faults/power_read_early.patch"
build = "make power-rtl"
command = "make power-bench"
says = "read_data_after_read"

[[fault]]
name = "power_enable_unknown"
patch = "tests/faults/power_enable_unknown.patch"
build = "make power-rtl"
command = "make power-xcheck"
says = "sram_enable_known"

# release 1.1's outline, frozen with the RTL for releases 1.0 to 1.5
[[goal]]
figure = "die_width_um"
min = 154.818
max = 154.818

[[goal]]
figure = "die_height_um"
min = 162.0
max = 162.0
