Layout of the 1.2 GHz grade
===========================

The grade was built from the committed RTL with ``make grade-layout``, in
``build/grade`` on 4 threads, and judged by sign-off on its own extraction.
It met every target of the grade with release 1.1's stage scripts after
placement, run at 833 ps. The grade has scripts of its own only for the
floorplan and the power grid.

Flow
----

Synthesis takes the grade's SDC (``constraints/smd_slice_1g2.sdc``, 833 ps).
At the release's medium effort the estimate missed 833 ps by 5 ps, on the
input stage's prefix sums (``u_input.frame[0]`` to ``u_input.sum_before[89]``).
High effort met it with 4 ps to spare:

==========================  =============  =============
Synthesis at 833 ps         Medium effort  High effort
==========================  =============  =============
Cells                       33,242         35,888
Cell area (um2)             5,276.1        5,272.7
SLVT share                  6.9%           7.0%
Estimated slack (ps)        -5             +4
==========================  =============  =============

The grade therefore synthesizes at high effort. Every layout stage after
synthesis is release 1.1's script, read through a link in ``flow_1g2/``
with the grade's settings, except two:

- The floorplan keeps release 1.1's die and core (150.498 x 157.680 um)
  instead of sizing the core from the netlist, places the pins from
  ``flow_1g2/pins.tcl``, which holds release 1.1's pins, and blocks M1 to
  M7 over the keep-out.
- The power grid cuts every strap 0.1 um clear of the keep-out, with its
  vias and the M7 supply pins, as release 1.1's window stage did on the
  routed layout.

The SRAMs, the keep-out, the rows and the taps come out of the floorplan
where release 1.1 has them. The ECO stage is the last stage, and no window
stage follows it.

Supply grid
-----------

The first build (run ``grade_route``, final DEF ``4f619dc4...``) drew the
grid with M1 to M7 already blocked. pdngen then trimmed each strap that an
obstruction cut back to its last via, so the M6 straps ended 0.53 um and
two M5 straps 2.4 um short of the keep-out, and only the M7 straps reached
the cut at 0.1 um::

    power_grid: VDD has 2 straps cut (M7 M7) and 0 vias removed
    power_grid: VSS has 2 straps cut (M7 M7) and 0 vias removed

The grid script now lifts the M6 and M7 obstructions while pdngen runs,
cuts the straps, vias and pins 0.1 um clear of the keep-out, and blocks the
two layers again. It then cuts the same straps as release 1.1's window
stage::

    power_grid: VDD has 6 straps cut (M5 M5 M6 M6 M6 M7) and 5 vias removed
    power_grid: VSS has 3 straps cut (M6 M6 M7) and 2 vias removed
    power_grid: 2 obstructions over the keep-out restored

Every one of the 56,721 special wires and vias of the grade's grid now
equals release 1.1's. The new grid changed the placement, and with it the
figures below:

=====================================  ==================  ==================
Figure                                 ``grade_route``     ``grade_layout``
=====================================  ==================  ==================
Setup WNS, SS (sign-off)               +72.8 ps            +56.9 ps
Hold WNS, FF (sign-off)                +8.0 ps             +8.4 ps
Input without a driver, FF hold        +7.1 ps             +7.8 ps
Placed cells                           43,009              42,888
SLVT share (``grade-check-layout``)    5.6%                2.1%
Worst static drop                      0.43%               0.48%
Power, workload                        35.5 mW             35.5 mW
=====================================  ==================  ==================

Stages
------

Setup is at SS and hold at FF, on the flow's own estimate or extraction,
for the final layout. Release 1.1's setup at 909 ps is given beside it.

=================  ==============  ==============  ===========  ===========================
Stage              Setup, grade    Setup, release  Hold, grade  Notes
                   at 833 (ps)     at 909 (ps)     (ps)
=================  ==============  ==============  ===========  ===========================
Placement          +45.9           +87.4           (ideal)      38,285 cells, SLVT 1.8%,
                                                                no overflow
Clock tree         +33.0           +71.8           +9.2         -56.1 before repair,
                                                                2,703 hold buffers
Global route       +42.3           +66.2           +10.4        no overflow, 19.7% of the
                                                                tracks, 1,032 hold buffers
Detailed route     +46.4           +70.0           +8.0         0 violations
Hold ECO           +46.4           +70.0           +9.2         21 buffers, inputs without
                                                                drivers from -1.2 to +8.2
Timing ECO         +46.4           +70.0           +9.2         nothing to repair
=================  ==============  ==============  ===========  ===========================

The flow from synthesis to GDS takes about two minutes. Two builds in
different folders gave the same final DEF (``5457f15a...``), netlist and
GDS.

Sign-off
--------

``signoff run signoff/smd_slice_1g2.toml --only slack,electrical --out
build/signoff/grade_layout -j 4``::

    PASS  electrical   13 of 13 items passed, 258 s
    PASS  slack        36 of 36 items passed, 258 s
    figures: period_ns=0.833 setup_slack_ns=0.056857 hold_slack_ns=0.008383

The worst setup path at SS is still the input stage's prefix sum
(``u_input.frame[1]`` to ``u_input.sum_before[88]``), and the worst hold
path at FF a scan hop between two lanes' ``read_value`` registers. Scan
shift gave +427 ps of setup at SS and the same hold.

The layout, deck, logic and constraint groups ran as
``build/signoff/grade_layout_decks``, and the testbench at 833 ps as
``build/signoff/grade_bench``::

    PASS  size equiv rtl structure crossings placement macros grid routing
          power ir drc lvs corners parasitics clocks sdc constrained exceptions
    N/A   antenna      the kit has no antenna rules
    figures: placed_cells=42888 power_mw=35.526 ir_drop_pct=0.478 drc_violations=0
        clock_latency_ns=0.202 clock_skew_ns=0.019 utilisation_pct=51.9
    PASS  design       14 of 14 items passed
    PASS  bench        14 of 14 items passed
    figures: bench_grings_per_s=7.2029 bench_clean_latency_cycles=34

The goals check of the decks run failed only for the two bench figures,
which that run did not measure and the bench run gave. The worst drop is
3.34 mV on VDD at ``sram_clock_buffer_0``.

Paths by kind
-------------

``make grade-paths GRADE_PATHS_RUN=build/signoff/grade_layout`` on that
run's SPEF, against the same report on release 1.1's layout in
`grade_baseline.rst`_. Setup is at SS with the input drivers, hold at FF,
both in functional mode.

===================================  ==============  ==============  ==============  ==============
Paths                                Setup, 1.1's    Setup, grade    Hold, 1.1's     Hold, grade
                                     layout (ps)     (ps)            layout (ps)     (ps)
===================================  ==============  ==============  ==============  ==============
Input port to register, driver       +73.0           +79.7           +15.6           +12.9
Input port to register, no driver    +95.4           +100.8          +9.9            +7.8
Register to register                 +5.7            +55.6           +8.7            +8.4
Register to output port              +64.9           +107.1          +38.4           +37.3
Crossbar address                     +124.2          +152.0          +47.6           +48.9
Crossbar read data                   +328.5          +371.0          +41.9           +39.6
Clock-gate enables                   +78.1           +168.0          +99.7           +107.1
Grant loop (bank grant to advance)   +76.8           +108.1          +36.2           +36.6
===================================  ==============  ==============  ==============  ==============

Register-to-register hold at FF keeps 2.4 ps beyond the 6 ps held back for
flat timing at the top, against 2.7 ps at release 1.1. The worst input
without a driver is ``scan_in[4]`` at +7.8 ps, in both modes. The clock-gate
enables are timed by the integrated gate's own setup and hold checks, and
sign-off's slack list gives the same worst ends (``g_lane[15]``'s gate at
+167.7 ps of setup at SS, ``u_table_port``'s at +109.9 ps of hold at FF).
The grant loop closes in one cycle with 108 ps to spare, so the arbiter
needed no placement or threshold of its own.

================================  ==================  ==================
Figure                            Release 1.1         Grade
================================  ==================  ==================
Placed cells                      40,711              42,888
SLVT share (``check-layout``)     2.4%                2.1%
Power, workload                   32.8 mW at 1.1 GHz  35.5 mW at 1.2 GHz
Worst static drop                 0.42%               0.48%
Mean clock latency, skew          199 ps, 21.7 ps     202 ps, 19.0 ps
Global-route overflow, DRC        0, 0                0, 0
================================  ==================  ==================

Pins and keep-out
-----------------

``make grade-check-pins`` compares the final DEF's pins with release 1.1's::

    PASS  signal pins: 204 pins, 204 shapes; 0 missing, 0 extra, 0 differ
    PASS  supply M7 pins: 2 pins, 30 shapes; 0 missing, 0 extra, 0 differ

A copy of the DEF with ``ring_valid`` moved up by 0.144 um failed it::

    FAIL  signal pins: 204 pins, 204 shapes; 0 missing, 0 extra, 1 differ
          ring_valid: [('M4', 0, 60432, 84, 60456)] against [('M4', 0, 60288, 84, 60312)]

The grade's signal pins are FIXED where release 1.1's are PLACED. The
abstract of ``make grade-views`` has the same 206 pins as release 1.1's
and the same size, with the same rectangles in each pin. No signal or
supply shape of the final DEF lies over the keep-out on any layer, and
``make grade-check-layout`` passed.

Not checked here
----------------

Coverage, mutants, the gate-level simulation and the planted faults were
not run, and neither was the whole sign-off in one run. The project's own
checks of the scan chains, the views and the top trial are in their own
record. Figures through the SRAMs rest on their typical-only view.

.. _grade_baseline.rst: grade_baseline.rst
