# Grus-SMD: smd_slice

`smd_slice` is one shell-mapping dematcher slice of a 1.6T coherent DSP,
hardened flat in ASAP7 at 1.1 GHz. Every 4 cycles of `clk_core` it takes a
frame of 24 two-bit ring decisions from the decision slicer, looks up one
table entry per non-zero ring in eight 256x64 SRAM banks, and returns the
frame's 42-bit shell index, in frame order, to the FEC de-interleaver. The
tables are loaded over APB4. The block holds 20 lanes, a bank arbiter and
crossbar, a reorder buffer and the register file.

![Routed layout of smd_slice](doc/images/routed.png)

**The block is not signed off.** The last whole sign-off run gave
SIGNOFF OPEN or FAIL as listed below, and every open item stands in
`signoff/pending` with its reason.

## Targets and results

Figures come from the sign-off run `signoff_full` recorded in
`runs/signoff_full.rst` (commit given there) unless the row names another
run. Figures through the SRAMs rest on the kit's typical-only
`fakeram_256x64` view and are estimates.

RESULTS_TABLE

## Using the repository

You need the ASAP7 platform of OpenROAD-flow-scripts in `$FLOW_HOME`,
OpenROAD, Yosys, Verilator, KLayout with its Python module in `$PYTHON_EXE`,
Python 3.11 with pytest, and the sign-off command `signoff`, which is the
project's sign-off: only its SIGNOFF PASS signs the block off. Synthesis,
place and route, the four-state simulation and the equivalence check use
the tools that `tools/README.rst` lists, with their versions and the make
targets that run each step.

Make `build/` a link to a folder outside the checkout, for example
`ln -s /var/cache/grus-smd/build build`. Then:

| Command | What it does |
|---|---|
| `make ci` | The test command: model tests, sign-off's function checks (lock, design, bench, coverage, mutants), and the flow through placement with its floorplan check, equivalence and early sign-off |
| `make layout` | Synthesis to GDS in `build/flow/final/` |
| `make signoff` | The layout, the whole sign-off run and the project's own checks |
| `make bench` / `make bench-lanes` | The testbench in Verilator, at the committed LANES or at 12 and 20 |
| `make model-test` / `make model-search` | Reference model tests and the lane occupancy search |
| `make views` | LEF, netlist, SPEF, SDC and the SS and FF timing models for the top |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, resets and the outcome of requests that meet
- `doc/integration.rst`: what the top-level owner needs
- `doc/design_review.rst`: the review table of the plan
- `runs/runs.rst`: every run that decided something
