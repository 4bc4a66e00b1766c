Own checks of the 1.2 GHz grade
===============================

The grade ``smd_slice_1g2`` is the same RTL laid out again for 833 ps in
``build/grade``, on release 1.1's die, pin plan and keep-out. Its own checks
are the release's scripts run on the grade's build by
``tools/grade_checks.mk``, and ``make grade-own-checks`` runs them all, with
``grade-check-layout`` and ``grade-check-pins`` of the grade's flow and the
four-state run. The four-state run (``make xcheck``) is on the RTL, which
the grade shares with the release, so it is one run for both.

The checks ran on the grade's layout with release 1.1's supply grid
(final DEF ``5457f15a...``), whose ECO stage is the grade's final database,
and on its views. They had run once before on the layout before that grid
(``4f619dc4...``) with the same verdicts. The crossbar and hold reports
read the parasitics of a run of sign-off's timing groups on that DEF::

    signoff run signoff/smd_slice_1g2.toml --only slack,electrical --out build/signoff/grade_checks -j 4

    PASS  electrical   13 of 13 items passed, 252 s
    PASS  slack        36 of 36 items passed, 252 s
    figures: period_ns=0.833 setup_slack_ns=0.056857 hold_slack_ns=0.008383

They were run with ``GRADE_SIGNOFF_REPORT=build/signoff/grade_checks/report.json``.
Without that setting they read the report of the whole run in
``build/signoff/smd_slice_1g2``. The grade's layout was marked old so that
no stage could run again::

    make -o build/grade/place/smd_slice.odb -o build/grade/eco/smd_slice.odb -o build/grade/final/smd_slice.gds \
        grade-own-checks GRADE_SIGNOFF_REPORT=build/signoff/grade_checks/report.json

It ended with ``grade-own-checks: every check passed`` after 173 s.

Results
-------

=====================  ===================================================  =======
Target                 Result                                               Verdict
=====================  ===================================================  =======
grade-check-floorplan  45.89% at the floorplan, 8 clk_core chains of 1057   pass
                       and 1058 flops and 108 flops in pclk
grade-check-layout     904 of 42888 cells SLVT (2.1%), keep-out empty,      pass
                       overflow 0
grade-check-pins       204 signal pins and 30 M7 supply shapes as in        pass
                       1.1's final DEF
grade-scan-sim         all 9 chains shift                                   pass
xcheck                 no control output unknown after reset                pass
grade-check-views      776 values at each corner, within +0.52 ps at SS     pass
                       and +0.23 ps at FF, LEF as 1.1's
grade-top-trial        0 violations, 418 of 418 V7, 8 of 8 monitor nets     pass
                       from M8
grade-crossbar-report  read data 29,767 um, +371.0 ps, address 19,714 um,   written
                       +152.0 ps
grade-hold-report      +8.4 ps at FF register to register, +7.8 ps at the   written
                       inputs without drivers
=====================  ===================================================  =======

The top trial on the grade's views wrote a routed top whose DEF equals
that of the trial on release 1.1's views byte for byte, so a top routed for
1.1 takes the grade's views unchanged::

    PASS (c) straps: 418 of 418 same-net crossings of M8 with the block's M7 have V7, 30 of 30 strap pins reached, 0 cuts on a strap of the other net
    PASS (d) keep-out entry: 8 of 8 monitor nets enter from M8 by V7 inside the keep-out, with no shape below M8 across its edge
    check: PASS

Views against release 1.1
-------------------------

``scripts/check_views.py`` takes a reference abstract with
``--reference-lef``, and ``grade-check-views`` gives it release 1.1's
``build/flow/views/smd_slice.lef``. It compares the outline, every signal
pin by name, direction, layer and rectangle, the rectangles of the ``VDD``
and ``VSS`` pins on M7, and the obstructed area of each layer. The supplies
are compared rectangle by rectangle, because the top's V7 land where its M8
crosses these straps, and a strap that is moved, shortened or cut elsewhere
breaks a top made for 1.1. The obstructions take in the keep-out opening
and the rings around the pins::

    == Against the reference abstract build/flow/views/smd_slice.lef
    signal pins: 204 here, 204 in the reference
    M7 supply shapes: VDD 15 here, 15 in the reference, VSS 15 here, 15 in the reference
    obstructions: 11 of 11 layers cover the same area as in the reference

The grade's LEF equals release 1.1's byte for byte.

A copy of the grade's LEF with ``ring_valid`` moved by one M4 track (0.048
um) along the west edge (``tests/faults/damage_view.py --lef-pin ring_valid
--move-um 0.048``) failed the comparison. The LEF's own check against the
DEF fails on it too, so the pin was also moved in a copy of the reference,
which leaves the grade's views consistent. Each case ran on a scratch
copy. The grade's own copy also failed ``[lef pins]``, and each copy of
the reference failed on the line below alone::

    grade LEF, ring_valid moved:
    FAIL [reference pins] ring_valid: here M4 (0 60.336 0.084 60.36); in the reference M4 (0 60.288 0.084 60.312)
    reference, ring_valid moved:
    FAIL [reference pins] ring_valid: here M4 (0 60.288 0.084 60.312); in the reference M4 (0 60.336 0.084 60.36)
    reference, a VDD strap ending at 73.2 um instead of 73.34 um:
    FAIL [reference supplies] VDD: 15 M7 shapes here, 15 in the reference; here M7 (57.592 2.151 58.136 73.34); in the reference M7 (57.592 2.151 58.136 73.2)
    reference, a 2 x 2 um LVTN obstruction in the keep-out:
    FAIL [reference obstructions] LVTN: the obstructions differ from the reference's over 4.0000 um2 within (52 74 54 76)

The release's ``make check-views`` runs without a reference and passed on
release 1.1 as before, with its largest differences unchanged (+0.51 ps at
SS, +0.23 ps at FF). The files of the work tree are newer than the
release's build, so it was run with the release's final GDS and views
marked old too, to avoid rebuilding them::

    make -o build/flow/window/smd_slice.odb -o build/flow/final/smd_slice.gds -o build/flow/views/smd_slice_ss.lib \
        -o build/flow/views/smd_slice_ff.lib -o build/flow/views/smd_slice.abstract.lef -o build/flow/views/smd_slice.sdc \
        -o build/flow/views/smd_slice.lef check-views

Planted faults
--------------

The fault scripts take the damaged file as an option, with the release's
file as the default. Each fault was planted by hand in a scratch copy of
the project that held the small built files and the large ones named in
its entry. Each command passed on the clean copy and failed with the
fault:

=============================================  =========================
Fault                                          Command
=============================================  =========================
A cell moved into the keep-out                 ``grade-check-floorplan``
Every other LVT cell swapped to SLVT           ``grade-check-layout``
The SI pin of one scan flop tied low           ``grade-scan-sim``
The FF hold arc of ``ring_valid`` moved 20 ps  ``grade-check-views``
``ring_valid`` moved one track in the LEF      ``grade-check-views``
The ECO stage's SPEF removed                   ``grade-crossbar-report``
=============================================  =========================

The lines with the faults, in the same order::

    FAIL  keep-out cells: 1 cells overlap it, such as ['_36781_']
    FAIL  slvt_share: 21896 of 42888 cells are SLVT (51.1%, limit 25%)
    scan: FAIL, 1 of 9 chains broken
    FAIL [timing ff] ff ring_valid hold rise (clk_core): model 64.63 ps, timed 44.63 ps, differ by +20.00 ps, over 2.00
    FAIL [reference pins] ring_valid: here M4 (0 60.336 0.084 60.36); in the reference M4 (0 60.288 0.084 60.312)
    Error: crossbar_report.tcl, 22 crossbar: .../build/grade/eco/smd_slice.spef is missing, so the routed wires have no parasitics

Grade against release 1.1
-------------------------

The outline, the pins, the keep-out and its openings, and the M7 supply
straps are those of release 1.1. Inside the block the straps on M5, M6 and
M7 end 0.1 um from the keep-out, as 1.1's do. On the first layout the M5
and M6 straps ended 0.36 um from it.

==================================  ========================  ============================
Figure                              1.1 (909 ps)              Grade (833 ps)
==================================  ========================  ============================
Setup WNS, SS                       +82.0 ps                  +56.9 ps
Hold WNS, FF                        +8.7 ps                   +8.4 ps
Hold at FF, inputs without drivers  +9.9 ps (``pwdata[13]``)  +7.8 ps (``scan_in[4]``)
Hold at FF, inputs with drivers     +15.6 ps                  +12.9 ps
Hold at FF, outputs                 +38.4 ps                  +37.3 ps
SLVT share                          2.4%                      2.1%
Crossbar read data, SS              44,894 um, +404.5 ps      29,767 um, +371.0 ps
Crossbar address, SS                20,072 um, +200.2 ps      19,714 um, +152.0 ps
Power, workload                     32.76 mW                  35.53 mW
SRAMs' share of the power           24.7 mW                   26.9 mW
IR drop, VDD and VSS                0.42%, 0.36%              0.48%, 0.44%
==================================  ========================  ============================

The power and the drop come from ``signoff run signoff/smd_slice_1g2.toml
--only power,ir --out build/signoff/grade_power -j 4``
(``power_mw=35.526``). The power is 8.4% above 1.1's for 9.1% more clock.
The worst drop is at ``sram_clock_buffer_0`` on both rails, as in 1.1,
3.34 mV on VDD and 3.05 mV on VSS. The models keep the same
776 arcs at each corner, with other values. The worst setup of the ring
inputs against ``clk_core`` is 139.9 ps at SS (147.0 ps in 1.1), the latest
clock to output 410.7 ps (447.0 ps), and the ring inputs must be held 5.7
ps longer at FF (90.3 ps against 84.6 ps).

Not checked
-----------

The reports and figures rest on runs of single groups, not on a whole
sign-off run of the grade. The planted faults ran by hand in scratch
copies, not in sign-off's faults check, so their entries are untried there.
The top trial judges only the router's rules, as it does for the release.

Since this run, ``make grade-own-checks`` leaves the crossbar and hold
reports out, and ``make grade-signoff-reports`` runs them after the
grade's sign-off, whose parasitics they read.
