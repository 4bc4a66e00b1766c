Whole sign-off of release 1.5
=============================

Commit ``80800a5`` was cloned into a new folder beside the locked limits,
with ``build/`` linked to an empty folder, and built and judged with one
command::

    make signoff SIGNOFF_ARGS=--record

It built release 1.1's layout, the 1.2 GHz grade's, release 1.3's SRAM
clock-gating ECO, release 1.4's register-gated layout and the power-driven
layout of release 1.5 from synthesis, ran the own checks of releases 1.1,
1.2 and 1.5, the four configurations that ``make signoff`` judges, then
the reports. The whole command took 82 minutes 8 seconds.

Before the command
------------------

The rebuilt releases::

    PASS  release 1.0  build/flow/eco/smd_slice.def is the released file (ef32452f...)
    PASS  release 1.0  build/flow/eco/smd_slice.gds is the released file (cf215b7e...)
    PASS  release 1.1  build/flow/final/smd_slice.def is the released file (3f8f2a81...)
    PASS  release 1.1  build/flow/final/smd_slice.gds is the released file (47b3cf69...)
    PASS  release 1.2  build/grade/final/smd_slice.def is the released file (5457f15a...)
    PASS  release 1.2  build/grade/final/smd_slice.gds is the released file (3c6f4e87...)
    PASS  release 1.3  build/power/final/smd_slice.def is the released file (6df9b78d...)
    PASS  release 1.3  build/power/final/smd_slice.gds is the released file (93a792d9...)
    PASS  release 1.4  build/lp/final/smd_slice.def is the released file (491478f1...)
    PASS  release 1.4  build/lp/final/smd_slice.gds is the released file (a98af828...)
    check-releases: PASS, 10 files equal the releases'

Before the power-driven layout's first priced stage, the power test passed
its comparison on release 1.4's rebuilt layout::

    power_test_compare: 9,691 clock and register instances, 8,604 clock roots, layout build/lp/final/smd_slice.def (491478f1)
    power_test_compare: PASS, 18 groups within tolerance

The power-driven layout's final DEF (``2cd69453...``) and GDS
(``cca83fa0...``) equalled those of the working folder's build, which
runs ``pd_full`` and ``pd_box`` judged. Its stages reported::

    global_route: no gcell over capacity after the full route
    global_route: no gcell over capacity after hold repair
    recover: before, setup WNS 62.8 / 262.7 ps (SS / FF), cell area 5776.7 um2
    recover: try 1 aimed 5 ps above the raised uncertainty, 1803 cells changed
    recover: after, setup WNS 17.5 / 230.6 ps (SS / FF), cell area 5722.7 um2 (-54.1)
    eco: final, setup WNS 29.8 / 234.6 ps, hold WNS 28.6 / 10.0 ps (SS / FF), 0 slew and 0 capacitance violations

``own-checks``, ``grade-own-checks`` and ``lp-own-checks`` passed; the
power-driven layout's lines::

    NOTE  utilization basis: synthesized cells and SRAMs fill 43.42% of the core, on a die taken from another release, ...
    PASS  keepout_wires: 0 wires or vias of 0 nets on M1 to M7 reach into it, of 406982 wire segments
    PASS  slvt_share: 560 of 33136 cells are SLVT (1.7%, limit 25%)
    PASS  global_route_overflow: 0 (horizontal 0, vertical 0) on the last of 2 global routes, 19.01% of the tracks used
    PASS  signal pins: 204 pins, 204 shapes; 0 missing, 0 extra, 0 differ
    scan: PASS, 9 chains
    XCHECK PASS
    lp-check-views: build/pd/views/smd_slice.lef equals build/flow/views/smd_slice.lef byte for byte
    PASS (c) straps: 418 of 418 same-net crossings of M8 with the block's M7 have V7, 30 of 30 strap pins reached, 0 cuts on a strap of the other net

The four configurations
-----------------------

::

    SIGNOFF PASS smd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_window: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The first three repeated their figures of ``signoff_1_4``. The run
rewrote the rows of ``smd_slice_lp`` in ``runs/signoff.csv`` with the
power-driven layout's figures; the row of ``smd_slice_power`` still holds
the whole-run figure of release 1.3's record (14.43 mW), because that
configuration was not run.

The power-driven layout::

    PASS  equiv        6 of 6 items passed
    PASS  rtl          6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  electrical   13 of 13 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  mutants      2 of 2 items passed
    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       15 of 15 items passed, 113 s
    figures: bench_grings_per_s=6.6007 bench_clean_latency_cycles=34 synth_cells=28316
        cell_area_um2=5735.9 wire_length_um=3.0351e+05 power_mw=26.839 period_ns=0.909
        setup_slack_ns=0.036431 hold_slack_ns=0.010059

====================================  ===================  ===================
Figure                                Release 1.4          Release 1.5
====================================  ===================  ===================
Power at line rate                    27.48 mW             26.84 mW
Setup at SS                           +68.5 ps             +36.4 ps
Hold at FF                            +7.9 ps              +10.1 ps
Throughput                            6.6007 rings/ns      6.6007 rings/ns
Clean latency                         34 cycles            34 cycles
Synthesized cells                     28,316               28,316
Placed cells                          37,355               33,136
Cell area                             6,141.5 um2          5,735.9 um2
Wire                                  297,933 um           303,509 um
Static drop, worst rail               0.32%                0.55%
Clock slew                            23.8 ps              29.2 ps
DRC markers judged                    0                    0
====================================  ===================  ===================

Power at line rate is 26.839 mW against the goal of at most 27.0 mW, and
``tb/pending`` holds no row of ``smd_slice_lp``. The
mutants check found the four survivors of release 1.4, since the RTL is
the same: the table port's ``step[0]`` (``smd_table_port.sv:105``),
``lane_read_hit`` stuck at 1 for one lane and bank, ``~|request_bank``
stuck at 1 in a lane's ``advance``, and ``answer_error`` stuck at 0. The
layout's faults (a cell in the keep-out, an SLVT share over the cap, an M6
wire over the keep-out, a model arc moved, a pin moved by one M4 track,
the crossbar's parasitics removed), the power test written without the
run bit, a kept setup margin of 400 ps, the four RTL patches that make the
assertions fire and the three that bring back review rows 15 to 17 were
each caught. Its broken scan chain is planted only at a release.

After the command
-----------------

The reports on the power-driven layout's sign-off parasitics: crossbar read
data 46,182 um at +309.6 ps and address 22,180 um at +167.1 ps; hold at FF
+10.1 ps register to register and +9.9 ps at the inputs without drivers
(``pwdata[25]``); every SRAM input meets hold at FF, worst +20.9 ps (bank
1 ``wd_in[31]``); the SRAM ``clk`` slews 43.0 to 43.4 ps at SS; every one
of the 158 gates' enable checks meets, worst setup +103.5 ps at SS and
worst hold +38.8 ps at FF (700 slacks, none negative).

Not checked here
----------------

Release 1.3's configuration ``smd_slice_power`` was not run, as ``make
signoff`` no longer judges it. Release 1.4's layout was rebuilt and held
to its digests but not judged, and its own checks did not run.
