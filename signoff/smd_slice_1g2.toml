include = ["signoff/smd_slice_1g2.limits.toml", "signoff/smd_slice.common.toml"]
design = "design_1g2.json"

# the grade's build folder; -D grade=build/flow judges release 1.1's layout
# under the grade's constraints
[vars]
grade = "build/grade"

[files]
synth = "$grade/synth/smd_slice.v"
def = "$grade/final/smd_slice.def"
gds = "$grade/final/smd_slice.gds"

# functional mode: clk_core at 833 ps, pclk at 10 ns
[[mode]]
name = "func"
sdc = ["constraints/smd_slice_1g2.sdc"]

# scan shift: both clocks at 10 ns, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/smd_slice_1g2.sdc"]

# planted faults of the grade's own checks
[[fault]]
name = "grade_keepout_cell"
build = "python3 tests/faults/keepout_cell.py --def build/grade/place/smd_slice.def"
command = "make -o build/grade/place/smd_slice.odb grade-check-floorplan"
says = "keep-out cells: 1 cells overlap it"
needs = ["build/grade/place/smd_slice.def", "build/grade/floorplan/smd_slice.def"]

[[fault]]
name = "grade_slvt_share"
build = "python3 tests/faults/slvt_share.py --def build/grade/final/smd_slice.def"
command = "make -o build/grade/final/smd_slice.gds grade-check-layout"
says = "FAIL  slvt_share"
needs = ["build/grade/final/smd_slice.def"]

[[fault]]
name = "grade_break_chain"
build = "python3 tests/faults/break_chain.py --netlist build/grade/final/smd_slice.v"
command = "make grade-scan-sim"
says = "chains broken"
needs = ["build/grade/final/smd_slice.v"]
release = true

[[fault]]
name = "grade_view_arc_shift"
build = "python3 tests/faults/damage_view.py --views build/grade/views"
command = "make -o build/grade/eco/smd_slice.odb grade-check-views"
says = "ff ring_valid hold rise (clk_core): model"
needs = ["build/grade/eco/smd_slice.odb", "build/grade/final/smd_slice.def", "build/grade/final/smd_slice.gds",
         "build/grade/final/smd_slice.v", "build/grade/views/smd_slice_ss.spef", "build/grade/views/smd_slice_ff.spef",
         "build/grade/views/smd_slice.v", "build/grade/views/smd_slice.gds"]

# ring_valid one M4 track (0.048 um) along the west edge, against release 1.1's abstract
[[fault]]
name = "grade_moved_pin"
build = "python3 tests/faults/damage_view.py --views build/grade/views --lef-pin ring_valid --move-um 0.048"
command = "make -o build/grade/eco/smd_slice.odb grade-check-views"
says = "FAIL [reference pins] ring_valid: here M4"
needs = ["build/grade/eco/smd_slice.odb", "build/grade/final/smd_slice.def", "build/grade/final/smd_slice.gds",
         "build/grade/final/smd_slice.v", "build/grade/views/smd_slice_ss.spef", "build/grade/views/smd_slice_ff.spef",
         "build/grade/views/smd_slice.v", "build/grade/views/smd_slice.gds"]

[[fault]]
name = "grade_crossbar_parasitics"
build = "rm build/grade/eco/smd_slice.spef"
command = "make -o build/grade/final/smd_slice.gds grade-crossbar-report"
says = "so the routed wires have no parasitics"
needs = ["build/grade/eco/smd_slice.odb", "build/grade/eco/smd_slice.spef", "build/grade/final/smd_slice.def"]

[[fault]]
name = "unreset_output"
patch = "tests/faults/unreset_output.patch"
command = "make xcheck"
says = "cycles with an unknown control output"

# design review rows brought back, at 833 ps
[[fault]]
name = "review_row1"
patch = "tests/faults/review_row1.patch"
fails = "bench:run/test=both_reset,verilator+rand+reset+2,verilator+seed+7"

[[fault]]
name = "review_row2"
patch = "tests/faults/review_row2.patch"
fails = "bench:run/test=apb_reset"

[[fault]]
name = "review_row3"
patch = "tests/faults/review_row3.patch"
fails = "bench:run/test=runstop"

[[fault]]
name = "review_row7"
patch = "tests/faults/review_row7.patch"
fails = "bench:run/test=runstop"

[[fault]]
name = "review_row8"
patch = "tests/faults/review_row8.patch"
fails = "bench:run/test=core_reset"

# release 1.1's outline, frozen with the RTL for releases 1.0 to 1.5
[[goal]]
figure = "die_width_um"
min = 154.818
max = 154.818

[[goal]]
figure = "die_height_um"
min = 162.0
max = 162.0
