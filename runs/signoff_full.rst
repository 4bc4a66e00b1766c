Whole sign-off at 20 lanes
==========================

This run took the frozen RTL at 20 lanes through ``make layout`` and then the
sign-off command whole, in both modes (``func``, ``shift``) at SS, TT and FF,
with ``--record``. It was made from commit ``b9ceda9`` and gave
SIGNOFF PASS. The figures went into ``runs/signoff.csv`` with the next
commit. The same commit passed ``make ci`` from a clean clone with an empty
``HOME``, and the project's own checks (``make own-checks``) passed on the
same layout.

``make signoff`` was then run from a clean clone of commit ``d76dd1e``, in
an empty build folder. It rebuilt synthesis to GDS and the views, ran the
project's own checks, which all passed, and the command gave
``SIGNOFF PASS smd_slice: 29 passed``, with ``record`` comparing every
figure within its tolerance of ``runs/signoff.csv``. The layout came out
the same: the same slack at every stage and the same crossbar figures.

An earlier whole run on the same layout, before the crossing entries, the
list of unread APB inputs and the last bench fixes, failed on six checks:
``structure`` (``paddr[1:0]`` and ``pprot`` unread), ``crossings`` (164
crossings with no entry), ``bench``, ``gatesim`` and ``mutants`` (a run of
the bench that was being changed at the time failed on ``runstop``) and
``record`` (no row yet). Each entry now carries its scheme and reason, and
``crossings`` passes 9 of 9 items, the ``BOUND`` copy among them as a
qualified crossing.

Report
------

::

    PASS  structure    7 of 7 items passed
    PASS  crossings    9 of 9 items passed
    PASS  slack        36 of 36 items passed
    PASS  clocks       16 of 16 items passed
    PASS  bench        14 of 14 items passed
    PASS  gatesim      20 of 20 items passed
    PASS  mutants      2 of 2 items passed
    PASS  ir           2 of 2 items passed
    PASS  drc          3 of 3 items passed
    PASS  lvs          7 of 7 items passed
    setup/func/SS   0.081967 ns, u_input.frame[11] to u_input.sum_before[88]
    hold/func/FF    0.007601 ns, scan_in[8] to u_regs.prdata[19]/SI
    port_skew/func/SS/clk_core  0.005749 ns (at most 0.04545)
    slew/func/TT    26.945 ps (at most 60)
    drop/VDD        0.42457 % (at most 3), drop/VSS 0.36414 %
    SIGNOFF PASS smd_slice: 28 passed; not applicable: frozen, antenna,
        rebuilt, levels, faults, record

Figures
-------

=================================  ==================================
Figure                             Value
=================================  ==================================
Setup slack, SS                    +82.0 ps
Hold slack, FF                     +7.6 ps
Clock skew, register pins          21.7 ps
Mean clock latency, SS             199 ps
Clock slew at TT                   26.9 ps
Placed cells (no fill or taps)     40,708
Cell area                          6,620 um2
Utilization (cells, taps, SRAMs)   52.0%
Die                                154.818 x 162.000 um
Wire length                        312,023 um, 0 router markers
Power, workload at TT              32.8 mW, of which SRAMs 24.7 mW
Static drop                        0.42% VDD, 0.36% VSS
=================================  ==================================

The SRAMs draw 24.7 mW together on the workload, 3.1 mW each from their
Liberty view, above the 1.5 mW per SRAM that the requirements assume, so
no ``power.macro_mw`` is added. The SRAM view is typical only, so the
timing through the SRAMs, their power and the drop are estimates.

Notes and what was not checked
------------------------------

* The kit has no antenna rules, so the antenna check does not apply.
* The DRC deck ran on 55 of the die's 272 windows, as the command draws
  them, and 26,596 markers in 13 rules that stock blocks break too were not
  judged.
* LVS traced metal and vias to the cells' pins. ASAP7 has no device
  extraction deck, and the SRAMs are black boxes with their LEF pins.
* Glitch power is left out, because the activity comes from a run without
  cell delays.
* One mutant survives: ``u_table_port.step[0]`` stuck at 1 in
  ``step == STEP_TAKE``. It makes the table port capture the SRAM word one
  cycle early as well, and the capture in the following cycle overwrites
  it before anything reads ``data_core``, so no test at the ports can see
  it. The command could not prove that in its time limit.
* Hold at FF is 7.6 ps. Flat timing inside the top can lose 4 to 6 ps, so
  the margin is small.
