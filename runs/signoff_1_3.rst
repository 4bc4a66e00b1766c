Whole sign-off of release 1.3
=============================

Commit ``72ac98f`` was cloned into a new folder beside the locked limits,
with ``build/`` linked to an empty folder, and built and judged with one
command::

    make signoff SIGNOFF_ARGS=--record

It built release 1.1's layout, the 1.2 GHz grade's and the SRAM
clock-gating ECO on release 1.1's window stage from synthesis, ran the own
checks of all three, the four sign-off configurations, then the reports.
The whole command took 87 minutes 41 seconds.

Before the command
------------------

The rebuilt releases::

    PASS  release 1.0  build/flow/eco/smd_slice.def is the released file (ef32452f...)
    PASS  release 1.0  build/flow/eco/smd_slice.gds is the released file (cf215b7e...)
    PASS  release 1.1  build/flow/final/smd_slice.def is the released file (3f8f2a81...)
    PASS  release 1.1  build/flow/final/smd_slice.gds is the released file (47b3cf69...)
    PASS  release 1.2  build/grade/final/smd_slice.def is the released file (5457f15a...)
    PASS  release 1.2  build/grade/final/smd_slice.gds is the released file (3c6f4e87...)
    check-releases: PASS, 6 files equal the releases'

The ECO's final DEF and GDS (``6df9b78d...``, ``93a792d9...``) equalled
those of the working folder's trial, and its LEF equals release 1.1's byte
for byte. ``own-checks``, ``grade-own-checks`` and ``power-own-checks``
passed; the ECO's lines::

    sram_gate: 8 gates and 16 hold buffers added, 120 fillers removed, 8 one-site fillers added
    PASS  slvt_share: 982 of 40735 cells are SLVT (2.4%, limit 25%)
    PASS  global_route_overflow: 0 (horizontal 0, vertical 0) on the last of 2 global routes, 0.07% of the tracks used
    scan: PASS, 9 chains
    XCHECK PASS
    check-views: PASS: ports, timing at SS and FF, ..., pins, M7 supplies and obstructions as in build/flow/views/smd_slice.lef
    PASS (c) straps: 418 of 418 same-net crossings of M8 with the block's M7 have V7, 30 of 30 strap pins reached, 0 cuts on a strap of the other net

The four configurations
-----------------------

::

    SIGNOFF PASS smd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_window: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_power: 30 passed; not applicable: antenna, rebuilt, levels, record

The rows of ``smd_slice``, ``smd_slice_window`` and ``smd_slice_1g2`` in
``runs/signoff.csv`` did not change, and the run added the 17 rows of
``smd_slice_power``. The ECO::

    PASS  equiv        6 of 6 items passed, 154 s
    PASS  slack        36 of 36 items passed, 227 s
    PASS  frozen       11 of 11 items passed, 234 s
    PASS  rtl          6 of 6 items passed, 285 s
    PASS  lvs          7 of 7 items passed, 342 s
    PASS  bench        14 of 14 items passed, 394 s
    PASS  power        4 of 4 items passed, 768 s
    PASS  drc          3 of 3 items passed, 948 s
    PASS  mutants      2 of 2 items passed, 977 s
    PASS  ir           2 of 2 items passed, 977 s
    PASS  goals        14 of 14 items passed, 0 s
    PASS  faults       7 of 7 items passed, 88 s
    figures: bench_grings_per_s=6.6007 bench_clean_latency_cycles=34 synth_cells=33039
        cell_area_um2=6623.7 wire_length_um=3.1269e+05 power_mw=14.432 period_ns=0.909
        setup_slack_ns=0.081971 hold_slack_ns=0.008941
    cells_added=24 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=62

==============================  ===================  ===================
Figure                          Release 1.1          Release 1.3
==============================  ===================  ===================
Setup at SS                     +82.0 ps             +82.0 ps
Hold at FF                      +8.7 ps              +8.9 ps
Throughput                      6.6007 rings/ns      6.6007 rings/ns
Clean latency                   34 cycles            34 cycles
Synthesized cells               33,590               33,039 (patched RTL)
Placed cells                    40,711               40,735
Wire                            312,577 um           312,692 um
Power on the workload           32.76 mW             14.43 mW
Static drop, worst rail         0.42%                0.29%
Clock skew at port registers    21.7 ps              25.6 ps
Clock slew                      27.1 ps              27.1 ps
DRC markers judged              0                    0
==============================  ===================  ===================

The synthesized count of release 1.3 is that of the patched RTL's own
synthesis, the reference for equivalence; the layout keeps release 1.1's
netlist with 24 cells added. The mutants check drew two survivors: the
known one in the table port (``smd_table_port.sv:105``) and, in the
control draw, ``table_write`` stuck at 1 in bank 7's write enable
(``smd_bank.sv:51`` of the patched copy), both listed in the README.

The faults of the ECO (an SLVT share over the cap, a cell in the
keep-out, a model arc moved, a pin moved by one M4 track in its LEF, its
crossbar parasitics removed, and the two RTL patches that fire
``read_data_after_read`` and ``sram_enable_known``) were each caught. Its
broken scan chain is planted only at a release.

After the command
-----------------

The reports on the ECO's sign-off parasitics: crossbar read data 44,894 um
at +404.5 ps and address 20,072 um at +200.9 ps (release 1.1: +200.2 ps);
hold at FF +9.8 ps on inputs without drivers (``pwdata[13]``) and +8.9 ps
register to register. ``make power-sram-paths`` timed the SRAM paths on
the window configuration's and the ECO's parasitics of this run, and gave
the before and after tables of ``power_eco`` unchanged: worst SRAM input
hold at FF +13.4 ps before and +9.1 ps after, SRAM clock to read register
+562.5 and +546.3 ps at SS, the gates' enable setup at SS from +316.8 ps,
and the SRAM clock slews unchanged.

.. _power_eco: power_eco.rst
