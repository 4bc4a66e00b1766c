Whole sign-off of release 1.2
=============================

Commit ``a66b59f`` was cloned into a new folder beside the locked limits,
with ``build/`` linked to an empty folder, and built and judged with one
command::

    make signoff SIGNOFF_ARGS=--record

It built release 1.1's layout and the 1.2 GHz grade's from synthesis, ran
the own checks of both, and then the three sign-off configurations. The
whole command took 52 minutes 6 seconds.

Before the command
------------------

``check-releases: PASS, 4 files equal the releases'``: the ECO stage's
DEF and GDS are still release 1.0's and the final ones release 1.1's. The
grade's final DEF, GDS and netlist equalled those of the working folder
(``5457f15a...``, ``3c6f4e87...``, ``d889029d...``), and its LEF equals
release 1.1's byte for byte. ``own-checks`` and ``grade-own-checks``
passed; the grade's lines::

    PASS  slvt_share: 904 of 42888 cells are SLVT (2.1%, limit 25%)
    PASS  signal pins: 204 pins, 204 shapes; 0 missing, 0 extra, 0 differ
    PASS  supply M7 pins: 2 pins, 30 shapes; 0 missing, 0 extra, 0 differ
    scan: PASS, 9 chains
    signal pins: 204 here, 204 in the reference
    M7 supply shapes: VDD 15 here, 15 in the reference, VSS 15 here, 15 in the reference
    obstructions: 11 of 11 layers cover the same area as in the reference
    check-views: PASS: ports, timing at SS and FF, ..., pins, M7 supplies and obstructions as in build/flow/views/smd_slice.lef
    PASS (c) straps: 418 of 418 same-net crossings of M8 with the block's M7 have V7, 30 of 30 strap pins reached, 0 cuts on a strap of the other net

The grade's models agreed with its routed block within +0.52 ps at SS and
+0.23 ps at FF over 776 values at each corner.

The three configurations
------------------------

::

    SIGNOFF PASS smd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_window: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

``smd_slice`` and ``smd_slice_window`` gave the figures of
`signoff_1_1_1.rst`_, and their rows of ``runs/signoff.csv`` did not change.
The grade::

    PASS  slack        36 of 36 items passed, 174 s
    PASS  bench        14 of 14 items passed, 421 s
    PASS  ir           2 of 2 items passed, 729 s
    PASS  drc          3 of 3 items passed, 711 s
    PASS  lvs          7 of 7 items passed, 186 s
    PASS  faults       11 of 11 items passed, 128 s
    figures: bench_grings_per_s=7.2029 bench_clean_latency_cycles=34 synth_cells=35888
        cell_area_um2=6604.6 wire_length_um=3.168e+05 power_mw=35.526 period_ns=0.833
        setup_slack_ns=0.056857 hold_slack_ns=0.008383

==============================  ===================  ===================
Figure                          Release 1.1.1        Grade
==============================  ===================  ===================
Period                          909 ps               833 ps
Setup at SS                     +82.0 ps             +56.9 ps
Hold at FF                      +8.7 ps              +8.4 ps
Throughput                      6.6007 rings/ns      7.2029 rings/ns
Clean latency                   34 cycles            34 cycles
Synthesized cells               33,590               35,888
Placed cells                    40,711               42,888
Wire                            312,577 um           316,797 um
Power on the workload           32.76 mW             35.53 mW
Static drop, worst rail         0.42%                0.48%
Clock skew at port registers    21.7 ps              19.0 ps
Clock slew                      27.1 ps              26.7 ps
DRC markers judged              0                    0
==============================  ===================  ===================

The grade's faults (a cell in its keep-out, an SLVT share over the cap,
a model arc moved, a pin moved by one M4 track in its LEF, its crossbar
parasitics removed, an APB output left out of reset, and the review rows'
RTL patches at 833 ps) each failed their check. The broken scan chain is
planted only at a release.

After the command
-----------------

The window configuration's reports gave release 1.1's lines. The grade's,
on its sign-off parasitics::

    read_data    4260     3920     9949     6531     5930     1687     1748     29767        371.0
    address      2287     3082     5726     4130     4062     1559     1154     19714        152.0
    FF      func   no_drivers  inputs    hold   7.8        scan_in[4]                                   g_lane[13].u_lane.offsets[94]$_DFFE_PP_/SI
    FF      func   no_drivers  internal  hold   8.4        g_lane[10].u_lane.read_value[34]$_DFF_P_/QN  g_lane[1].u_lane.read_value[35]$_DFF_P_/SI
    FF      func   drivers     inputs    hold   12.9       ring_frame[31]                               u_input.frame[31]$_DFFE_PP_/D
    FF      func   drivers     outputs   hold   37.3       u_rob.idx_value[25]$_DFF_P_/QN               idx_value[25]

``runs/signoff.csv`` gained the grade's 17 rows.

.. _signoff_1_1_1.rst: signoff_1_1_1.rst
