Clock tree without skew and slew bounds
=======================================

The clock-tree stage first called the tree builder with a skew bound of
25 ps and a slew aim of 45 ps. Those two options belong to the router alone,
and the layout scripts keep to OpenROAD's commands, so they were dropped.
Without them the tree builder aims at the slew that the libraries give
(32.6 ps at the registers) and balances the tree by itself::

    [INFO CTS-0901]  Latency 203.2 - 215.6 ps, skew 12.4 ps, largest slew at a register 39.0 ps, wire 14573 um

The layout was rebuilt from the same placement of RTL 2 with the hold
repair in its new place (`route_hold_order.rst`_), and sign-off ran its
timing, layout and deck groups on it.

======================================  ===============  ===============
Same placement, RTL 2                   With the bounds  Without them
======================================  ===============  ===============
``clk_core`` latency as built (ps)      219 to 226       203 to 216
``clk_core`` skew as built (ps)         6.4              12.4
Hold buffers at CTS                     2,198            2,060
Hold buffers at global route            1,016            953
Detailed route, setup WNS at SS (ps)    +67.5            +67.5
Detailed route, hold WNS at FF (ps)     +7.3             +8.2
Sign-off, setup slack (ps)              +72.9            +73.6
Sign-off, hold slack (ps)               +7.1             +8.0
Sign-off, port register skew (ps)       5.5              5.5
Sign-off, clock slew at TT (ps)         30.6             27.7
Sign-off, cell area (um2)               5,390.0          5,372.0
======================================  ===============  ===============

The looser tree costs nothing that sign-off measures, and it saves 200 hold
buffers. The worst paths are where they were: setup in the input stage's
prefix sum, ``u_input.frame[8]`` to ``u_input.sum_before[89]``, and hold on
the ``pclk`` chain's scan input into ``u_regs.prdata[27]``.

Sign-off on this layout
-----------------------

::

    PASS  routing      6 of 6 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  lvs          7 of 7 items passed
    PASS  drc          3 of 3 items passed
            note: the deck ran on 48 of the die's 240 windows; --seed draws others
            note: 23995 markers lie in 13 rules that stock blocks break too, and are not judged
    figures: ... cell_area_um2=5372 wire_length_um=2.5594e+05 ... setup_slack_ns=0.073647 hold_slack_ns=0.007953

Every group that ran passed but ``macros``, ``power`` and ``ir``, which need
the RTL listed in ``design.json``. The project's own checks on the same
layout:

===================  =====================================================
Check                Result
===================  =====================================================
``check-layout``     keep-out clear of 338,611 instances and 376,450 wire
                     segments, SLVT 2.6% of 33,156 cells, no overflow
                     (17.7% of the tracks used), clock report at SS and FF
``crossbar-report``  read data 37,547 um over 3,725 nets, +429.8 ps at SS.
                     Addresses 14,738 um over 1,864 nets, +240.2 ps
``scan-sim``         9 chains of 874, 875 and 108 flops, every bit through
``views``            SS and FF models, LEF, SDC and SPEF written
===================  =====================================================

The DRC deck ran on a fifth of the die, as sign-off does on a die this
large, so the other windows are unchecked.

.. _route_hold_order.rst: route_hold_order.rst
