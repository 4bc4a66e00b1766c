include = ["signoff/smd_slice.limits.toml", "signoff/smd_slice.common.toml"]
design = "design.json"

# The frozen design: release 1.0's layout, which the ECO stage rebuilds
[files]
synth = "build/flow/synth/smd_slice.v"
def = "build/flow/eco/smd_slice.def"
gds = "build/flow/eco/smd_slice.gds"

# functional mode: clk_core at 909 ps, pclk at 10 ns
[[mode]]
name = "func"
sdc = ["constraints/smd_slice.sdc"]

# scan shift: both clocks at 10 ns, scan_en held high
[[mode]]
name = "shift"
sdc = ["constraints/smd_slice.sdc"]

# planted faults of the project's own checks
[[fault]]
name = "keepout_cell"
build = "python3 tests/faults/keepout_cell.py"
command = "make -o build/flow/place/smd_slice.odb check-floorplan"
says = "keep-out cells: 1 cells overlap it"
needs = ["build/flow/place/smd_slice.def", "build/flow/floorplan/smd_slice.def"]

[[fault]]
name = "break_chain"
build = "python3 tests/faults/break_chain.py"
command = "make scan-sim"
says = "chains broken"
needs = ["build/flow/final/smd_slice.v"]
release = true

[[fault]]
name = "unreset_output"
patch = "tests/faults/unreset_output.patch"
command = "make xcheck"
says = "cycles with an unknown control output"

[[fault]]
name = "released_layout_changed"
build = "python3 tests/faults/released_layout.py"
command = "make check-releases"
says = "differs from the released file"
needs = ["build/flow/eco/smd_slice.def", "build/flow/eco/smd_slice.gds", "build/flow/final/smd_slice.def",
         "build/flow/final/smd_slice.gds", "build/grade/final/smd_slice.def", "build/grade/final/smd_slice.gds",
         "build/power/final/smd_slice.def", "build/power/final/smd_slice.gds", "build/lp/final/smd_slice.def",
         "build/lp/final/smd_slice.gds", "build/pd/final/smd_slice.def", "build/pd/final/smd_slice.gds",
         "build/compact/final/smd_slice.def", "build/compact/final/smd_slice.gds"]

# design review rows brought back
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
