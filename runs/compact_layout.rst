Layout of the compact derivative
================================

``smd_slice_compact`` lays the doubly patched netlist of release 1.5
(``build/lp/synth``) out on a die of 128.790 x 136.080 um, 70% of release
1.5's, with the power test of release 1.5 priced in placement and repair
(``flow_compact/``, ``build/compact``). The outline was fixed before the
first routed run from the synthesized cells (4,687.0 um2) and the SRAMs
(5,617.9 um2) at a starting utilization of 62.8% (Specification of
smd_slice, section Compact derivative). Every attempt below has that
outline. Each was judged at global route with 4 threads, and only the
last went on to detailed routing.

Attempts
--------

The gcells are those over capacity after the first full global route,
where the flow stops. The setup slack is the flow's after the clock tree,
at SS, on placement parasitics, and "wire" is the global placer's
estimate. Hold is repaired to at least +10 ps at FF by the clock tree
stage in every attempt, so it did not tell them apart. Only t16 was routed
in detail, so it alone has power and sign-off figures (below).

=======  ==================================================  ======  ========  ==========  ===============================================
Attempt  Change against the one before                       Gcells  Setup     Wire (um)   Where the overflow lay
=======  ==================================================  ======  ========  ==========  ===============================================
a1       corner banks, north and south pairs at 52%,         43      +30.9 ps  261,393     north-east of the keep-out (55 to 62, 75 to 89),
         keep-out at 38% and mid-height, density 0.74                                      and the band east of the crossbar (88 to 110,
                                                                                           62 to 74)
t1       half density in both places                         14      +30.2 ps  264,343     above the keep-out, 50 to 62
t2       density 0.70                                        11      +45.9 ps  270,684     above the keep-out (45 to 57, 76 to 88)
t3       the box above the keep-out widened west to 44       17      +36.6 ps  273,619     the same
t4       t2 with the keep-out 6.6 um lower                   47      +37.7 ps  267,212     a column at x 56, the keep-out's east edge on
                                                                                           the pin edge of banks 2 and 7
t5       t2 with the keep-out at 34% of the width            22      +57.5 ps  266,621     the pin corner of bank 2 (61 to 62, 80 to 92),
                                                                                           both edges of bank 6
t6       half density at bank 2's pin corner and both        12      +57.6 ps  266,172     the keep-out's north-east corner (51, 75 to 78),
         edges of bank 6                                                                   gcells of capacity 6 over bank 6
t7       t5 with one box at 60% over the keep-out's corner   20      +38.4 ps  271,849     the keep-out's corner, the east band
         and bank 2's pin corner
t8       t6 with 15% kept back on M6 and M7                  5       (t6)      (t6)        the keep-out's corner, bank 6's west edge
t9       t6 with density 0.66                                9       +40.7 ps  276,941     the keep-out's corner, bank 2's pin corner
t10      t8 with a 6 um ring round the keep-out              3       +51.9 ps  272,228     bank 2's pin corner, the east band
t11      t10 with density 0.68                               1       +52.6 ps  273,476     one gcell above bank 5
t12      t11 with a box above bank 5                         5       +37.5 ps  276,290     the keep-out's corner, bank 2's pin corner
t13      t12 with 15% kept back on M4 to M7                  1       +37.5 ps  276,290     the keep-out's corner
t14      the keep-out against bank 2, below it               3       +28.5 ps  274,316     the pin edge of banks 2 and 7
t15      the keep-out against bank 7, above it               2       +20.0 ps  270,651     the same
t16      t10 with 15% kept back on M4 to M7                  0       +51.9 ps  272,228
=======  ==================================================  ======  ========  ==========  ===============================================

The first layout overflowed in two places. North-east of the keep-out the
nets that the keep-out turns away, blocked on every layer from M1 to M7,
crowd round its corner next to the arbiter, which the placer puts just
above and east of it. East of the crossbar the read-data column, the
reorder buffer and the index output share a band of 47.8 um between the
east banks. Half density in both places and a lower placement density
took the overflow to 11 gcells (t2).

The keep-out at the hand-off's 38% put its east edge within 1.4 um of the
pin edge of banks 2 and 7 (55.6 um), so the nets to those pins and the
nets round the keep-out met in one column (t4 shows it most clearly).
Moved to 34%, the keep-out leaves that column free, and setup after the
tree rose from +46 ps to +58 ps, because the arbiter sits closer to the
middle of the banks (t5). Placing the keep-out against a bank (t14, t15)
cleared its corner but cost 20 to 30 ps of setup and moved the overflow to
the bank pin edges, so it was dropped.

The last gcells over capacity were half covered by the keep-out or by
bank 6, with 6 to 12 tracks left, and the nets in them were crossbar read
data from the south channel to the crossbar column, passing over bank 6
on M6. A wider ring round the keep-out and 15% of M4 to M7 kept back for
the detailed router, in place of 25%, cleared them (t16), and the detailed
router then finished with no violation. M2 and M3, which the cell pins and
the rails crowd, keep back 45% and 35% as in release 1.5. Each of the five
boxes at half density stands where an attempt above overflowed without
it: the keep-out's north-east corner (50 to 58, 75 to 90), bank 2's pin
corner (56 to 64, 77 to 93), the east band (96 to 110, 60 to 76) and both
edges of bank 6 (73 to 78 and 92.3 to 96, 7 to 23). The density of 0.70 is
the lowest that kept the setup of t5, and t9 at 0.66 lost 17 ps.

Attempt t16 was routed and judged by sign-off (``compact_t16`` below),
and ``make compact-layout`` repeated it stage for stage.

Placement against the plan
--------------------------

.. figure:: ../doc/images/units_compact.png
   :width: 60%

   Placed cells of the committed layout colored by unit
   (``make compact-units-image``)

The picture follows the plan. The input stage and the dispatcher sit at
the west edge in the middle band, beside the ring input pins, with the
dispatcher reaching south toward bank 0. The lanes fill the west half and
the north and south channels, each stretched along its own pipeline as in
release 1.5. The arbiter and address select sit just north-east of the
keep-out, centred at (59.3, 74.9) um against the banks' centre at
(64.4, 68.0) um. The crossbar's read data, the lanes' read registers and
the reorder buffer form the east half of the middle band and reach the
index output on the east edge. The register file and the table port lie
in the south channel and the gap east of it, above the APB pins. Part of
the crossbar's read data also runs up the gap between banks 3 and 4 and
down the one between banks 6 and 5, which the plan did not draw and which
carries the nets that crossed bank 6.

===================================  =================  =========================================
Unit                                 Centroid (um)      Where it lies
===================================  =================  =========================================
Input stage                          20.0, 35.4         West edge, in the middle band and south
Dispatcher                           30.4, 38.1         East of the input stage
All lanes                            63.7, 73.7         West half and both channels
Arbiter and address select           59.3, 74.9         North-east of the keep-out
Crossbar read data                   96.8, 65.8         East half of the middle band
Bank registers                       73.0, 68.6         In the channels, beside their banks
Reorder buffer and output register   98.6, 67.3         East, toward the index output
Register file and table port         80.8, 19.1         South channel and the gap east of it
===================================  =================  =========================================

The figures come from ``scripts/unit_image.py`` on
``build/compact/place/smd_slice.def``.

Sign-off of the routed layout
-----------------------------

Run ``compact_t16`` is ``signoff run signoff/smd_slice_compact.toml`` on
the layout of attempt t16, which ``make compact-layout`` rebuilds. It
passed every check but three: the power goal, one planted fault whose
entry had no build step (mended since) and the record, which needs the
whole run's ``--record``. The whole run ``signoff_1_6`` rebuilt the same
DEF (``76d5b0b1``) from a clean clone and repeated every figure below,
with the static drop at 0.415% on VDD and 0.385% on VSS.

==================================  =================  =================  ===================
Figure                              Release 1.5        Derivative         Run
==================================  =================  =================  ===================
Die                                 25,080.5 um2       17,525.7 um2       ``compact_t16``
Standard cells, placed              5,735.9 um2        5,806.3 um2        ``compact_t16``
Routed wire                         303,509 um         315,083 um         ``compact_t16``
Wire capacitance at TT              47.80 pF           52.48 pF           ``compact_t16``
Setup at SS                         +36.4 ps           +37.1 ps           ``compact_t16``
Hold at FF                          +10.1 ps           +7.8 ps            ``compact_t16``
Static drop, worst rail             0.55%              0.41%              ``compact_t16``
Power at line rate                  26.839 mW          27.125 mW          ``compact_t16``
==================================  =================  =================  ===================

The derivative misses the power goal of 27.0 mW by 0.125 mW, and it
draws 0.286 mW more than release 1.5, not less. The parts, from
``scripts/power_breakdown.py`` on the two runs (release 1.5's figures are
those of ``signoff_1_5_1``):

=========================================  ===========  ==========  =======
Part                                       Release 1.5  Derivative  Change
=========================================  ===========  ==========  =======
SRAMs                                      18.171       18.168      -0.003
Clock gates                                0.303        0.258       -0.045
Root trees' buffers                        0.748        0.756       +0.008
Gated subtrees' buffers                    1.088        1.355       +0.267
Registers                                  3.736        3.763       +0.027
Repair: setup                              1.012        1.032       +0.020
Repair: wire length and slew               0.004        0.008       +0.004
Repair: hold                               0.300        0.263       -0.037
Repair: ports                              0.058        0.057       -0.001
Repair: rebuilt logic                      0.013        0.040       +0.027
Buffers and inverters not named by repair  0.269        0.289       +0.020
Other logic                                1.136        1.138       +0.002
-----------------------------------------  -----------  ----------  -------
Total                                      26.839       27.125      +0.286
=========================================  ===========  ==========  =======

Almost all of the change is in the gated subtrees of the lanes: the
subtrees behind the lane gates, the accumulator gates and the read
gates hold 274 buffers against 176 and draw 0.825 mW against 0.596. Each
lane's accumulator and read registers are placed bit by bit beside the
crossbar's read data, and on the smaller die that column is squeezed
into a middle band of 47.8 um and spills into the gaps beside banks 3
and 6. The mean half-perimeter of a lane's accumulator registers grew from
70 um to 87 um, and of its read registers from 75 um to 86 um, so the
tree builder puts more buffers behind each gate. The routed wire also
grew by 3.8%, because the nets detour round the keep-out and the bank
channels, which the 46% outline left uncrowded. The 18 spare flops draw
0.025 mW of the registers' change, clocked every cycle.

Attempts on the power
---------------------

Three kinds of change were tried on the power, each judged on the power
test that the layout prices, played on the routed layout with the tool's
profile (``make power-test-profile``). On t16 it reads 25.511 mW against
release 1.5's 25.179 mW, the same difference as sign-off's within
0.05 mW.

=======  =====================================================  =========  ==============================================
Attempt  Change against t16                                     Test (mW)  Result
=======  =====================================================  =========  ==============================================
pa       the recovery aimed at the kept 25 ps, not 5 ps above   25.511     The tool took back its passes at aims of 0, 2
                                                                           and 4 ps and kept the one at 6 ps, so the
                                                                           layout did not change
p2       without the box on the east band, where the            (none)     4 gcells over capacity at the east banks'
         crossbar's read data and the lanes' registers lie                 pin edge
p3       without the boxes on the east band and bank 6          (none)     the clock tree stage stopped on a scan_en
                                                                           net of 70 loads
pc       density 0.72, to pack the gated groups closer          25.441     routed, but the scan stitch ended the pclk
                                                                           chain on ``u_regs.u_core_reset_sync.stage1``,
                                                                           which the floorplan check fails
s1       pc, with the stitch taking first stages by name too    25.515     routed and passed the floorplan check, with
                                                                           no gain left over t16
q2       density 0.74                                           (none)     1 gcell over capacity
q3       pc with the east box narrowed to the banks' pin edge   (none)     7 gcells over capacity
r1, r2   pc with the tree's sink slew limited to 60 or 80 ps    (none)     the same tree for both, setup +10.5 ps after
                                                                           the tree, 1 gcell over capacity
=======  =====================================================  =========  ==============================================

None brought the figure under the goal with margin. The spread between
two routed layouts of the same plan (pc and s1) is about 0.07 mW on the
test, as large as any gain seen, so t16 stays the layout and the miss
stands in ``tb/pending`` as ``smd_slice_compact:goals:power_mw`` with the
figure of the whole sign-off run. A lower figure would need the lanes'
accumulator and read registers kept together under their gates, which
the placer's power pricing does not do on this die, or a larger middle
band, which the die area does not leave.

Not checked here
----------------

Each attempt is one layout with one seed and 4 threads. The power test
of the tool counts glitches and sign-off's power does not. The
stitcher marks a synchronizer's first stage by the cone of its data
input, and the floorplan check also by name, so a placement that puts
``u_regs.u_core_reset_sync.stage1`` last on the ``pclk`` chain stops the
check, as in pc; the committed layout passes it.
