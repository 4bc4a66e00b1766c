First route
===========

The placed design of RTL 2 (LANES 16, 26,955 synthesized cells, the
``synthesis_derate`` run at 10%) was taken from the clock tree to the GDS
with ``make layout``, and then through ``make check-layout``,
``crossbar-report``, ``views`` and ``scan-sim``. The back half took under a
minute on 4 threads. Sign-off ran its timing and layout groups on the result
in 9 minutes.

SRAM clock pins
---------------

The SRAM clock pins are taken off ``clk_core`` before the tree is built and
hung on the register tree after it. On RTL 1 the first try connected each pin
straight to the nearest leaf net of the tree. Bank 1 has no register leaf
nearby, so its pin ended 79 um from the leaf buffer and its clock came
77 ps after the latest register::

    cts: g_bank\[1\].u_bank.u_sram.u_ram clock on clknet_leaf_23_clk_core, driver 79.3 um away
      190.9         network latency g_lane[5].u_lane.result_value[3]$_DFF_P_/CLK
              307.6 network latency g_bank[1].u_bank.u_sram.u_ram/clk

Each SRAM now gets a leaf buffer of its own beside its pin, fed from the net
that feeds the nearest leaf buffer, so the SRAM sits at the same depth of the
tree as the registers. For comparison, the same placement was also built with
the pins left on the net, which this tree builder balanced with the
registers instead of giving them a tree of their own.

=============================================  ==============  ====================  ============
SRAM clock, RTL 1 placement                    SRAM latency,   Hold WNS before       Hold buffers
                                               SS (ps)         repair, SS / FF (ps)  at CTS
=============================================  ==============  ====================  ============
Straight onto the nearest leaf net             up to 308       -38.8 / -43.4         2,424
Own leaf buffer beside the pin (kept)          226 to 266      -23.2 / -24.5         2,096
Left on the net through the tree builder       226 to 238      -2.5 / -14.6          not repaired
=============================================  ==============  ====================  ============

The registers' latency is 191 to 252 ps at SS. The kept scheme leaves the
SRAMs up to 14 ps later than the latest register, which costs hold into the
SRAM inputs. It does not depend on what the tree builder does with macros.

Constraints after the tree
--------------------------

Once the tree is built, the SDC is read again, so that the port budgets take
the register tree's mean arrival as their reference pin. The router's
``check_setup`` then lists the five APB inputs that no logic reads
(``paddr[1:0]`` and ``pprot[2:0]``) as unconstrained endpoints. OpenROAD's
own ``check_setup`` on the same SDC and placement does not. The flow's
``check_constraints`` fails the clock-tree stage on them, so these runs used
a copy of ``flow/common.tcl`` that skips input ports with no load. The change
belongs in the shared procedure.

Results
-------

::

    cts: after the tree, ss setup WNS 56.2 ps, TNS 0.0 ps, hold WNS -4.2 ps
    cts: after the tree, ff setup WNS 247.3 ps, TNS 0.0 ps, hold WNS -17.3 ps
    cts: ss setup WNS 59.2 ps, TNS 0.0 ps, hold WNS 20.9 ps
    cts: ff setup WNS 252.6 ps, TNS 0.0 ps, hold WNS 9.9 ps
    Total          2511743        461489           18.37%             0 /  0 /  0
    detail_route: 0 violations left
    detail_route: ss setup WNS 66.5 ps, TNS 0.0 ps, hold WNS 21.3 ps
    detail_route: ff setup WNS 277.1 ps, TNS 0.0 ps, hold WNS 4.6 ps
    finish: every row is filled
    finish: no routing violation and no antenna violation
    eco: before the round, setup WNS 66.5 / 277.1 ps, hold WNS 21.3 / 4.6 ps (SS / FF), ...

The tree of ``clk_core`` has 6,996 sinks and 460 buffers, with 219 to 226 ps
of latency and 6 ps of skew as built, and that of ``pclk`` 108 sinks at
95 ps. The lane clock gates see the clock about 127 ps before the registers,
which is the gating check's figure, not register skew. The global route ended
with no overflow and 18% of the tracks used, its tightest gcell (95% of what
detailed routing can fill) north-east of the keep-out, at the crossbar.
Detailed routing cleared 2,942 markers in six passes. The ECO found nothing to repair and passed the layout
through.

Sign-off on this layout, timing and layout groups:

::

    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  routing      6 of 6 items passed
    figures: ... setup_slack_ns=0.072194 hold_slack_ns=0.003335 ...

The worst hold path is the table write data into bank 1,
``u_table_port.data_core[33]`` to ``g_bank[1].u_bank.u_sram.u_ram/wd_in[33]``
at FF, 3.3 ps. That margin was too thin for flat timing at the top, which
led to `route_hold_order.rst`_. ``macros``, ``power`` and ``ir`` could not
run, because ``design.json`` lists no RTL files.

Checks seen to fail
-------------------

==========================================================  ==============================================
Broken input                                                What stopped it
==========================================================  ==============================================
A buffer moved into the keep-out and an M3 wire across it   check_layout: FAIL keepout_cells, keepout_wires
Keep-out blockages moved to 72% of the width                check_layout: FAIL keepout_place
Two of three LVT cells renamed to SLVT in the DEF           check_layout: FAIL slvt_share (67.3%)
Overflow of 5 written into the congestion table             check_layout: FAIL global_route_overflow
A log without a congestion table                            check_layout: global route cannot be measured
Clock report without the FF corner                          check_layout: FAIL clock_report, missing FF
One SI pin of chain 3 tied to its own D in the netlist      scan-sim: chain 3 FAIL, 116 of 257 bits wrong
Four buffers moved by two sites on the routed layout        drt::check_drc: 18 markers, counted by finish
Fill left out of the finish stage                           finish: 32,068 um of the rows is left empty
Crossbar report on a layout without its SPEF                crossbar: the routed wires have no parasitics
Crossbar patterns on escaped instance names                 crossbar: no registers for read_data
GDS merge without the SLVT cell layouts                     merge_gds: no layout for 62 cells
Timing ECO told to pad hold to 10 ps                        eco: 845 buffers, 1,932 nets routed again,
                                                            0 markers, hold at FF 13.4 ps
==========================================================  ==============================================

The last row is no failure but the ECO round run once on a layout that met
timing, to see the round work: only the new and resized cells moved
(93 um2), and the detailed route ended clean.

The first scan simulation failed every chain. The testbench kept its bits in
an unpacked array of queues, which the simulator did not fill; fixed-size
arrays mended it.

Not checked
-----------

DRC and LVS of the GDS, the function, logic and project groups of sign-off,
and the SPEF path of the ECO, since sign-off found nothing to repair.

.. _route_hold_order.rst: route_hold_order.rst
