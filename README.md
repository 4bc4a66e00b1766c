# Grus-SMD: smd_slice

`smd_slice` is one shell-mapping dematcher slice of a 1.6T coherent DSP,
hardened flat in ASAP7 at 1.1 GHz and, as a second grade, at 1.2 GHz.
Every 4 cycles of `clk_core` it takes a frame of 24 two-bit ring decisions
from the decision slicer, looks up one table entry per non-zero ring in
eight 256x64 SRAM banks, and returns the frame's 42-bit shell index, in
frame order, to the FEC de-interleaver. The tables are loaded over APB4.
The block holds 20 lanes, a bank arbiter and crossbar, a reorder buffer
and the register file.

<p>
<img src="doc/images/routed_lp.png" alt="Routed layout of release 1.5, the hand-off" width="48%">
<img src="doc/images/routed_compact.png" alt="Routed layout of the compact derivative, release 1.6" width="40%">
</p>

Left, the hand-off: the routed layout of release 1.5 on release 1.1's die
of 154.818 x 162.000 um (`make lp-routed-image`, the layout of run
`signoff_1_5`). Right, at the same scale, the compact derivative of
release 1.6 on 128.790 x 136.080 um (`make compact-routed-image`, the
layout of run `signoff_1_6`). Both keep the monitor keep-out empty on
every layer left of centre.

Release 1.6 adds `smd_slice_compact`, a derivative that lays release
1.5's netlist out on 70% of its die (17,525.7 um2 against 25,080.5),
for a DSP floorplan that wants a denser slice, with spare cells for a
later change in metal only. It saves 0.30 mm2 over the 40 slices of the
DSP and draws 27.13 mW at line rate, 0.13 mW over the project's goal of
27.0 mW (Known limits). It is not pin-compatible with release 1.5, which
stays the hand-off.

The block is handed off as release 1.5.1, whose RTL, netlists, layouts and
views are release 1.5's. Release 1.5.1 closes gaps in the verification:
the four-state run fails on any error, the testbench catches two more
mutants, two survivors are proved harmless, and new checks count every
clock gate's idle openings and time `scan_en` to every scan pin.

Release 1.5 lays release 1.4's
register-gated netlist out again with placement and repair pricing a power
test, and takes the 1.1 GHz grade's power at line rate from 27.48 mW
(release 1.4) to 26.84 mW, under its goal of 27.0 mW (39.02 mW in release
1.1, 32.35 mW in release 1.3). Power is taken at line rate in every
configuration, over the steady window of dense frames of sign-off's
`workload` run. The RTL, the netlist, the die and the LEF are release 1.4's,
so a top placed and routed for 1.1 or 1.4 takes release 1.5 without moving
a wire.

The whole sign-off run `signoff_1_6`, made by `make signoff` from a
clean clone in an empty build folder, gave SIGNOFF PASS for `smd_slice`
(release 1.0), `smd_slice_window` (release 1.1), `smd_slice_1g2` (release
1.2, the 1.2 GHz grade) and `smd_slice_lp` (release 1.5) in both modes at
SS, TT and FF, with the planted faults and the project's own checks
passing, rebuilt releases 1.0 to 1.5 byte for byte, and repeated every
figure of run `signoff_1_5`. It gave SIGNOFF OPEN for `smd_slice_compact`
(release 1.6), whose power goal alone is open. Releases 1.3
(`smd_slice_power`, 32.35 mW at line rate) and 1.4 (27.48 mW) are
superseded: `make signoff` rebuilds their layouts and checks their digests
but no longer judges them.

Release 1.5 is commit `2b88438`, which records run `signoff_1_5`. A second
`make signoff` with `SIGNOFF_ARGS=--release` from a clean clone of it
passed the release bars for all four configurations, `smd_slice_lp`'s
power goal included, with the same figures (run `release_1_5`,
`runs/release_1_5.rst`, 92 minutes 20 seconds). Release 1.5.1 is commit
`9c30d68`, which records run `signoff_1_5_1`, and its release run
`release_1_5_1` passed the release bars for all four configurations.

The SRAM gates' saving is what the kit's SRAM view charges: it draws
1.345 pJ on every edge of an SRAM's clock whether the SRAM is selected or
not, so an edge that the gate stops saves all of it. A macro whose view
charges less for a deselected edge gains less.

## Sign-off configurations

| Configuration | Judges | Own targets | Own checks named with it |
|---|---|---|---|
| `smd_slice` (`signoff/smd_slice.toml`) | The frozen design: synthesis to the ECO stage, whose DEF and GDS are release 1.0's layout | The specification's limits, the outline | Floorplan, scan shift, four-state run, rebuilt release digests |
| `smd_slice_window` (`signoff/smd_slice_window.toml`) | The window stage's layout (release 1.1, the hand-off before releases 1.3 and 1.4), as an ECO on the frozen design | The same limits, locked under its name, and a frozen table: ports, netlist, clock tree, placement, base layers, outline, pin order and signal pins kept, no wire or via on V0, V7 to V9, M8 or M9; no cell added, removed, resized or moved, at most 84 nets rerouted | Keep-out and layout (`check-layout`), `check-views`, the top trial, the crossbar and hold reports |
| `smd_slice_1g2` (`signoff/smd_slice_1g2.toml`) | The 1.2 GHz grade: the same RTL laid out again for `clk_core` at 833 ps, in `build/grade` | Its own limits at 833 ps (the same budgets, uncertainty and outline, 7.2 G rings/s), pins and supplies equal to release 1.1's | `grade-check-floorplan`, `grade-check-layout`, `grade-check-pins`, `grade-scan-sim`, `grade-check-views` (with release 1.1's LEF as reference), `grade-top-trial`, the grade's crossbar and hold reports |
| `smd_slice_lp` (`signoff/smd_slice_lp.toml`) | Release 1.5: release 1.4's SRAM and register clock gates and netlist, laid out again at 909 ps on release 1.1's die with power priced, in `build/pd` (`flow_pd/`), against the doubly patched copy of the RTL (`eco/sram_clock_gate.patch`, then `eco/register_clock_gate.patch`) and its synthesis | The limits of `smd_slice`, locked under its name, and power at line rate at most 27.0 mW | `lp-check-floorplan`, `lp-check-layout` (keep-out on M1 to M7), `lp-check-pins`, `lp-scan-sim`, `lp-xcheck`, `lp-check-views` (the LEF equal to release 1.1's), `lp-top-trial`, the crossbar, hold, SRAM path, gate enable and scan enable reports, and `power-test-compare` (the power test against release 1.4's line rate) |
| `smd_slice_compact` (`signoff/smd_slice_compact.toml`) | Release 1.6: release 1.5's netlist laid out again at 909 ps on a die of its own (128.790 x 136.080 um) with spare cells, in `build/compact` (`flow_compact/`), against the doubly patched copy of the RTL and its synthesis | The limits of `smd_slice_lp` with the die at most 17,556 um2, locked under its name, power at line rate at most 27.0 mW, its own die width and height | `compact-check-floorplan` (its own 62.8% basis and band), `compact-check-layout` (keep-out on M1 to M7, spares per cluster), `compact-check-pins` (edge and order against release 1.1's), `compact-scan-sim`, `lp-xcheck`, `compact-check-views`, `compact-top-trial`, the crossbar, hold, SRAM path, gate enable and scan enable reports, and `compact-power-test` (the power test against its own line rate) |
| `smd_slice_power` (`signoff/smd_slice_power.toml`), run by hand | Release 1.3: the SRAM clock gates as an ECO on the window stage's layout, in `build/power`, against the patched copy of the RTL (`eco/sram_clock_gate.patch`) and its synthesis | The same limits, locked under its name, power at most 27.0 mW, and a frozen table: ports, outline, pins, pin order and placement kept, no wire or via on V0, V7 to V9, M8 or M9; no cell moved, removed or resized, at most 32 added, at most 96 nets rerouted | `power-check-layout`, `power-scan-sim`, `power-xcheck`, `power-check-views` (the LEF equal to release 1.1's), `power-top-trial`, the crossbar and hold reports, the SRAM path report |

All six include `signoff/smd_slice.common.toml`, which holds the port
budgets, scan and crossings, and give their own modes, SDC and outline
goals: release 1.1's die width and height in the five that keep it, the
derivative's own in `smd_slice_compact`. Every locked limits file takes power and the static drop over the
steady window of dense frames of the testbench's `workload` run, so power
is power at line rate. `make signoff` builds the six layouts once, checks
that the rebuilt ECO-stage and final DEF and GDS equal releases 1.0's and
1.1's, the grade's final ones release 1.2's, the power ECO's final ones
release 1.3's, the register-gated layout's final ones release 1.4's and
the power-driven layout's release 1.5's (`make check-releases`, digests in
`signoff/released_layouts.txt`), runs the own checks of releases 1.1, 1.2,
1.5 and 1.6 and the configurations `smd_slice`, `smd_slice_window`,
`smd_slice_1g2`, `smd_slice_lp` and `smd_slice_compact`, then the reports
on the parasitics of the window stage, the grade, the power-driven layout
and the derivative. Releases 1.3 and 1.4 are superseded: their layouts
are rebuilt and held to their digests but not judged again.
`smd_slice_power`, which fails its power goal at line rate, is left for a
run by hand (`signoff run signoff/smd_slice_power.toml`), with its miss in
`tb/pending`, and release 1.4's own checks run by hand with
`LP_CHECKED=lp`.

## Targets and results

### The compact derivative `smd_slice_compact`, release 1.6

Figures come from the `smd_slice_compact` run of the whole sign-off run
`signoff_1_6` (`runs/signoff_1_6.rst`) and from the reports after it.
They equal those of run `compact_t16` on the same DEF
(`runs/compact_layout.rst`). Power is at line rate, at TT.

| Target | Required | Result | Run |
|---|---|---|---|
| Die area | at most 17,556 um2 (70% of release 1.5's), height over width 1.0 to 1.2 | 17,525.7 um2, 128.790 x 136.080 um; core 124.470 x 131.760 um, 1.059 | `signoff_1_6` |
| Starting utilization | derived from the synthesized cells and SRAMs, within 0.5 points | 62.83% against 62.8% (4,687.0 + 5,617.9 um2 in 16,400.2 um2); placed 69.1% in a band of 62 to 72% | `make compact-check-floorplan` |
| Power at line rate | at most 27.0 mW (the project's goal) | **27.125 mW, missed** (SRAMs 18.17, registers 3.76, clock gates and tree 2.37); 26.839 mW in release 1.5 | `signoff_1_6`, `compact_layout` |
| Clock `clk_core` | 909 ps, setup at SS at least +25 ps in both modes | +37.1 ps (func), +520.1 ps (shift) | `signoff_1_6` |
| Hold at FF | at least +6 ps register to register, every input without a driver passing | +7.8 ps (table port to bank 2's `wd_in[0]`); inputs without drivers +8.1 ps (`pwdata[21]`) | `make compact-hold-report` |
| Gate enables | the 158 gates met and reported | `ENA` setup +122.6 ps worst at SS, hold +51.3 ps worst at FF | `make compact-gate-enables` |
| Scan enable | every `SE` pin timed at the 10 ns shift period | 8,772 pins; setup +9154.8 ps at SS, hold +43.4 ps at FF | `make compact-scan-enable` |
| Slew at register clock pins | within sign-off's limits | 27.7 ps at TT, at most 60 | `signoff_1_6` |
| Global-route overflow | 0 | 0 after the full route and after hold repair | global route stage |
| SLVT share | at most 25% of cells | 3.0% | place stage, `make compact-check-layout` |
| Static IR drop | at most 3% per rail, SRAMs at line rate | 0.415% on VDD, 0.385% on VSS (0.55% worst rail in release 1.5) | `signoff_1_6` |
| Pins | release 1.1's edge and order, on track | 204 of 204 | `make compact-check-pins` |
| Keep-out | empty on M1 to M7 | no cell, wire or via | `make compact-check-layout` |
| Spare cells | a cluster per tile of about 25 um, at most 2% of the cell area | 18 clusters of 11 cells, 0.36% | `make compact-check-layout` |
| Scan | every chain shifts, spare flops included | 9 chains, 8,614 flops (18 spares) | `make compact-scan-sim` |
| Equivalence | the layout's netlist against the doubly patched RTL | pass, spare flops included | `signoff_1_6` |
| DRC, LVS | clean | pass | `signoff_1_6` |
| Top trial | block reached through its views | 0 router violations, 208 of 208 nets whole, V7 on 310 of 310 strap crossings, 8 of 8 monitor nets from M8 | `make compact-top-trial` |

### The 1.1 GHz grade laid out for power, release 1.5

Figures come from the `smd_slice_lp` run of the whole sign-off run
`signoff_1_5` (`runs/signoff_1_5.rst`) and the reports after it, unless
the row names another run. Run `signoff_1_5_1` repeated them. Power is at line rate, at TT. Figures through
the SRAMs are estimates, as below.

| Target | Required | Result | Run |
|---|---|---|---|
| Power at line rate | at most 27.0 mW at 1.1 GHz | 26.84 mW (SRAMs 18.17, registers 3.74, clock gates and tree 2.14, other logic 2.79); 27.48 mW in release 1.4, 39.02 mW in release 1.1 | `signoff_1_5`, `lp_power_driven` |
| Clock `clk_core` | 909 ps, setup at SS, at least +25 ps kept in both modes | +36.4 ps | `signoff_1_5` |
| Hold | SS and FF, at least +6 ps register to register at FF | +10.1 ps at FF, register to register | `make lp-hold-report` after `signoff_1_5` |
| Hold at ports, no driver | every input passes at FF | +9.9 ps (`pwdata[25]`) | `make lp-hold-report` after `signoff_1_5` |
| Hold at the SRAM inputs | met at FF | +20.9 ps worst (bank 1 `wd_in[31]`) | `make lp-sram-paths` after `signoff_1_5` |
| Gate enables | every gate met at SS and FF, and reported | 158 gates, `ENA` setup +103.5 ps worst at SS, hold +38.8 ps worst at FF | `make lp-gate-enables` after `signoff_1_5` |
| Scan enable | every `SE` pin of a scan flop or gate timed from `scan_en` at the 10 ns shift period | 8,754 pins; setup +9153.9 ps worst at SS, hold +27.1 ps worst at FF | `make lp-scan-enable` after `signoff_1_5_1` |
| Gate activity | no clock gate opens with nothing to load, on the doubly patched RTL | 158 gates in 16 groups at 0, over the power test and the `workload` run | `make gate-activity` |
| Slew at register and SRAM clock pins | within sign-off's limits | clock slew 29.2 ps; SRAM `clk` 43.0 to 43.4 ps at SS | `clocks` and `electrical` in `signoff_1_5`, `make lp-sram-paths` |
| Throughput, latency | 6.6 G rings/s, 36 cycles | 6.6007 rings/ns, 34 cycles, on the doubly patched RTL | bench in `signoff_1_5` |
| Die, SRAMs, pins, grid, keep-out | release 1.1's | LEF equal to release 1.1's byte for byte; 204 signal pins equal | `make lp-check-views`, `make lp-check-pins` |
| Keep-out | empty on M1 to M7 | no cell, no wire or via on M1 to M7 | `make lp-check-layout` |
| Global-route overflow | 0 | 0 (19.0% of tracks), after the full route and after hold repair | `make lp-check-layout`, global route stage |
| Static IR drop | at most 3% per rail | 0.55% worst rail | `signoff_1_5` |
| SLVT share | at most 25% of cells | 1.7% of 33,136 | `make lp-check-layout` |
| DRC, LVS | clean | 0 markers, pass | `signoff_1_5` |
| Power test | within 15% of release 1.4's line rate on SRAMs, gates and gated registers, 30% elsewhere | 18 of 18 groups within; SRAMs -10.6% | `make power-test-compare` |
| Crossbar | wire length, worst slack | read data 46,182 um, +309.6 ps; address 22,180 um, +167.1 ps | `make lp-crossbar-report` after `signoff_1_5` |
| Scan, four-state run | every chain shifts, every gate's enable known after reset | 9 chains shift clean, 150 of 8,605 hops from one gate's flops to another's; pass | `make lp-scan-sim`, `make lp-xcheck` |
| Top trial | block reached through its views | 0 router violations, 208 of 208 nets whole, V7 on 418 of 418 strap crossings, 8 of 8 monitor nets from M8 | `make lp-top-trial` in `signoff_1_5` |

![Routed layout of release 1.5](doc/images/routed_lp.png)

The routed layout of release 1.5 (`make lp-routed-image`, the layout of run
`signoff_1_5`), and its 158 clock gates with the flops that each clocks,
coloured by group (`make lp-gate-image`):

![Clock gates of release 1.5](doc/images/clock_gates_lp.png)

### The 1.1 GHz grade with gated register clocks, release 1.4

Release 1.5 supersedes this layout; it is still rebuilt and held to its
digests. Figures come from the `smd_slice_lp` run of the whole sign-off
run `signoff_1_4` (`runs/signoff_1_4.rst`) and the reports after it,
unless the row names another run. Power is at line rate, at TT. Figures
through the SRAMs are estimates, as below.

| Target | Required | Result | Run |
|---|---|---|---|
| Power at line rate | at most 27.0 mW at 1.1 GHz | 27.48 mW, missed by 0.48 mW (SRAMs 18.18, registers 3.68, clock gates and tree 2.51, other logic 3.11); 39.02 mW in release 1.1, 32.35 mW in release 1.3 | `signoff_1_4`, `lp_layout`, `power_line_rate` |
| Clock `clk_core` | 909 ps, setup at SS | +68.5 ps | `signoff_1_4` |
| Hold | SS and FF, 6 ps kept register to register at FF | +7.9 ps at FF, register to register | `signoff_1_4` |
| Hold at ports, no driver | every input passes at FF | +10.3 ps (`scan_in[4]`) | `make lp-hold-report` after `signoff_1_4` |
| Hold at the SRAM inputs | met at FF | +13.8 ps worst (bank 6 `wd_in[3]`) | `make lp-sram-paths` after `signoff_1_4` |
| Gate enables | every new gate met and reported | 158 gates, `ENA` setup +118.6 ps worst at SS, hold +45.1 ps worst at FF | `make lp-gate-enables` after `signoff_1_4` |
| Slew at register and SRAM clock pins | within sign-off's limits | clock slew 23.8 ps; SRAM `clk` 43.0 to 43.7 ps at SS | `clocks` and `electrical` in `signoff_1_4`, `make lp-sram-paths` |
| Throughput, latency | 6.6 G rings/s, 36 cycles | 6.6007 rings/ns, 34 cycles, on the doubly patched RTL | bench in `signoff_1_4` |
| Die, SRAMs, pins, grid, keep-out | release 1.1's | LEF equal to release 1.1's byte for byte; 204 signal pins equal | `make lp-check-views`, `make lp-check-pins` |
| Keep-out | empty on every layer | no cell, no wire or via on M1 to M7 | `make lp-check-layout` |
| Global-route overflow | 0 | 0 (18.6% of tracks) | `make lp-check-layout` |
| Static IR drop | at most 3% per rail | 0.32% worst rail | `signoff_1_4` |
| SLVT share | at most 25% of cells | 2.6% of 37,355 | `make lp-check-layout` |
| DRC, LVS | clean | 0 markers, pass | `signoff_1_4` |
| Crossbar | wire length, worst slack | read data 45,169 um, +371.5 ps; address 20,478 um, +175.8 ps | `make lp-crossbar-report` after `signoff_1_4` |
| Scan, four-state run | every chain shifts, every new gate's enable known after reset | 9 chains shift clean; pass, with the gates' enable assertions on | `make lp-scan-sim`, `make lp-xcheck` |
| Top trial | block reached through its views | 0 router violations, 208 of 208 nets whole, V7 on 418 of 418 strap crossings, 8 of 8 monitor nets from M8 | `make lp-top-trial` in `signoff_1_4` |

### The 1.1 GHz grade with gated SRAM clocks, release 1.3

Figures come from the `smd_slice_power` run of the whole sign-off run
`signoff_1_3` (`runs/signoff_1_3.rst`) and the reports after it, unless
the row names another run. Every figure not listed here is release
1.1.1's below. Figures through the SRAMs are estimates, as below. Release
1.4 supersedes this release, and `make signoff` no longer judges it.

| Target | Required | Result | Run |
|---|---|---|---|
| Power at line rate | at most 27.0 mW at 1.1 GHz | 32.35 mW, missed (39.02 mW before; the SRAMs 18.19 mW against 24.84 mW); 14.43 mW as the whole run's mean | `power_line_rate`, `signoff_1_3` |
| Clock `clk_core` | 909 ps, setup at SS | +82.0 ps | `signoff_1_3` |
| Hold | SS and FF, 6 ps kept register to register at FF | +8.9 ps at FF, register to register | `signoff_1_3` |
| Hold at the SRAM inputs | met at FF | +9.1 ps worst (bank 5 `wd_in[20]`), +13.4 ps before | `make power-sram-paths` after `signoff_1_3` |
| Hold at ports, no driver | every input passes at FF | +9.8 ps (`pwdata[13]`) | `make power-hold-report` after `signoff_1_3` |
| SRAM `clk` to the bank read register | met at SS | +546.3 ps worst (+562.5 ps before) | `make power-sram-paths` |
| Gate enables | met and reported | `ENA` setup +316.8 ps at SS, hold +118.2 ps at FF | `make power-sram-paths` |
| Slew at the SRAM `clk` pins | within sign-off's limits | 43.4 ps at SS, 29.2 ps at TT, as before | `make power-sram-paths`, `clocks` and `electrical` in `signoff_1_3` |
| ECO on release 1.1 | its own configuration with a frozen table | frozen check passed: 24 cells added (8 gates, 16 hold buffers), none moved, removed or resized, 62 nets rerouted | `signoff_1_3`, `power_eco` |
| Keep-out | empty on every layer | no cell or wire on M1 to M5, no signal wire on M6 or M7 (the stage's own check), LEF equal to release 1.1's | `make power-check-layout`, `make power-check-views` |
| Throughput, latency | 6.6 G rings/s, 36 cycles | 6.6007 rings/ns, 34 cycles, on the patched RTL | bench in `signoff_1_3` |
| Global-route overflow | 0 | 0 in the stage's incremental routes | `make power-check-layout` |
| Static IR drop | at most 3% per rail | 0.37% worst rail at line rate (0.29% as the whole run's mean) | `power_line_rate`, `signoff_1_3` |
| SLVT share | at most 25% of cells | 2.4% of 40,735 | `make power-check-layout` |
| DRC, LVS | clean | 0 markers, pass | `signoff_1_3` |
| Crossbar | wire length, worst slack | read data 44,894 um, +404.5 ps; address 20,072 um, +200.9 ps | `make power-crossbar-report` after `signoff_1_3` |
| Scan, four-state run | chains unchanged, gated clocks known after reset | 9 chains shift clean; pass, with `sram_enable_known` on | `make power-scan-sim`, `make power-xcheck` |
| Top trial | block reached through its views | 0 router violations, 208 of 208 nets whole, V7 on 418 of 418 strap crossings, 8 of 8 monitor nets from M8 | `make power-top-trial` in `signoff_1_3` |

![Routed layout of release 1.3](doc/images/routed_power.png)

The routed layout of release 1.3 (`make power-routed-image`), which differs
from release 1.1's by 24 cells on fill beside the SRAMs and their nets.

### The 1.1 GHz grade, release 1.1.1

Figures are those of the hand-off, from the `smd_slice_window` run of the
whole sign-off run `signoff_1_1_1` recorded in `runs/signoff_1_1_1.rst`
(commit given there), unless the row names another run. The `smd_slice`
run of the frozen design repeats release 1.0's figures, given in the same
record. The whole run `signoff_1_2` repeated every one of them.
Figures through the SRAMs rest on the kit's typical-only `fakeram_256x64`
view and are estimates.

| Target | Required | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 909 ps (1.1 GHz), setup at SS 0.63 V 100 C | +82.0 ps setup slack | `signoff_1_1_1` |
| Hold | SS and FF, 8 ps uncertainty | +8.7 ps at FF, register to register | `signoff_1_1_1` |
| Hold at ports, no driver | every input passes at FF | +9.9 ps (`pwdata[13]`) | `make hold-report` after `signoff_1_1_1` |
| Throughput | 6.6 G rings/s | 6.6007 rings/ns | bench `workload` in `signoff_1_1_1` |
| Latency without conflicts | at most 36 cycles | 34 | bench `clean` in `signoff_1_1_1` |
| Lanes | 12 to 20 | 20 | `lane_counts` |
| Lane occupancy | below 4 x LANES (80) | 37 worst found by search | `model_occupancy` |
| Placed cells | about 41,000 at 20 lanes | 40,711 | `signoff_1_1_1` |
| Outline | aspect 1.0 to 1.2, 46% at the start | die 154.818 x 162.000 um (1.046), 46.0% at the floorplan, 52.0% routed | `make check-floorplan` (`scripts/check_floorplan.py`), `signoff_1_1_1` |
| Input delay, ring frame | 364 ps | met | `signoff_1_1_1` |
| Output delay, index | 455 ps | met | `signoff_1_1_1` |
| APB | 5 ns each way | met | `signoff_1_1_1` |
| Keep-out | 15 x 15 um left of centre, no cells, reachable by the top | no cell and no block metal on M1 to M7, straps 0.1 um clear; open on M1 to M7 and the Vt layers in the LEF, as the GDS | `make check-layout`, `make check-views`, `window_eco` |
| Window stage as an ECO on release 1.0 | its own configuration with a frozen table | frozen check passed: 0 cells added, removed, resized or moved, 84 nets rerouted (72 over the keep-out, 10 neighbours, VDD and VSS), +551 um of wire, 9 straps cut | `signoff_1_1_1` (`smd_slice_window`), `frozen_window`, `window_eco` |
| Released layouts rebuilt | ECO stage = release 1.0, window stage = release 1.1 | DEF and GDS digests equal | `make check-releases` in `signoff_1_1_1` |
| Top trial | block reached through its views, monitor from M8 | 0 router violations, 208 of 208 nets whole, V7 on 418 of 418 strap crossings, 8 of 8 monitor nets from M8; release 1.0's views fail | `make top-trial`, `top_trial` |
| Pin edges | ring west, index east, APB south | all 206 pins on their edge | `make check-floorplan` |
| Signal layers | M1 to M7 | none above M7 | `signoff_1_1_1` |
| Global-route overflow | 0 | 0 (19.3% of tracks) | `make check-layout` (`scripts/check_layout.py`) |
| Static IR drop | at most 3% per rail | 0.44% worst rail at line rate (0.42% as the whole run's mean) | `signoff_1_4`, `signoff_1_1_1` |
| SLVT share | at most 25% of cells | 2.4% | `make check-layout` (`scripts/check_layout.py`) on `signoff_1_1_1`'s layout |
| Clock skew | reported | 21.7 ps at the port registers (sign-off); insertion spread 39 ps at FF, 66 ps at SS over all sinks | `signoff_1_1_1`, `make check-layout` |
| DRC, LVS | clean | 0 markers, pass | `signoff_1_1_1` |
| Crossbar | wire length by layer, worst slack at sign-off | read data 44,894 um, +404.5 ps; address 20,072 um, +200.2 ps, on sign-off's SS parasitics | `make crossbar-report` after `signoff_1_1_1` |
| Scan | 8 chains in `clk_core`, 1 in `pclk` | all 9 shift clean | `make scan-sim` |
| Four-state run | no control output unknown after reset | pass | `make xcheck` |
| Timing models | agree with the block | within 0.51 ps at SS and 0.23 ps at FF | `make check-views` in `signoff_1_1_1` |
| Flat timing across a hierarchy | timed flat | not applicable: the block is flat, with no hardened partition inside | none |

### The 1.2 GHz grade `smd_slice_1g2`

Figures come from the `smd_slice_1g2` run of the whole sign-off run
`signoff_1_2` (`runs/signoff_1_2.rst`), and the reports after it, unless
the row names another run. Figures through the SRAMs are estimates, as
above.

| Target | Required | Result | Run |
|---|---|---|---|
| Clock `clk_core` | 833 ps (1.2 GHz), setup at SS 0.63 V 100 C | +56.9 ps setup slack (+6.0 ps on release 1.1's layout) | `signoff_1_2`, `grade_baseline` |
| Hold | SS and FF, 8 ps uncertainty, 6 ps kept register to register at FF | +8.4 ps at FF, register to register | `signoff_1_2` |
| Hold at ports, no driver | every input passes at FF | +7.8 ps (`scan_in[4]`) | `make grade-hold-report` after `signoff_1_2` |
| Throughput | 7.2 G rings/s | 7.2029 rings/ns, also at 12 lanes | bench `workload` in `signoff_1_2`, `grade_bench_lanes` |
| Latency without conflicts | at most 36 cycles | 34, no cycle added | bench `clean` in `signoff_1_2` |
| RTL | frozen | unchanged; releases 1.0 and 1.1 rebuild byte for byte | `make check-releases` in `signoff_1_2` |
| Placed cells | at most 82,000 | 42,888 (35,888 synthesized) | `signoff_1_2` |
| Outline, keep-out, pins, supplies | as release 1.1 | LEF equal to release 1.1's byte for byte; 204 signal pins and 30 M7 supply shapes equal | `make grade-check-views`, `make grade-check-pins` |
| Input delay, ring frame | 364 ps | met (+79.7 ps with drivers) | `signoff_1_2`, `grade_layout` |
| Output delay, index | 455 ps | met | `signoff_1_2` |
| APB | 5 ns each way | met | `signoff_1_2` |
| Grant loop | one cycle, no register added | +108.1 ps at SS | `grade_layout` |
| Clock-gate enables | met and reported | +167.7 ps setup at SS, +109.9 ps hold at FF | `grade_layout` |
| Top trial | block reached through its views | 0 router violations, 208 of 208 nets whole, V7 on 418 of 418 strap crossings | `make grade-top-trial` in `signoff_1_2` |
| Global-route overflow | 0 | 0 | `make grade-check-layout` |
| Static IR drop | at most 3% per rail | 0.50% worst rail at line rate (0.48% as the whole run's mean) | `signoff_1_4`, `signoff_1_2` |
| SLVT share | at most 25% of cells | 2.1% | `make grade-check-layout` |
| Clock skew | reported | 19.0 ps at the port registers | `signoff_1_2` |
| DRC, LVS | clean | 0 markers, pass | `signoff_1_2` |
| Crossbar | wire length by layer, worst slack at sign-off | read data 29,767 um, +371.0 ps; address 19,714 um, +152.0 ps | `make grade-crossbar-report` after `signoff_1_2` |
| Power at line rate | reported beside 1.1 | 42.43 mW at 1.2 GHz (39.02 mW at 1.1 GHz); 35.53 mW as the whole run's mean | `signoff_1_4`, `power_line_rate` |
| Scan | 9 chains | all 9 shift clean | `make grade-scan-sim` |
| Four-state run | no control output unknown after reset | pass, on the RTL that both grades share | `make xcheck` |
| Timing models | agree with the block | within 0.52 ps at SS and 0.23 ps at FF | `make grade-check-views` in `signoff_1_2` |

![Routed layout of the 1.2 GHz grade](doc/images/routed_1g2.png)

The routed layout of the grade (`make grade-routed-image`, run
`signoff_1_2`'s layout), with the keep-out empty from its floorplan on.

## Known limits

- The compact derivative misses the project's power goal: 27.125 mW at
  line rate against at most 27.0 mW (run `signoff_1_6`), 0.286 mW above
  release 1.5. The lanes' accumulator and read registers spread over the
  smaller die's middle band, and the clock subtrees behind their gates
  hold 274 buffers against release 1.5's 176. The recovery's aim, the
  relief boxes, the placement density and the tree's slew were tried
  without a gain larger than the 0.07 mW spread between two layouts of
  the same plan (`runs/compact_layout.rst`). The miss stands in
  `tb/pending`, so `smd_slice_compact` signs off OPEN, not PASS, and its
  release bars cannot pass.
- The derivative's hold at FF is +7.8 ps register to register (the table
  port into bank 2's write data), 1.8 ps above the 6 ps kept for flat
  timing at the top.
- The derivative is not pin-compatible with release 1.5: its pins keep
  release 1.1's edges and order on a smaller die, so a top must place it
  again. Its 18 spare flops are clocked on every edge (0.025 mW) and sit
  on the scan chains, so a change that takes one must stitch its chain
  again.
- The scan stitch marks a synchronizer's first stage by the cone of its
  data input, and the floorplan check also by name. In one layout that
  was tried for the derivative the stitch ended the `pclk` chain on
  `u_regs.u_core_reset_sync.stage1`, and the check failed it. The
  committed layouts pass, and the check stops any layout that does not.
- The SRAM view is typical only, so paths, power and drop through the SRAMs
  are estimates. Each SRAM draws 3.1 mW in that view, above the 1.5 mW that
  the plan assumed.
- Hold at FF is +8.7 ps register to register. Flat timing at the top can
  read 4 to 6 ps worse than the block alone, which leaves 2.7 ps beyond
  the 6 ps kept for it.
- In the default draw of the mutants check, three mutants survive with the
  testbench of release 1.5.1 (run `signoff_1_5_1`, and `bench_dev/mutants`,
  `bench_dev/lp_mutants` and `bench_dev/power_mutants` in
  `runs/testbench_closure.rst`): `step[0]` in every configuration, and
  `lane_read_hit` and `~|request_bank` in `smd_slice_lp`. `step[0]` stuck at 1
  (`smd_table_port.sv:105`) loads the table port's answer register one
  edge early, which no port shows, and `make formal-step-take` proves that
  the register file's outputs stay equal with at least 7 `clk_core` edges
  per `pclk` period; at 6 the design's own handshake can answer a read
  with the acknowledge of the access before, which the specified clocks
  (11 edges) exclude. `lane_read_hit` stuck at 1 for one lane
  and bank (`smd_slice_lp`) opens that lane's read and accumulator gates on
  every edge and changes no port. It also fires the RTL's
  `lane_read_while_busy`, which the mutants check does not simulate, and
  the gate activity check fails on it.
- The proof of `~|request_bank` stuck at 1 in `advance` compares a lane's
  request address only while it requests a bank. With the mutant the
  address differs after a reset edge that meets a waiting request, and
  that the crossbar does not read it then rests on reading the RTL.
- The draws with seeds 2 and 3 on `smd_slice` and `smd_slice_lp` left 20
  survivors of 12 kinds (`runs/testbench_closure.rst`). One kind is now
  caught by the testbench, three are proved, four are gate enables held
  open or turned over, which the gate activity check catches, and one
  delays a table access by one `pclk` cycle, within the interface's four
  to six. Three stay open: `command_core == COMMAND_READ` stuck at 1 in
  the table port (a counterexample with 3 core edges per `pclk` period
  runs through a slip of the handshake that the design has too, and the
  proof at the specified ratio timed out), the acknowledge synchronizer
  without its `presetn` reset (undecided), and the bank enable with
  `issue & table_access` stuck at 1 (not settled).
- A proof of the table port and the register file found that, with
  `clk_core` allowed as slow as 3 edges per `pclk` period and `presetn`
  released before `rst_core_n`, a `STATUS.rate_err` clear that the register
  file refuses can still be taken by the core, and its acknowledge then
  answers the next table command, so each later table read returns the
  word of the command before. The design does this without a mutant. At
  the specified clocks (909 ps against 10 ns) the acknowledge falls within
  one `pclk` period, so the slip is not expected, but that is argued and
  not proved (`formal-draw-take-read-ten` timed out after 20 minutes).
- The gate activity check judges 9 of its 16 groups against a load
  condition that is the same net as the enable, so there it catches a gate
  wired to the wrong net or stuck, not a wrong choice of enable. Its
  stimuli make no table read, no reset in mid-traffic and no scan shift,
  and it counts openings with nothing to load, not loads with the gate
  shut.
- The DRC deck runs on a sample of 55 of the die's 272 windows, as the
  sign-off command draws them.
- The occupancy bound of 37 cycles is the worst that a heuristic search
  found, not a proof.
- The top trial judges design rules by its router alone. No rule deck ran
  on a merged GDS of the top, and its monitor is a stand-in of the project's
  own making. Its open check is its own, on the routed DEF.
- The frozen check of the window stage compares signal pins only, so the
  cut `VDD` and `VSS` pins are judged by `make check-views` and the top
  trial, not by it. Its layer list names the layers that must not change,
  so on M1 to M7 it bounds the change by the number of nets rerouted, not
  by layer. A change drawn in the GDS alone is left to DRC and LVS, which
  caught the two that were planted (`frozen_window`).
- The LEF's pins sit in groups at 0.096 um, each cleared of the obstruction
  by a ring of 0.072 um, which joins the rings of a group. That the rings
  expose no other net's metal rests on a single scan of the routed DEF
  (`top_trial`), not on a standing check, and `make check-views` judges a
  pin's reach by the minimum spacing with square corners only.
- The three ECO stages that load both corners (`hold_eco`, `eco` and
  `window`) repeat the same opening lines. Release 1.3's `sram_gate` stage
  repeats them too, with the window stage's reporting lines and the route
  step of the ECO round, because those scripts are frozen with the
  releases that they build; its settings and make includes repeat the
  grade's pattern.
- The grade's SDC, floorplan and grid scripts repeat the release's, which
  are frozen, with the period, the fixed core, the pin plan and the strap
  cut changed, and its strap cut repeats the window stage's. Its path
  report by kind (`scripts/grade_paths.tcl`) repeats the hold report's
  opening. The grade synthesizes at high effort, so its netlist (35,888
  cells) is not release 1.1's (33,590).
- The grade keeps 2.4 ps beyond the 6 ps held for flat timing register to
  register at FF (+8.4 ps), and its inputs without drivers pass hold at FF
  by +7.8 ps (`scan_in[4]`).
- Sign-off holds `scan_en` constant in each mode, and the timing models do
  not time its change. The scan enable report times it on release 1.5's
  layout alone, with the layout flow's budget of 364 ps against the mean
  `clk_core` arrival, because the specification's timing budgets give
  none for `scan_en`, and it launches `scan_en` from `clk_core` for every
  pin, the `pclk` chain's included. A launch from `pclk` is not timed, so
  the tester must drive `scan_en` aligned to `clk_core`. Releases 1.1 to
  1.4 have no such report.
- The units are placed where the placer puts them, not in the rows first
  drawn. The trial of regions that weighed this was made with scratch
  scripts, so its figures do not rebuild from committed files.
- The SRAM gates' saving in releases 1.3 and 1.4 rests on the kit's SRAM
  view, which charges 1.345 pJ on every clock edge of a deselected SRAM. At
  line rate each gated SRAM draws 2.27 mW against 3.10 mW ungated, 6.67 mW
  saved over eight (`power_line_rate`). A macro that draws less when
  deselected gains less. Before release 1.4 the power figures were the
  mean over the whole `workload` run, two thirds of which is reset and
  table loading (18.3 mW saved there, `power_baseline`).
- Release 1.5 meets its power goal by 0.16 mW (26.84 mW against 27.0 mW),
  about what the clock tree's placement alone moved between layouts of
  release 1.4 (0.15 mW). Each attempt was judged on one layout, so the
  spread between placements of the same flow was not measured
  (`runs/lp_power_driven.rst`).
- Release 1.4, superseded, missed the same goal: 27.48 mW at line rate
  after five attempts (`runs/lp_layout.rst`).
- Release 1.5's power test is a stimulus of its own, 2,048 cycles long,
  because the layout tool prices no start state. The tables are not loaded
  in it, so the SRAMs' read data is not representative; on release 1.4's
  layout it reads the SRAMs 10.6% and the banks' registers 19.8% under the
  line rate, within the comparison's tolerances of 15% and 30%. The tool
  prices glitches and sign-off does not; pricing was kept where the routed
  pairs gained at sign-off (0.11 mW with every stage priced), and the
  repairs priced on an unpriced placement cost 0.12 mW.
- Release 1.5's half-density box north-east of the keep-out
  (`flow_pd/settings.tcl`) is placed where this netlist's global routes
  overflowed; another netlist may crowd elsewhere, and the global route
  stage then stops.
- The recovery stage tries `repair_timing -recover_power` again with the
  aim 2 ps higher each time that the layout tool takes the whole recovery
  back, up to 8 times. If every try is taken back, the layout keeps its
  slack and its power, and the stage does not fail.
- The flow's extraction reads setup 5 to 8 ps worse than sign-off's, so
  the 25 ps that the last ECO keeps on the flow's figures became +36.4 ps
  at sign-off.
- Release 1.5's layout sizes the register gates from the RTL's ICGx1 to
  ICGx4, so its netlist differs from synthesis in those cells; equivalence
  passes in `signoff_1_5`.
- Release 1.5's static drop is 0.55%, against 0.32% in release 1.4, still
  under a fifth of the 3% limit; the cause of the rise was not analysed.
- Release 1.3 draws 32.35 mW at line rate against its goal of 27.0 mW
  (`smd_slice_power:goals:power_mw` in `tb/pending`, run
  `line_smd_slice_power`). Its layout is frozen, so `make signoff` no
  longer judges it; it is rebuilt and held to its digests.
- Release 1.4 kept +7.9 ps of hold at FF register to register, 1.9 ps
  beyond the 6 ps held for flat timing at the top; release 1.5 keeps
  +10.1 ps. Their floorplan check reports the synthesized share of the
  fixed die (43.4%) without holding it to the release's 46%, because the
  die is release 1.1's.
- The clock tree scripts of releases 1.4 and 1.5 (`flow_lp/cts.tcl`,
  `flow_pd/cts.tcl`) repeat the release's, which is frozen, with the SRAMs'
  gates hung on the register tree, and their global placement scripts
  repeat the release's command with a ring of 40% density round the
  keep-out, taken out before legalization. Release 1.5's scan stitch,
  repair, global route, hold ECO and ECO scripts repeat release 1.0's,
  which are frozen, with the pricing call, the gate order of the chains,
  the overflow stop and the kept setup margin added. The make includes
  repeat the grade's pattern.
- The frozen check counts no filler, so the 120 fillers that the ECO
  removed under its 24 cells are listed in the stage's fill report and in
  `power_eco`, not under the configuration's `except`, where an entry that
  matches no change fails.
- The ECO pads the SRAM inputs on the flow's extraction, which read them up
  to 2 ps better than sign-off's, so its margin of 10 ps became +9.1 ps at
  sign-off. The gates' test enables of release 1.3's layout are not timed.
- `make check-layout` and `make power-check-layout` check the keep-out
  for wires on M1 to M5; M6 and M7 over it are checked by the window and
  ECO stages themselves and by the LEF comparison of `make
  power-check-views`, which compares the LEF byte for byte, its first line
  with the router's version included. `make lp-check-layout` checks M1 to
  M7 (a planted M6 wire is caught, fault `lp_keepout_wire_m6`).
- The four-state run stops on its first error, so it reports one error per
  run.
- `make signoff` no longer runs release 1.3's own checks and reports; they
  run by hand (`make power-own-checks`, `make power-sram-paths` after a run
  of `smd_slice_power`).

## Release

### Release 1.6

Release 1.6 adds the compact derivative `smd_slice_compact` and changes
nothing in releases 1.0 to 1.5: no file that their layouts read has
changed, and every released layout rebuilds byte for byte. The record is
`runs/compact_layout.rst`.

- The derivative lays release 1.5's doubly patched netlist out on a die
  of 128.790 x 136.080 um, 17,525.7 um2 against the goal of at most
  17,556 um2, sized from the synthesized cells (4,687.0 um2) and the SRAMs
  (5,617.9 um2) at a starting utilization of 62.8%. It saves 7,554.8 um2 a
  slice and 0.30 mm2 over 40 slices.
- Its floorplan, pin plan, supply grid, placement, repair and global route
  scripts are its own, in `flow_compact/`. The banks stand in the corners
  and face their pins to the logic, the keep-out sits at 34% of the width,
  and the pins keep release 1.1's edges and order. Five boxes at half
  density stand where its own global route overflowed.
- It carries 18 clusters of spare cells with a scan flop each, on the
  chains, listed in `doc/spare_cells.rst` and checked per cluster.
- The release 1.1 die width and height goals moved from the shared
  sign-off include into the five configurations that keep that die, and
  the floorplan check reads a layout's own utilization goals.
- Setup is +37.1 ps at SS, hold +7.8 ps at FF, the static drop 0.415%, and
  power at line rate 27.125 mW, which misses the goal of 27.0 mW by
  0.125 mW (Known limits, `tb/pending`).

The whole run `signoff_1_6` (`make signoff SIGNOFF_ARGS=--record` from a
clean clone of `580f8b1`, `runs/signoff_1_6.rst`, 127 minutes 36 seconds)
gave SIGNOFF PASS for `smd_slice`, `smd_slice_window`, `smd_slice_1g2`
and `smd_slice_lp` (29, 30, 29 and 29 passed) with every figure of release
1.5, and SIGNOFF OPEN for `smd_slice_compact` (28 passed, the power goal
open). It rebuilt releases 1.0 to 1.5 byte for byte (check-releases 12 of
12) and passed every own check and report of the five configurations.
Release 1.6 is commit `b8e9814`, which records that run and adds the
derivative's final DEF and GDS to the release digests (14 files).

The release run `release_1_6` (`make signoff SIGNOFF_ARGS=--release` from a
clean clone of `b8e9814`, `runs/release_1_6.rst`, 135 minutes 46 seconds)
held all 14 release files to their digests and passed every own check. It
gave SIGNOFF PASS with the release bars for `smd_slice_window`,
`smd_slice_1g2` and `smd_slice_lp` (31, 30 and 30 passed, record 19 of 19
each), SIGNOFF FAIL for `smd_slice_compact` on its power goal alone, and
SIGNOFF FAIL for `smd_slice`, whose planted fault `released_layout_changed`
did not copy the derivative's new release files. Commit `5609f1e` mends
that entry, and `smd_slice` judged again from a clean clone of it with the
release bars gave SIGNOFF PASS (30 passed, faults 9 of 9). The reports ran
after the command by hand and passed. CI from a clean clone with an empty
HOME passed on `580f8b1` (14 minutes 19 seconds) and `18bd0f2` (14 minutes
50 seconds).

### Release 1.5.1

Release 1.5.1 closes gaps in the verification of release 1.5 and changes no
RTL, netlist or layout: every released layout rebuilds byte for byte. The
record is `runs/testbench_closure.rst`.

- The four-state run stops on its first error, an RTL assertion or one of
  its own checks, and then prints no pass line. `make xcheck-faults` plants
  an assertion, an unanswered transfer and an unknown output, and each
  must fail without the pass line.
- The testbench reads every table word twice with other data in the table
  data register between, releases the core reset with the run bit set
  across one `pclk` period with a table access after each release, and
  sends frames with ring offsets of 64 and above to every lane. The runs
  take 5.9 s in all on `smd_slice` and 13.0 s on the doubly patched copy.
- Of release 1.5's five survivors, `table_write` and `answer_error` are now
  caught by the testbench, `~|request_bank` in `advance` and `step[0]` are
  proved to change no output that the slice reads (`make
  formal-lane-advance` and `make formal-step-take`, run by hand), and `lane_read_hit` stays a survivor
  that the gate activity check fails on.
- The gate activity check (`make gate-activity`, in CI) counts, for each of
  the 158 clock gates of the doubly patched RTL, the edges on which it
  opens with nothing to load, over the power test and the `workload` run.
  Every gate is at its allowed zero.
- The scan enable report (`make lp-scan-enable`, after the command in
  `make signoff`) times `scan_en` to all 8,754 `SE` pins of release 1.5's
  layout at the 10 ns shift period: worst setup +9153.9 ps at SS and worst
  hold +27.1 ps at FF.
- The mutants check was drawn once more with seeds 2 and 3, and each new
  survivor was answered or listed (Known limits).

The whole run `signoff_1_5_1` (`make signoff SIGNOFF_ARGS=--record` from a
clean clone of `2088580`, `runs/signoff_1_5_1.rst`, 110 minutes 9 seconds)
gave SIGNOFF PASS for all four configurations (29, 30, 29 and 29 passed),
rebuilt releases 1.0 to 1.5 byte for byte (check-releases 12 of 12), ran
every own check and report, the scan enable report and the four-state
run's planted faults among them, and left every figure of `runs/signoff.csv`
as release 1.5 gave it. Release 1.5.1 is commit `9c30d68`, which records
that run. A second `make signoff` with `SIGNOFF_ARGS=--release` from a
clean clone of it gave SIGNOFF PASS with the release bars for all four
configurations (30, 31, 30 and 30 passed, record 19 of 19 each, the broken
scan chains planted only at a release caught), with the same figures,
check-releases 12 of 12 and every report passing, in 121 minutes 6 seconds
(run `release_1_5_1`, `runs/release_1_5_1.rst`).

### Release 1.5

Release 1.5 closes the 1.1 GHz grade's power at line rate at 26.84 mW,
under its goal of 27.0 mW, without changing the RTL. It lays release 1.4's
doubly patched netlist (`build/lp/synth`) out again on the same die, SRAM
places, pin plan, grid and keep-out, in a flow folder of its own
(`flow_pd/`, `build/pd`), while `flow/` and `flow_lp/` stay as they were.
Global placement and every stage that repairs price a power test of the
ports (`scripts/power_test_vcd.py`: reset, the bound and the run bit over
APB, then dense frames every 4 cycles), which is first held group by group
to release 1.4's line rate (`make power-test-compare`). The scan chains
visit one clock gate's flops after another's, nets are buffered for slew
and timing but not for length, the SRAM gates hang one level above the
nearest register leaf, the register gates are sized to ICGx4 so that they
drive their groups, and a recovery stage spends the setup slack above a
kept 25 ps on power before the hold ECO. Four attempts, each judged on a
routed layout by group, and the same stages with pricing off, are in
`runs/lp_power_driven.rst`.

The whole run `signoff_1_5` (`make signoff SIGNOFF_ARGS=--record` from a
clean clone of `80800a5`, `runs/signoff_1_5.rst`, 82 minutes 8 seconds)
gave SIGNOFF PASS for all four configurations and rebuilt releases 1.0 to
1.4 byte for byte.
Release 1.5 is commit `2b88438`, which records that run. A second
`make signoff` with `SIGNOFF_ARGS=--release` from a clean clone of it
gave SIGNOFF PASS with the release bars for `smd_slice`,
`smd_slice_window`, `smd_slice_1g2` and `smd_slice_lp` (30, 31, 30 and 30
passed, record 19 of 19 each, and the broken scan chains planted only at a
release caught), with the power-driven layout's figures and final DEF and
GDS equal to the record's, in 92 minutes 20 seconds (run `release_1_5`,
`runs/release_1_5.rst`). After the release, `make check-releases` holds
the power-driven layout's final DEF and GDS to release 1.5's digests
(`ec31d47`). It passed on the release run's build (12 files equal the
releases'), and its fault was caught (run `faults_15`), but no whole run
has been made since.

Release 1.4 is commit `95f06cd`. To build it, check out that commit and
run `make signoff`, or `make lp-layout lp-views` for its layout and views
alone. In this tree the same targets still build it, since nothing of its
layout changed, and `make check-releases` holds its final DEF and GDS to
release 1.4's digests; `make lp-own-checks LP_CHECKED=lp` runs its own
checks. Release 1.3 is commit `531d93f`. To build it, check out that
commit and run `make signoff`, or `make power-layout power-views`; in this
tree the same targets still build it, `make check-releases` holds it to
its digests, and `signoff run signoff/smd_slice_power.toml` judges it by
hand.

### Release 1.4

Release 1.4 takes the 1.1 GHz grade's power at line rate from 32.35 mW to
27.48 mW. Power is now measured at line rate everywhere: every locked
limits file takes the power and drop checks over the steady window of
dense frames of the testbench's `workload` run (`power_line_rate`). On top
of release 1.3's SRAM gates, a second patch (`eco/register_clock_gate.patch`,
applied by make after `eco/sram_clock_gate.patch` to a copy of `rtl/` in
`build/lp/rtl`) puts 129 more clock gates on the register groups that hold
a value for many cycles, each enabled by the condition that loads its
registers, with `scan_en` as test enable and assertions for the invariants
that they rest on. No port, register stage or cycle changes. Because 8,005
of the 8,596 flops move to a new gated clock, this is a new layout, not an
ECO: `flow_lp/`
takes release 1.1's die, SRAM places, keep-out, pin plan, grid and
monitor window, builds its own clock tree with each SRAM gate beside its
leaf buffer, and places the cells thinner round the keep-out. Its LEF is
release 1.1's byte for byte, so a top takes `build/lp/views` without
moving a wire. The 1.2 GHz grade is not changed.

The goal of 27.0 mW is missed by 0.48 mW after five attempts, each
measured on a routed layout (`runs/lp_layout.rst`); it stays open in
`tb/pending`, and `smd_slice_lp` is OPEN on it alone. Release 1.3 draws
32.35 mW at line rate and misses the same goal; as a superseded, frozen
layout it leaves the configurations that `make signoff` judges, and
`smd_slice_power` stays, with its rows in `tb/pending`, for a run by hand.

The whole run `signoff_1_4` (`make signoff SIGNOFF_ARGS=--record` from a
clean clone of `64b5cf7`, `runs/signoff_1_4.rst`) gave SIGNOFF PASS for
`smd_slice`, `smd_slice_window` and `smd_slice_1g2`, SIGNOFF OPEN for
`smd_slice_lp` on its power goal, and rebuilt releases 1.0 to 1.3 byte for
byte. Release 1.4 is commit `95f06cd`, which records that run. A second
`make signoff` with `SIGNOFF_ARGS=--release` from a clean clone of it
passed the release bars for `smd_slice`, `smd_slice_window` and
`smd_slice_1g2`. The release bars allow nothing open, so `smd_slice_lp`
failed them on its power goal alone, with every other check passing and
the same figures (run `release_1_4`, `runs/release_1_4.rst`): release 1.4
is released with its power miss listed, not signed off for power. After
the release, `make check-releases` was given the register-gated layout's
final DEF and GDS as release 1.4's digests. It passed on the working
folder's build, and its fault was caught, but no whole run has been made
since.

Release 1.3 is commit `531d93f`. To build it, check out that commit and
run `make signoff`, or `make power-layout power-views` for its layout and
views alone. In this tree the same targets still build it, since nothing
of its layout changed, and `make check-releases` holds its final DEF and
GDS to release 1.3's digests; `signoff run signoff/smd_slice_power.toml`
judges it by hand.

### Release 1.3

Release 1.3 recovers power on the 1.1 GHz grade. Each SRAM's clock now
passes a clock gate enabled by the SRAM's chip enable, with `scan_en` as
its test enable, so an SRAM that neither reads nor writes sees no edge. It
is an ECO on release 1.1's hand-off layout: the frozen RTL and every stage
script stay as they are, the RTL change is a patch
(`eco/sram_clock_gate.patch`) that make applies to a copy of `rtl/` in
`build/power/rtl`, and one stage, `sram_gate` (`flow_power/`), puts 8 gates
and 16 hold buffers on fill beside their targets and routes only the new
and changed nets. Its configuration `smd_slice_power` judges the layout
against the patched copy, with a frozen table that starts from the window
stage's DEF. The LEF is release 1.1's, so a top takes the new views
(`build/power/views`) without moving a wire. The 1.2 GHz grade is not
changed.

The whole run `signoff_1_3` (`make signoff SIGNOFF_ARGS=--record` from a
clean clone of `72ac98f`, `runs/signoff_1_3.rst`) gave SIGNOFF PASS for
`smd_slice`, `smd_slice_window`, `smd_slice_1g2` and `smd_slice_power`,
with the figures above, and rebuilt releases 1.0, 1.1 and 1.2 byte for
byte. Release 1.3 is commit `531d93f`, which records that run. A second
`make signoff` with `SIGNOFF_ARGS=--release` from a clean clone of it
passed the release bars for all four configurations, with the same figures
(run `release_1_3`, `runs/release_1_3.rst`). After the release, `make
check-releases` was given the ECO's final DEF and GDS as release 1.3's
digests. It passed on the record run's build, and its fault was caught,
but no whole run has been made since.

Release 1.2 is commit `bf9ecbe`. To build it, check out that commit and
run `make signoff`, or `make grade-layout grade-views` for the grade's
layout and views alone. In this tree the same targets still build it,
since nothing of either grade's layout changed, and `make check-releases`
holds its final DEF and GDS to release 1.2's digests.

### Release 1.2

Release 1.2 adds the 1.2 GHz grade `smd_slice_1g2` for a 144 GBd bin of
the DSP, signed off by a configuration of its own on locked limits at 833
ps. It is a closure of the frozen RTL on release 1.1's outline: the same
die, SRAM places, keep-out and pins, with the monitor window designed in
from its floorplan, so its LEF is release 1.1's and a top swaps the views
without rerouting. It builds in `build/grade` from its own make targets
(`tools/`), settings and floorplan and grid scripts in `flow_1g2/`, and
takes release 1.1's other stage scripts unchanged. `make signoff` builds
and judges both grades and still rebuilds releases 1.0 and 1.1 byte for
byte.

The whole run `signoff_1_2` (`make signoff SIGNOFF_ARGS=--record` from a
clean clone of `a66b59f`, `runs/signoff_1_2.rst`) gave SIGNOFF PASS for
`smd_slice` (29 passed), `smd_slice_window` (30) and `smd_slice_1g2` (29),
with the figures above. Release 1.2 is commit `bf9ecbe`, which records
that run. A second `make signoff` with `SIGNOFF_ARGS=--release` from a
clean clone of it passed the release bars for all three configurations,
with the same figures (run `release_1_2`, `runs/release_1_2.rst`). After
the release, `make check-releases` was given the grade's final DEF and GDS
as release 1.2's digests. It passed on the release run's build, its fault
was caught, and the whole run `signoff_1_3` ran it with the six digests.

Release 1.1.1 is commit `37bc878`. To build it, check out that commit and
run `make signoff`, or `make layout views` for its layout and views alone.
In this tree, `make layout views` still builds it, since nothing of the
1.1 GHz grade changed.

### Release 1.1.1

Release 1.1.1 changes the sign-off structure only. The window stage, an
ECO on release 1.0's database, is now judged by a configuration of its
own, `smd_slice_window`, with the same limits, a frozen table and its own
targets, and `smd_slice` judges the frozen design, release 1.0's layout.
The sign-off command's frozen check replaces the project's own metal-only
check, which was retired with its planted fault. `make signoff` runs both
configurations and fails if the rebuilt layouts of releases 1.0 and 1.1
differ from the released ones. The layout is release 1.1's byte for byte
(final DEF `3f8f2a81...`, GDS `47b3cf69...`).

The whole run `signoff_1_1_1` (`make signoff SIGNOFF_ARGS=--record` from a
clean clone of `9468d36`, `runs/signoff_1_1_1.rst`) gave SIGNOFF PASS for
both configurations: `smd_slice` 29 passed, with its 17 recorded figures
equal to release 1.0's record (setup +82.0 ps, hold +8.7 ps, 312,025 um of
wire, 32.76 mW), and `smd_slice_window` 30 passed, the frozen check's 14
items and the goals of 0 cells changed and 84 nets rerouted included, with
release 1.1's figures above. Release 1.1.1 is commit `37bc878`, which records
that run. A second `make signoff` with `SIGNOFF_ARGS=--release` from a
clean clone of it passed the release bars for both configurations, with
the same figures (run `release_1_1_1`, `runs/release_1_1_1.rst`).

### Release 1.1

Release 1.1 is commit `e3e1cc3`. The whole sign-off run `signoff_1_1` of
its design files (commit `fb64425`) gave every figure above and wrote
`runs/signoff.csv`, and a second `make signoff` with
`SIGNOFF_ARGS=--release`, from a clean clone of the release commit in an
empty build folder, passed the release bars with the same figures
(`runs/release_1_1.rst`). The commits after it change only the picture,
run records and README wording.

Release 1.1 changes only metal against release 1.0, to hand the monitor
keep-out to the top. In 1.0, 72 signal nets and three strap pairs crossed
the keep-out on M6 and M7, and the abstract obstructed M6 and M7 over it,
so a monitor placed there could not be connected. A new last layout stage,
`window`, reroutes those nets around the keep-out and cuts the straps, on
1.0's final database. The RTL, the netlist, the placement and every cell
are those of release 1.0, which the frozen check confirms. The
abstract now opens the keep-out on M1 to M7 and the Vt layers and clears a
ring around each pin, and `make top-trial` routes a small top with a
monitor in the keep-out through the views.

Release 1.0 is commit `364f072` (figures from the run `signoff_release` on
`b5db5be`, `runs/release_1_0.rst`). In this tree, `make eco` still builds
its final database, since every stage before `window` is unchanged, and
`make release-1.0-views` builds its views from its own commit in
`build/flow/release_1_0/`. To build release 1.0 whole, check out `364f072`
and run `make layout views`.

`make views` builds the hand-off views in `build/flow/views/` from the same
final database and GDS that sign-off judges: `smd_slice.gds`,
`smd_slice.lef`, `smd_slice.v`, `smd_slice_ss.spef`, `smd_slice_ff.spef`,
`smd_slice.sdc`, `smd_slice_ss.lib` and `smd_slice_ff.lib`. `make
check-views` checks the timing models and the LEF against the routed block.
Integration of smd_slice, the notes for the top, describes each view and what
the top must do with it. The known limits are listed above.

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
| `make ci` | The test command: model tests, sign-off's function checks (lock, design, bench, coverage, mutants) of the RTL, of the patched copy of release 1.3 and of the doubly patched copy of release 1.4, with the four-state run of each copy and its planted faults, the gate activity check and its planted faults, and the flow through placement with its floorplan check, equivalence and early sign-off |
| `make layout` | Synthesis to GDS in `build/flow/final/` |
| `make views` | GDS, LEF, netlist, SPEF, SDC and the SS and FF timing models in `build/flow/views/` |
| `make signoff` | The six layouts and the views of releases 1.1, 1.2, 1.5 and 1.6, the release digests, the own checks, the whole sign-off run of `smd_slice`, `smd_slice_window`, `smd_slice_1g2`, `smd_slice_lp` and `smd_slice_compact`, then the crossbar, hold, SRAM path, gate enable and scan enable reports on their parasitics (`SIGNOFF_ARGS=--record` or `--release` pass on to the command) |
| `make check-views` | The timing models and the LEF against the routed block |
| `make check-releases` | The rebuilt ECO-stage and final DEF and GDS against the digests of releases 1.0 and 1.1, the grade's against release 1.2's, the power ECO's against release 1.3's, the register-gated layout's against release 1.4's, and the power-driven layout's against release 1.5's |
| `make top-trial` | A small top from the views with a stand-in monitor in the keep-out, routed and checked (`TOP_VIEWS=` another views folder) |
| `make release-1.0-views` | Release 1.0's views, built from its commit |
| `make grade-layout` / `make grade-views` | The 1.2 GHz grade to GDS in `build/grade/final/`, and its views in `build/grade/views/` |
| `make grade-own-checks` | The grade's own checks: floorplan, layout, pins against release 1.1, scan shift, the four-state run, views against its layout and against release 1.1's LEF, top trial |
| `make power-layout` / `make power-views` | Release 1.3: the SRAM clock-gating ECO to GDS in `build/power/final/`, and its views in `build/power/views/` |
| `make power-own-checks` | Release 1.3's own checks: layout and keep-out, scan shift, the four-state run on the patched RTL, views against its layout and against release 1.1's LEF, top trial |
| `make power-sram-paths` | After a run of `smd_slice_power` by hand: hold at every SRAM input, SRAM clock to read register, the gates' enables and the SRAM clock slews, before and after the gates |
| `make lp-layout` / `make lp-views` | Release 1.4: the register-gated layout to GDS in `build/lp/final/`, and its views in `build/lp/views/` |
| `make pd-layout` / `make pd-views` | Release 1.5: the power-driven layout to GDS in `build/pd/final/`, and its views in `build/pd/views/` (`PD_PRICING=0` with another `PD_BUILD_DIR` builds the same stages unpriced) |
| `make power-test` / `make power-test-compare` | The power test's port VCD, and its power on release 1.4's layout against release 1.4's line rate, group by group (`make power-test-profile POWER_PROFILE_LAYOUT=... POWER_TEST_PROFILE=...` plays it on another layout) |
| `make lp-own-checks` | The register-gated configuration's own checks, on release 1.5's layout (`LP_CHECKED=lp` for release 1.4's): floorplan, layout with the keep-out on M1 to M7, pins against release 1.1, scan shift, the four-state run on the doubly patched RTL, views against its layout and against release 1.1's LEF, top trial |
| `make lp-signoff-reports` | After a whole run: crossbar, hold, SRAM paths, every gate's enable slack at SS and FF, and `scan_en` to every `SE` pin at the shift period, on `smd_slice_lp`'s parasitics |
| `make xcheck-faults` | The four-state run on a planted assertion, an unanswered transfer and an unknown output, each of which must fail without the pass line |
| `make gate-activity` / `make gate-activity-fault` / `make gate-activity-open` | Every clock gate's openings with nothing to load on the doubly patched RTL, and the same check on planted enables, which must fail |
| `make formal-step-take` (and the other `formal-` targets of `formal/formal.mk` and `formal/second_draw/second_draw.mk`) | The proofs of surviving mutants, run by hand, each with a planted change that must fail |
| `make compact-layout` / `make compact-views` | Release 1.6: the compact derivative to GDS in `build/compact/final/`, and its views in `build/compact/views/` |
| `make compact-own-checks` | The derivative's own checks: floorplan against its own utilization, layout with the keep-out on M1 to M7 and the spares per cluster, pins by edge and order against release 1.1, scan shift through the spare flops, the four-state run, views, top trial |
| `make compact-signoff-reports` | After a whole run: the crossbar, hold, SRAM path, gate enable and scan enable reports and the power test, on `smd_slice_compact`'s parasitics and power |
| `make compact-spare-list` | The spare list of the final DEF, `doc/spare_cells.rst` |
| `make compact-units-image` / `make compact-routed-image` | The derivative's placed cells by unit and its routed layout in `doc/images/` |
| `make lp-gate-image` / `make lp-routed-image` | The pictures of release 1.5's clock gates and of its routed layout in `doc/images/` |
| `make bench` / `make bench-lanes` | The testbench in Verilator, at the committed LANES or at 12 and 20 |
| `make model-test` / `make model-search` | Reference model tests and the lane occupancy search |
| `make units-image` | The picture of the placed cells by unit in `doc/images/` |

## Documents

- `doc/spec.rst`: the specification, with the floorplan, clocking and budgets
- `doc/interface.rst`: ports, registers, resets and the outcome of requests that meet
- `doc/integration.rst`: what the top-level owner needs
- `doc/design_review.rst`: the review table of the plan
- `runs/runs.rst`: every run that decided something
- `runs/power_line_rate.rst` and `runs/lp_layout.rst`: power at line rate of every release, and the attempts of release 1.4
- `runs/lp_power_driven.rst`: release 1.4's layout broken down further, the power test, and the attempts of release 1.5
- `runs/compact_layout.rst`: the attempts of the compact derivative, its placement against the plan and its power by part
