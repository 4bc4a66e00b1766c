SRAM clock gates as an ECO on release 1.1
=========================================

The stage ``sram_gate`` (``flow_power/sram_gate.tcl``, ``make power-layout``
in ``build/power``) opens release 1.1's window stage and puts an ICGx1
(``g_bank[N].u_bank.u_sram_clock_gate.u_icg``) on the input of each SRAM's
leaf buffer ``sram_clock_buffer_N``. The gate's enable is the SRAM's
``ce_in`` net, found by walking back past any buffer on it (none had one),
and its test enable is the nearest ``scan_en`` branch of the same polarity
(0.9 to 24.2 um away). Each new cell goes on a run of abutting fillers
beside its target, and only those fillers are removed. The stage found all
seven blockages of M1 to M7 over the keep-out in place before it routed,
and fails if any signal wire lies over the keep-out.

Trials
------

All three trials below ran the stage on the same database with 4 threads.
The first legalized the gates with the release's ECO round, which removes
every filler and fills the rows again. The gates landed 0.27 to 2.43 um
from their buffers, but the refill renamed whole runs of fill (a cell in a
run shifts the parity of the two-site fillers after it), so about 200
fillers changed name. The stage now places each cell on fill itself and
replaces a filler that it covers in part by a one-site filler.

The second trial padded SRAM inputs under 8 ps of hold at FF, the margin
of the release's hold round. On the flow's extraction the gates took the
worst SRAM input from about +8.6 to +3.7 ps (bank 0 ``wd_in[24]``), and 8
buffers brought every SRAM input to +8.1 ps or more. Sign-off
(``--only slack,electrical,clocks,power,frozen``, run ``power_try1``) then
read +7.0 ps at bank 0's ``addr_in[5]``, which the flow read as +8.1 ps,
and up to 1.9 ps worse on other unpadded SRAM inputs. Hold passed, but with
1 ps beyond the 6 ps kept for flat timing. The margin was raised to 10 ps,
and the goal on added cells from 24 to 32, before the third trial, whose
layout is the one signed off.

Third trial (``build/power/logs/sram_gate.log``)::

    sram_gate: gated, ff setup WNS 271.5 ps, hold WNS 3.7 ps, SRAM inputs hold WNS 3.7 ps
    sram_gate: 8 gates and 16 hold buffers added, 120 fillers removed, 8 one-site fillers added
    sram_gate: final, ss setup WNS 70.9 ps, hold WNS 24.6 ps, SRAM inputs hold WNS 66.1 ps
    sram_gate: final, ff setup WNS 271.5 ps, hold WNS 9.1 ps, SRAM inputs hold WNS 10.5 ps
    Total          2285108          1673            0.07%             0 /  0 /  0

The 16 hold buffers are BUFx2, one on each SRAM input under 10 ps: six in
bank 0, five in bank 3, three in bank 2 and two in bank 5, each 2.3 to 3.8
um from its pin. The 120 removed fillers lie in 18 runs, 9 under each gate
beside its leaf buffer and 3 under each hold buffer beside its SRAM's pin
edge, listed by name in ``build/power/sram_gate/fill.rpt``. The stage and
``make power-layout POWER_BUILD_DIR=build/power_dev`` gave the same DEF
(``6df9b78d``) and GDS (``93a792d9``) twice.

Sign-off
--------

``signoff run signoff/smd_slice_power.toml -j 8`` on that layout (run
``power_whole1``) passed every check but ``record``, which had no row yet,
and failed ``equiv``, ``rtl``, ``drc``, ``lvs``, ``goals`` and ``faults`` only
on the rows of ``tb/pending`` that named them before they had run. The
frozen check::

    PASS  frozen       11 of 11 items passed
    cells_added=24 cells_moved=0 cells_removed=0 cells_resized=0 nets_rerouted=62

The frozen check counts no filler, so ``cells_removed`` is 0 with 120
fillers gone and the 8 one-site fillers are not among the cells added. A
probe (run ``probe_fill``) gave a copy of the configuration the exception
``except = ["FILLER_154_16*"]`` for the fill under bank 1's gate, with a
reason, and the check failed on it::

    fail listed: 1 frozen.except names that match no change: FILLER_154_16*

So the removed fill cannot be listed by region under ``except``, and the
fill report of the stage stands in for that list.

Before and after
----------------

Before is release 1.1's layout on the parasitics of ``base_power``
(``runs/power_baseline.rst``), after is the ECO's layout on those of
``power_whole1``, both from ``make sram-paths``. Slack in ps.

=====================================================  =================  =================
Figure                                                 Release 1.1        Release 1.3
=====================================================  =================  =================
Power on the workload (TT)                             32.76 mW           14.43 mW
SRAMs                                                  24.75 mW           6.51 mW
Clock network                                          2.34 mW            2.24 mW
Registers                                              4.60 mW            4.60 mW
Other logic                                            1.08 mW            1.08 mW
Leakage (in the groups above)                          1.108 mW           1.108 mW
Setup at SS                                            +82.0              +82.0
Hold at FF, register to register                       +8.7               +8.9
Worst SRAM input hold at FF                            +13.4 (bank 3)     +9.1 (bank 5)
SRAM ``clk`` to bank read register, setup at SS        +562.5 to 593.5    +546.3 to 575.3
Setup into ``ce_in`` at SS                             +370.6 to 491.3    +387.3 to 505.8
Gate enable (``ENA``) setup at SS                      none               +316.8 to 437.3
Gate enable (``ENA``) hold at FF                       none               +118.2 to 131.4
SRAM ``clk`` slew at SS, rise (worst)                  43.5 ps            43.4 ps
SRAM ``clk`` slew at TT, rise (worst)                  29.3 ps            29.2 ps
Hold at FF, inputs without drivers                     +9.9               +9.8
Crossbar read data, length and slack                   44,894 um, +404.5  44,894 um, +404.5
Crossbar address, length and slack                     20,072 um, +200.2  20,072 um, +200.9
Clock skew at the port registers                       21.7 ps            25.6 ps
=====================================================  =================  =================

The worst SRAM input hold at FF by bank, after: +15.3, +10.8, +9.5,
+12.6, +22.0, +9.1, +10.5 and +10.4 ps for banks 0 to 7. The gate's test
enable reads as untimed, because sign-off's modes and the report hold
``scan_en`` constant. Power falls by 18.3 mW rather than the 6.6 mW of the
dense-traffic estimate, because sign-off's workload is idle for two thirds
of its cycles, as ``runs/power_baseline.rst`` explains. The saving is what
the kit's SRAM view charges for an idle clock edge.

Not checked
-----------

- The stage's hold margin rests on the flow's extraction, which read these
  pins up to 2 ps better than sign-off's. The result is judged by sign-off.
- ``SE`` of the gates is not timed, like every other ``scan_en`` load.
- The SRAM view is typical only, so every SRAM figure is an estimate.
