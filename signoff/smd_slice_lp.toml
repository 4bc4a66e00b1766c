include = ["signoff/smd_slice_lp.limits.toml", "signoff/smd_slice.common.toml"]
design = "design_lp.json"

# The power-driven layout at 909 ps, judged against the doubly patched
# copy of the RTL and its synthesis
[vars]
lp = "build/lp"
layout = "build/pd"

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

# planted faults of the layout's own checks
[[fault]]
name = "lp_keepout_cell"
build = "python3 tests/faults/keepout_cell.py --def build/pd/place/smd_slice.def"
command = "make -o build/pd/place/smd_slice.odb lp-check-floorplan"
says = "keep-out cells: 1 cells overlap it"
needs = ["build/pd/place/smd_slice.def", "build/pd/floorplan/smd_slice.def"]

[[fault]]
name = "lp_slvt_share"
build = "python3 tests/faults/slvt_share.py --def build/pd/final/smd_slice.def"
command = "make -o build/pd/final/smd_slice.gds lp-check-layout"
says = "FAIL  slvt_share"
needs = ["build/pd/final/smd_slice.def", "build/pd/logs/global_route.log", "build/pd/eco/clock.rpt"]

# a signal wire on M6 across the keep-out, which release 1.1's check did not
# look for above M5
[[fault]]
name = "lp_keepout_wire_m6"
build = "python3 tests/faults/keepout_wire.py --def build/pd/final/smd_slice.def --layer M6"
command = "make -o build/pd/final/smd_slice.gds lp-check-layout"
says = "FAIL  keepout_wires"
needs = ["build/pd/final/smd_slice.def", "build/pd/logs/global_route.log", "build/pd/eco/clock.rpt"]

[[fault]]
name = "lp_break_chain"
build = "python3 tests/faults/break_chain.py --netlist build/pd/final/smd_slice.v"
command = "make lp-scan-sim"
says = "chains broken"
needs = ["build/pd/final/smd_slice.v", "build/pd/scan_stitch/chains.rpt"]
release = true

[[fault]]
name = "lp_view_arc_shift"
build = "python3 tests/faults/damage_view.py --views build/pd/views"
command = "make -o build/pd/eco/smd_slice.odb lp-check-views"
says = "ff ring_valid hold rise (clk_core): model"
needs = ["build/pd/eco/smd_slice.odb", "build/pd/final/smd_slice.def", "build/pd/final/smd_slice.gds",
         "build/pd/final/smd_slice.v", "build/pd/views/smd_slice_ss.lib", "build/pd/views/smd_slice_ff.lib",
         "build/pd/views/smd_slice_ss.spef", "build/pd/views/smd_slice_ff.spef", "build/pd/views/smd_slice.v",
         "build/pd/views/smd_slice.gds", "build/pd/views/smd_slice.lef", "build/pd/views/smd_slice.abstract.lef",
         "build/pd/views/smd_slice.sdc", "build/pd/views/smd_slice.nodrive.sdc", "build/flow/views/smd_slice.lef"]

# ring_valid one M4 track (0.048 um) along the west edge, against release 1.1's abstract
[[fault]]
name = "lp_moved_pin"
build = "python3 tests/faults/damage_view.py --views build/pd/views --lef-pin ring_valid --move-um 0.048"
command = "make -o build/pd/eco/smd_slice.odb lp-check-views"
says = "FAIL [reference pins] ring_valid: here M4"
needs = ["build/pd/eco/smd_slice.odb", "build/pd/final/smd_slice.def", "build/pd/final/smd_slice.gds",
         "build/pd/final/smd_slice.v", "build/pd/views/smd_slice_ss.lib", "build/pd/views/smd_slice_ff.lib",
         "build/pd/views/smd_slice_ss.spef", "build/pd/views/smd_slice_ff.spef", "build/pd/views/smd_slice.v",
         "build/pd/views/smd_slice.gds", "build/pd/views/smd_slice.lef", "build/pd/views/smd_slice.abstract.lef",
         "build/pd/views/smd_slice.sdc", "build/pd/views/smd_slice.nodrive.sdc", "build/flow/views/smd_slice.lef"]

[[fault]]
name = "lp_crossbar_parasitics"
build = "rm build/pd/eco/smd_slice.spef"
command = "make -o build/pd/final/smd_slice.gds lp-crossbar-report"
says = "so the routed wires have no parasitics"
needs = ["build/pd/eco/smd_slice.odb", "build/pd/eco/smd_slice.spef", "build/pd/final/smd_slice.def"]

# the power test written again without the run bit: no frame is accepted,
# and the comparison with release 1.4's line rate fails
[[fault]]
name = "pd_power_test_no_run"
build = "python3 scripts/power_test_vcd.py --no-run --out build/pd/power_test/power_test.vcd"
command = "make power-test-compare"
says = "power_test_compare: FAIL: SRAMs at "
needs = ["build/lp/final/smd_slice.odb", "build/lp/final/smd_slice.def", "build/pd/power_test/power_test.vcd"]

# a kept setup margin that the layout cannot reach: the last ECO fails
[[fault]]
name = "pd_kept_setup_margin"
patch = "tests/faults/pd_kept_setup_margin.patch"
command = "make -o build/pd/hold_eco/smd_slice.odb -o build/pd/power_test/power_test.vcd -o build/pd/power_test/profile/compare.txt pd-eco"
says = "setup is under the kept 400 ps"
needs = ["build/pd/hold_eco/smd_slice.odb", "build/pd/power_test/power_test.vcd", "build/pd/power_test/profile/compare.txt",
         "build/lp/synth/smd_slice.v"]

# planted faults of the register clock gates' assertions
[[fault]]
name = "lp_read_hit_bank"
patch = "tests/faults/lp_read_hit_bank.patch"
build = "make lp-rtl"
command = "make lp-bench"
says = "lane_data_only_on_read"

[[fault]]
name = "lp_enable_unknown"
patch = "tests/faults/lp_enable_unknown.patch"
build = "make lp-rtl"
command = "make lp-xcheck"
says = "lane_gate_enables_known"

[[fault]]
name = "lp_output_held"
patch = "tests/faults/lp_output_held.patch"
build = "make lp-rtl"
command = "make lp-bench"
says = "idle_output_zero"

[[fault]]
name = "lp_first_advance"
patch = "tests/faults/lp_first_advance.patch"
build = "make lp-rtl"
command = "make lp-bench"
says = "lane_idle_advance_empty"

# design review rows 15 to 17 brought back on the doubly patched copy
[[fault]]
name = "review_row15"
patch = "tests/faults/review_row15.patch"
build = "make lp-rtl"
command = "make lp-bench"
says = "bench: clean        FAIL"

[[fault]]
name = "review_row16"
patch = "tests/faults/review_row16.patch"
build = "make lp-rtl"
command = "make lp-bench"
says = "bench: clean        FAIL"

[[fault]]
name = "review_row17"
patch = "tests/faults/review_row17.patch"
build = "make lp-rtl"
command = "make lp-bench"
says = "bench: apb          FAIL"

# release 1.1's outline, frozen with the RTL for releases 1.0 to 1.5
[[goal]]
figure = "die_width_um"
min = 154.818
max = 154.818

[[goal]]
figure = "die_height_um"
min = 162.0
max = 162.0
