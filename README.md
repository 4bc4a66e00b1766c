# Grus-SMD: smd_slice

`smd_slice` is one shell-mapping dematcher slice of a 1.6T coherent DSP,
hardened flat in ASAP7 at 1.1 GHz. Every 4 cycles of `clk_core` it takes a
frame of 24 two-bit ring decisions from the decision slicer, looks up one
table entry per non-zero ring in eight 256x64 SRAM banks, and returns the
frame's 42-bit shell index, in frame order, to the FEC de-interleaver. The
tables are loaded over APB4. The block holds 20 lanes, a bank arbiter and
crossbar, a reorder buffer and the register file.

![Routed layout of smd_slice](doc/images/routed.png)

The block passed sign-off: the whole run `signoff_full` of the sign-off
command gave SIGNOFF PASS in both modes at SS, TT and FF, and the
project's own checks passed on the same layout. `make signoff` from a clean
clone rebuilt the layout and gave SIGNOFF PASS again. No item is pending.

## Targets and results

Figures come from the sign-off run `signoff_full` recorded in
`runs/signoff_full.rst` (commit given there) unless the row names another
run. Figures through the SRAMs rest on the kit's typical-only
`fakeram_256x64` view and are estimates.

| Target | Required | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 909 ps (1.1 GHz), setup at SS 0.63 V 100 C | +82.0 ps setup slack | `signoff_full` |
| Hold | SS and FF, 8 ps uncertainty | +7.6 ps (FF) | `signoff_full` |
| Throughput | 6.6 G rings/s | 6.6007 rings/ns | bench `workload` in `signoff_full` |
| Latency without conflicts | at most 36 cycles | 34 | bench `clean` in `signoff_full` |
| Lanes | 12 to 20 | 20 | `lane_counts` |
| Lane occupancy | below 4 x LANES (80) | 37 worst found by search | `model_occupancy` |
| Placed cells | about 50,000 (estimate) | 40,708, nearest in the lane range | `signoff_full` |
| Outline | aspect 1.0 to 1.2, 46% at the start | die 154.818 x 162.000 um (1.046), 46.0% at the floorplan, 52.0% routed | `signoff_full` |
| Input delay, ring frame | 364 ps | met (slack in `setup/func/SS`) | `signoff_full` |
| Output delay, index | 455 ps | met, worst output +159 ps | `signoff_full` |
| APB | 5 ns each way | met | `signoff_full` |
| Keep-out | 15 x 15 um left of centre, no cells, no M1 to M5 | clear | `make check-layout` on `signoff_full`'s layout |
| Pin edges | ring west, index east, APB south | all 206 pins on their edge | `make check-floorplan` |
| Signal layers | M1 to M7 | none above M7 | `signoff_full` |
| Global-route overflow | 0 | 0 (19.3% of tracks) | `make check-layout` |
| Static IR drop | at most 3% per rail | 0.42% VDD, 0.36% VSS | `signoff_full` |
| SLVT share | at most 25% of cells | 2.4% | `make check-layout` |
| DRC, LVS | clean | 0 markers, pass | `signoff_full` |
| Crossbar | wirelength by layer, worst slack | read data 44,894 um, +396.8 ps; address 19,892 um, +186.2 ps | `make crossbar-report` |
| Scan | 8 chains in `clk_core`, 1 in `pclk` | all 9 shift clean | `make scan-sim` |

The crossbar figures come from the flow's own extraction at SS. Hold at FF
leaves little margin for flat timing at the top, and the SRAM view is
typical only, so every figure through an SRAM is an estimate.

## Known limits

- The placed design has 40,708 cells at 20 lanes, the largest accepted lane
  count, against the planned 50,000. It is neither padded nor cut.
- Hold slack at FF is 7.6 ps. Flat timing at the top can read 4 to 6 ps
  worse than the block alone.
- The SRAM view is typical only, so paths, power and drop through the SRAMs
  are estimates.
- One mutant survives (`smd_table_port.sv`, an early duplicate capture that
  the next cycle overwrites). No test at the ports can reach it, and it is
  described in `runs/signoff_full.rst`.
- The DRC deck runs on a sample of 55 of the die's 272 windows, as the
  sign-off command draws them.
- The occupancy bound of 37 cycles is the worst that a heuristic search
  found, not a proof.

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
