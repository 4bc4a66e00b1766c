Power and SRAM paths before the SRAM clock gate
================================================

Release 1.3 gates the clock of each of the eight ``fakeram_256x64`` SRAMs
with its chip enable, as an ECO on release 1.1's layout. An ``ICGx1`` cell
(``g_bank[N].u_bank.u_sram_clock_gate.u_icg``) is placed on the input of
the SRAM's leaf clock buffer ``sram_clock_buffer_N``, so the leaf still
drives the SRAM's ``clk`` pin. This record gives the figures of release
1.1's layout that the gate will move: the power by group, hold at the SRAM
inputs at FF, setup from the SRAM clock to the bank read register at SS,
the slew at the SRAM clock pins, and setup into ``ce_in``, which becomes
the gate's enable.

Runs
----

Sign-off judged release 1.1's final DEF, ``build/flow/final/smd_slice.def``
(SHA-256 ``3f8f2a81``, release 1.1's digest), in run ``base_power``::

    signoff run signoff/smd_slice_window.toml --only power,slack --out build/signoff/base_power -j 4

It passed both groups::

    PASS  slack        36 of 36 items passed, 312 s
    PASS  power        4 of 4 items passed, 463 s
    figures: power_mw=32.761 period_ns=0.909 setup_slack_ns=0.081967 hold_slack_ns=0.00871

The SRAM paths were timed on that run's parasitics with the new target
``make sram-paths`` (``scripts/sram_paths.mk``, ``scripts/sram_paths.tcl``),
which runs one session of the router for each of FF, SS and TT, in the
functional mode with the input drivers, and joins the tables::

    make sram-paths FLOW_THREADS=4 SRAM_PATHS_DEF=build/flow/final/smd_slice.def \
        SRAM_PATHS_RUN=build/signoff/base_power SRAM_PATHS_OUT=build/power_baseline

The target takes a corner's SPEF only if the run's ``report.json`` lists
the given DEF with the same digest, so ``SRAM_PATHS_DEF`` must be named as
the run's configuration names it. The full table, with one row for each
SRAM input pin, is ``build/power_baseline/sram_paths.txt``. The three SPEF
files of the run are the same extraction byte for byte, so the corners
differ in their Liberty files alone.

The target was seen to fail on bad inputs. With
``SRAM_PATHS_RUN=build/signoff/no_such_run`` it stops with
``signoff_parasitics: build/signoff/no_such_run/report.json is missing``.
Run by hand with a SPEF that does not exist, the script exits with 1 on
``sram_paths: build/signoff/base_power/parasitics/missing.spef is missing``,
and with a line naming an unknown port added to a copy of the SDC, it exits
with 1 on ``port 'ring_spare' not found``.

Power
-----

Sign-off's power check simulates the netlist on the testbench's
``workload`` test (seed 1, ``clk_core`` at 0.909 ns) without cell delays,
and annotates the toggle rate and time high of every pin, counted over the
whole test of 6854 ns (7539 ``clk_core`` cycles). It then computes the power
at TT on the TT SPEF. It writes the power of every instance to
``power/instances.tsv`` and the clock and register groups to
``power/clocks.log``. The groups below are summed from those two files and
equal the figures of the run's ``report.json`` (clock 2.337, sequential
4.600, combinational 1.077 and macro 24.748 mW).

=====================  =========  ========  =========  =======  ======  =====
Group                  Instances  Internal  Switching  Leakage  Total   Share
                                  (mW)      (mW)       (mW)     (mW)
=====================  =========  ========  =========  =======  ======  =====
SRAMs                  8          23.690    0.027      1.031    24.748  75.5%
Clock network          471        0.798     1.536      0.003    2.337   7.1%
Registers              8,568      4.430     0.144      0.026    4.600   14.0%
Other logic            367,802    0.380     0.649      0.048    1.077   3.3%
Total                  376,849    29.298    2.356      1.108    32.761  100%
=====================  =========  ========  =========  =======  ======  =====

The clock network counts every cell whose output carries a clock, which
includes the 21 existing clock gates and the eight SRAM leaf buffers. Of
the other cells, 336,130 are fill and tap cells, which draw nothing.

Each SRAM draws 3.091 to 3.104 mW. Of this, 2.959 mW is the internal power
of its ``clk`` pin (1.345 pJ on each of 2.2 x 10^9 edges per second, whether
``ce_in`` is high or not), 0.129 mW is leakage, 0.002 mW is the internal
power of its other inputs and 0.001 to 0.014 mW is the switching of its
outputs. The clock pins of the eight SRAMs thus take 23.67 mW, 72% of the
block. Leakage is 1.108 mW, of which the SRAMs draw 1.031 mW.

To split the SRAMs' power by pin, the steps of sign-off's power script were
repeated in a session of OpenROAD (``build/power_baseline/power_gated.tcl``,
log ``power_gated.log``): the same TT Liberty files and SRAM view, the run's
``layout/final.odb``, ``TT.spef``, ``power/ports.sdc`` and
``activity/activity.tcl``, then ``report_power``. Its total is 32.7607 mW
against sign-off's 32.7613 mW. With the SRAM ``clk`` pins held still, the
SRAMs draw 1.076 mW in all.

Saving from the gate
--------------------

The estimate for release 1.3 charges 2.96 mW to each SRAM clock and takes
a bank to read at most 23 times in 32 cycles on the dense workload. Gating
then saves 2.96 x 9/32 = 0.83 mW a bank, 6.66 mW for eight, and 32.76 mW
would fall to 26.1 mW. The arithmetic holds, but it does not describe the
activity that gave 32.76 mW.

In sign-off's activity, ``ce_in`` is high 22.94% of the time in banks 0 and
7 and 22.96% in the other six, about 1,730 of the 7,539 cycles in each bank.
The test spends its first 4,574 ns in reset and in loading the table over
APB, with every SRAM clocked and enabled only for the 46 words written.
The 600 dense frames then arrive one every 4 cycles, 2,400 cycles in all,
and 1,730 reads in 2,400 cycles is 0.72 a cycle, which is the 23 in 32 of
the estimate. The 6.66 mW
is therefore the saving while the dense workload runs, whereas 32.76 mW is
the mean over a test that is idle for two thirds of its length.

On sign-off's own activity, each SRAM clock is gated to the cycles with
``ce_in`` high. In the same OpenROAD session, the SRAM ``clk`` pins and both
pins of each ``sram_clock_buffer_N`` were given the toggle rate of
``clk_core`` times the bank's share of cycles with ``ce_in`` high, and half
that share as time high:

=========================================  ============  ============
Figure (TT, activity of ``base_power``)    Ungated (mW)  Gated (mW)
=========================================  ============  ============
Eight SRAMs                                24.748        6.509
Eight leaf buffers and their nets          0.140         0.032
Block                                      32.761        14.415
=========================================  ============  ============

The saving is 18.35 mW, close to three times the estimate's 6.6 mW, and the
block falls to about 14.4 mW. The eight new gates are not in this netlist.
Each ``ICGx1`` on a lane draws about 1.1 uW in the same run, so eight add
about 0.01 mW. Which of 14.4 mW and 26.1 mW describes release 1.3 depends
on the window that its power figure is taken over, not on the gate.

SRAM paths
----------

Slack is in ps, on the SPEF of ``base_power`` in the functional mode. The
``after`` figures will come from the same target on the ECO's layout.

In ``fakeram_256x64`` every input must hold for 50 ps after ``clk``. The
table gives the worst hold slack at FF of each pin group. The pins
``wd_in[63:42]`` are tied low and untimed.

====  ========  =======  =======  =======  ====================================
Bank  addr_in   we_in    wd_in    ce_in    Worst pin and startpoint
====  ========  =======  =======  =======  ====================================
0     +18.4     +60.2    +14.2    +32.4    ``wd_in[24]``, ``u_table_port.data_core[24]``
1     +19.0     +46.5    +44.9    +28.4    ``addr_in[3]``, ``g_bank[1].u_bank.address[3]``
2     +15.6     +53.2    +43.2    +22.2    ``addr_in[4]``, ``g_bank[2].u_bank.address[4]``
3     +13.4     +54.8    +34.5    +34.0    ``addr_in[6]``, ``g_bank[3].u_bank.address[6]``
4     +31.9     +45.2    +31.8    +36.8    ``wd_in[16]``, ``u_table_port.data_core[16]``
5     +17.2     +30.4    +18.9    +34.4    ``addr_in[1]``, ``g_bank[5].u_bank.address[1]``
6     +21.0     +30.6    +25.0    +42.8    ``addr_in[5]``, ``g_bank[6].u_bank.address[5]``
7     +22.2     +29.5    +27.0    +30.3    ``addr_in[4]``, ``g_bank[7].u_bank.address[4]``
====  ========  =======  =======  =======  ====================================

The gate delays the SRAM's clock, so its delay comes off every hold slack
above. The ``ICGx1_ASAP7_75t_L`` of ``g_lane[12]``, which drives 2.8 fF,
reads 14.3 ps from ``CLK`` to ``GCLK`` at FF (``report_dcalc``), or 15.0 ps
with the late derate of 5%. A delay of that size would take bank 3's
``addr_in[6]`` (+13.4 ps) and bank 0's ``wd_in[24]`` (+14.2 ps) below zero
and leave bank 2 within 1 ps. Hold at these pins is therefore the first
figure to read on the ECO's layout.

Setup at SS, worst path of each bank, and the slew at each SRAM ``clk``
pin at SS and TT:

====  =====================  ======================  ======================  ====================
Bank  ``clk`` to read        ``ce_in`` setup         ``clk`` slew at SS      ``clk`` slew at TT
      register setup                                 rise / fall             rise / fall
====  =====================  ======================  ======================  ====================
0     +576.5                 +408.6                  43.3 / 33.3             29.1 / 24.5
1     +562.5                 +413.4                  36.4 / 30.0             25.1 / 22.0
2     +592.3                 +370.6                  36.4 / 30.1             25.2 / 22.0
3     +580.5                 +437.8                  36.2 / 29.8             24.9 / 21.8
4     +593.5                 +396.7                  36.0 / 29.6             24.7 / 21.5
5     +592.7                 +467.0                  36.2 / 29.8             24.8 / 21.7
6     +584.9                 +385.9                  43.3 / 33.3             29.1 / 24.5
7     +583.6                 +491.3                  43.5 / 33.5             29.3 / 24.7
====  =====================  ======================  ======================  ====================

The read register paths end at ``g_bank[N].u_bank.read_data[*]``. No limit
applies to the slew at a ``clk`` pin, because the SRAM's Liberty gives the
pin no ``max_transition`` and the SDC sets no transition limit. The
library's ``default_max_transition`` of 227 ps bounds outputs only, and
every ``clk`` pin is well inside it.

The worst path into ``ce_in`` starts at the table port's command register
(``u_table_port.command_core[1]``, and ``address_core[10]`` for bank 0),
through ``table_enable``. The +200 ps of the crossbar address path ends at
the bank address registers, one register before ``ce_in``, and is not the
slack at ``ce_in``. The gate's enable check at ``ENA`` will see the same
paths with less time, since the gate's clock pin is ahead of the leaf
buffer. The table of the gates' ``ENA`` and ``SE`` checks at SS and FF
reads ``absent`` for all eight banks on this layout.

Not checked
-----------

- The gates' rows were tried only on a copy of the script that took the
  lane gates for them, since no layout with the SRAM gates exists yet. The
  stop on a count of SRAMs other than 8 was not tried.
- The gated power is an estimate on the ungated activity. Sign-off's own
  figure for release 1.3 needs a simulation of the ECO's netlist, which
  also counts the gates. The activity has no glitches, and the SRAM view is
  typical only.
- The sums by group (``build/power_baseline/breakdown.py``), the session
  that split and gated the power and the ``report_dcalc`` of the lane gate
  were scratch scripts, so their figures do not rebuild from committed
  files.
