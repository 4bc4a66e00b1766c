Route at 20 lanes
=================

LANES went to 20, the count nearest the planned 50,000 placed cells, and the
RTL was committed with the APB outputs registered again (RTL 3 in the table).
Synthesis gave 31,553 cells (8,568 flops, 21 clock gates) and the floorplan
a core of 150.498 x 157.680 um. The placed design, 36,553 cells at +87.4 ps
with ideal clocks, went through ``make layout`` unchanged from
`route_plain_cts.rst`_, then through every check of the project's own and
sign-off's timing, layout and deck groups.

Stages
------

=================  ========  =================  ================  ===========
Stage              Wall (s)  Setup WNS, SS      Hold WNS, FF      Notes
                             (ps)               (ps)
=================  ========  =================  ================  ===========
Clock tree         19.4      +71.8              +10.0             2,542 hold
                                                                  buffers
Global route       11.8      +66.2              +10.0             no overflow,
                                                                  1,018 hold
                                                                  buffers
Detailed route     13.7      +70.0              +7.8              0 markers
Fill and checks    3.7       \                  \                 332,651
                                                                  fill cells
Timing ECO         7.9       +70.0              +7.8              nothing to
                                                                  repair
GDS merge          8         \                  \                 \
=================  ========  =================  ================  ===========

Times are on 4 threads, timing from the flow's own estimates up to the
global route and its own extraction after that. The tree of ``clk_core``
has 8,460 sinks and 436 buffers, with 210 to 223 ps of latency and 13 ps of
skew as built. The global route used 19.3% of the tracks, its tightest gcell
(96% of what detailed routing can fill) east of the keep-out at the
crossbar. Detailed routing cleared the 3,323 markers of its first pass.

Sign-off
--------

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    PASS  power        4 of 4 items passed
    PASS  ir           2 of 2 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
    figures: die_area_um2=25081 core_area_um2=23731 cell_area_um2=6620.2 wire_length_um=3.1202e+05
        power_mw=32.773 period_ns=0.909 setup_slack_ns=0.081967 hold_slack_ns=0.007601
    SIGNOFF PARTIAL smd_slice-route (not signed off): 16 passed; not applicable: antenna; ...

Every check of the three groups passed. The worst setup path is again the
input stage's prefix sum, ``u_input.frame[11]`` to ``u_input.sum_before[88]``,
and the worst hold path the ``pclk`` chain's scan input into
``u_regs.prdata[19]`` at FF. Port registers sit within 5.7 ps of the mean
clock arrival, clock slew at TT is 26.9 ps, and the static drop is 0.42% on
VDD and 0.36% on VSS, with the SRAMs' power an estimate.

The project's own checks:

===================  =====================================================
Check                Result
===================  =====================================================
``check-layout``     keep-out clear of 376,855 instances and 465,867 wire
                     segments, SLVT 2.4% of 40,708 cells, no overflow,
                     clock report at SS and FF
``crossbar-report``  read data 44,894 um over 4,237 nets, +396.8 ps at SS.
                     Addresses 19,892 um over 2,333 nets, +186.2 ps
``scan-sim``         8 chains of 1,057 or 1,058 flops and one of 108, every
                     bit through
``views``            SS and FF models, LEF, SDC and SPEF written
===================  =====================================================

Of the crossbar's read data, 39% runs on M6 and M7 and 7% on M2. In the
views' sessions, which leave out the input drivers, hold at FF reads
-1.4 ps on a scan input path, which the top's own driver then settles.

Not checked
-----------

The function and logic groups of sign-off, which other work covers, and
the ECO's repair round on sign-off's parasitics, since nothing failed. The
DRC deck ran on 55 of the die's 272 windows.

.. _route_plain_cts.rst: route_plain_cts.rst
