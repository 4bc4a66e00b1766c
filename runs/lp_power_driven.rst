Power-driven layout of smd_slice_lp
===================================

The register-gated layout of release 1.4 (``smd_slice_lp``, ``flow_lp/``,
``build/lp``) draws 27.48 mW at line rate in sign-off run
``lp_attempt3_halo``, against the goal of 27.0 mW (``runs/lp_layout.rst``).
This record starts from that layout, whose final DEF is release 1.4's
(``491478f1``), and looks for the missing 0.48 mW in the clock tree and in
the buffers that repair put into the data paths, which a new layout can
change without touching the RTL.

Baseline
--------

The figures come from the power check of run ``lp_attempt3_halo`` (TT, the
workload's steady window) and from the layout's DEF, which is byte for byte
the DEF that the run exported. You can print them with::

    python3 scripts/power_breakdown.py build/signoff/lp_attempt3_halo build/lp/final/smd_slice.def

The script takes the pin directions from the kit's cell and SRAM LEF files
under ``$FLOW_HOME`` and the chains from ``build/lp/scan_stitch/chains.rpt``.
It traces the clock from the ``clk_core`` and ``pclk`` ports, and puts each
buffer and register under the nearest clock gate above it, or in the root
tree if there is none. It fails if a file or section is missing, a line
cannot be read, the power table and the DEF differ in an instance, or the
parts do not add up to the run's ``power_mw``, ``clock_power_mw``,
``sequential_power_mw`` and ``macro_power_mw``. It was seen to fail on a
copy of the run folder without ``power/instances.tsv``.

The 27.48 mW divide as follows:

=========================================  ==========  ======
Part                                       Power (mW)  Share
=========================================  ==========  ======
SRAMs                                      18.181      66.2%
Clock gates                                0.211       0.8%
Root trees' buffers                        0.657       2.4%
Gated subtrees' buffers                    1.639       6.0%
Registers                                  3.680       13.4%
Repair: setup                              0.594       2.2%
Repair: wire length and slew               0.532       1.9%
Repair: hold                               0.445       1.6%
Repair: ports                              0.069       0.3%
Repair: rebuilt logic                      0.022       0.1%
Buffers and inverters not named by repair  0.275       1.0%
Other logic                                1.177       4.3%
-----------------------------------------  ----------  ------
Total                                      27.483      100.0%
=========================================  ==========  ======

In the clock tree below, a group sums one register group's gates over
every lane, bank or entry. "Flops" counts the registers that the group's
own subtree clocks, not those behind the gates below it:

======================================  =================================  =====  ==========  =======  ============  =====  ==========  =====
Tree                                    Behind                             Gates  Gates (mW)  Buffers  Buffers (mW)  Flops  Flops (mW)  SRAMs
======================================  =================================  =====  ==========  =======  ============  =====  ==========  =====
Root tree of ``clk_core``               port                                                  82       0.649         284    0.484
Root tree of ``pclk``                   port                                                  6        0.008         108    0.015
``g_lane[*].u_lane.u_clock_gate``       root of ``clk_core``               20     0.039       119      0.309         140    0.084
``g_bank[*].u_bank.u_read_gate``        root of ``clk_core``               8      0.020       20       0.151         336    0.568
``g_bank[*].u_bank.u_sram_clock_gate``  root of ``clk_core``               8      0.015       8        0.097         0      0.000       8
``g_bank[*].u_bank.u_request_gate``     root of ``clk_core``               8      0.018       8        0.060         104    0.180
``u_input.u_out_gate``                  root of ``clk_core``               1      0.002       12       0.029         193    0.086
``u_dispatch.u_frame_gate``             root of ``clk_core``               1      0.002       11       0.029         201    0.090
``u_rob.u_output_gate``                 root of ``clk_core``               1      0.002       8        0.024         43     0.049
``u_input.u_sum_gate``                  root of ``clk_core``               1      0.002       10       0.024         160    0.068
``g_bank[*].u_bank.u_tag_gate``         root of ``clk_core``               8      0.020       3        0.017         40     0.067
``u_rob.g_entry[*].u_entry_gate``       root of ``clk_core``               20     0.015       98       0.013         860    0.065
``u_input.u_frame_gate``                root of ``clk_core``               1      0.001       6        0.009         48     0.029
``u_table_port.u_clock_gate``           root of ``clk_core``               1      0.001       7        0.000         59     0.000
``g_lane[*].u_lane.u_request_gate``     ``g_lane[*].u_lane.u_clock_gate``  20     0.022       128      0.307         1,100  0.698
``g_lane[*].u_lane.u_sum_gate``         ``g_lane[*].u_lane.u_clock_gate``  20     0.023       105      0.273         840    0.526
``g_lane[*].u_lane.u_read_gate``        ``g_lane[*].u_lane.u_clock_gate``  20     0.022       94       0.269         840    0.507
``g_lane[*].u_lane.u_offsets_gate``     ``g_lane[*].u_lane.u_clock_gate``  20     0.008       204      0.027         3,240  0.163
--------------------------------------  ---------------------------------  -----  ----------  -------  ------------  -----  ----------  -----
Total                                                                      158    0.211       929      2.296         8,596  3.680       8
======================================  =================================  =====  ==========  =======  ============  =====  ==========  =====

The root tree of ``clk_core`` is clocked on every cycle. Its 82 buffers (50
BUFx6f, 9 BUFx12f) draw 0.649 mW, about 8 uW each, and feed the 78 gates of
the first level and the 284 ungated flops, 160 of them the banks'
``read_select``. Below the lanes' gates, 650 buffers draw 1.185 mW. Each
lane's own gate needs about six buffers (119 in all, 0.309 mW) only to reach
its four inner gates and seven other flops. The request, sum and read
subtrees take 327 buffers and 0.849 mW. The offsets subtree has the most
buffers (204), but its gate opens so rarely that it draws 0.027 mW.

The buffers and inverters outside the clock tree are sorted by the name
that the layout tool gave them:

====================  ===============  =======  =========  ===========  ==========
Kind                  Names            Buffers  Inverters  Other cells  Power (mW)
====================  ===============  =======  =========  ===========  ==========
Setup                 ``rebuffer*``    1,068    1,024      0            0.594
Setup                 ``split*``       0        0          0            0.000
Wire length and slew  ``max_length*``  653      0          0            0.325
Wire length and slew  ``load_slew*``   144      0          0            0.207
Wire length and slew  ``wire*``        0        0          0            0.000
Hold                  ``hold*``        4,936    0          0            0.445
Ports                 ``input*``       110      0          0            0.035
Ports                 ``output*``      87       0          0            0.033
Rebuilt logic         ``remap*``       0        16         120          0.022
--------------------  ---------------  -------  ---------  -----------  ----------
Repair in all                          6,998    1,040      120          1.662
--------------------  ---------------  -------  ---------  -----------  ----------
Not named by repair   ``_N_``          0        4,530      0            0.275
====================  ===============  =======  =========  ===========  ==========

No ``split*`` or ``wire*`` cells are in the layout. The ``_N_`` inverters
are synthesis's own cells (its netlist has 4,633), not repair's.

Each hold chain is followed through further hold buffers, and through any
other repair buffer after them, to the pins it drives, and is counted by
those pins:

===============================  ======  ============  =======  ==========
Chain ends on                    Chains  Hold buffers  Longest  Power (mW)
===============================  ======  ============  =======  ==========
Scan inputs (flop ``SI``)        3,230   3,596         3        0.156
Functional, flop ``D``           549     635           3        0.113
Functional, SRAM pins            149     489           9        0.137
Functional, logic and gate pins  30      115           7        0.033
Functional, output ports         0       0                      0.000
Functional, several of these     8       28            5        0.000
Mixed scan and functional        41      73            3        0.006
-------------------------------  ------  ------------  -------  ----------
Total                            4,007   4,936                  0.445
===============================  ======  ============  =======  ==========

Most hold buffers (3,669 of 4,936) sit on scan inputs, but they draw only
0.162 mW, because a scan path toggles only when the flop that drives it
does. The 1,267 hold buffers on functional inputs draw 0.283 mW, 0.137 mW
of it on the SRAM pins.

Each scan chain is walked from its last flop back to its ``scan_in`` port.
A hop crosses when its two flops are clocked from different gates'
subtrees, or one from a gate and one from a root tree:

========================================  =====  ==============  ============  =========  =============
Hop                                       Hops   Hops with hold  Hold buffers  Hold (mW)  Other buffers
========================================  =====  ==============  ============  =========  =============
Inside one gate's subtree                 4,500  18              19            0.000      22
Both on a root tree                       308    8               8             0.000      4
Across two gates of one group             1,511  1,390           1,511         0.041      1
Across gates of two groups                2,102  1,735           1,976         0.104      3
Between a gate's subtree and a root tree  166    115             148           0.017      5
From a ``scan_in`` port                   9      6               9             0.000      19
To a ``scan_out`` port                    9      0               0             0.000      20
----------------------------------------  -----  --------------  ------------  ---------  -------------
All hops                                  8,605                  3,671         0.162      74
========================================  =====  ==============  ============  =========  =============

Of the 8,587 hops between flops, 3,779 cross and carry 3,635 hold buffers,
while the 4,808 inside one subtree carry 27. The chains are stitched by
location before the tree is built, so the gated subtrees' different delays
fall on the crossing hops, and hold repair pads them.

Where the 0.48 mW could come from
---------------------------------

No single part holds 0.48 mW. The parts that a new layout can reach are:

* The lanes' own gate subtrees (0.309 mW). If each lane's four inner gates
  were placed beside the lane's gate, as each SRAM gate sits beside its
  leaf, the lane's gate would drive them almost directly.
* The scan hold buffers (0.162 mW at most), if the chains are stitched
  again after the tree is built, inside each gate's subtree.
* The root tree of ``clk_core`` (0.649 mW), whose buffers cost the most per
  cell because they toggle on every cycle.
* The setup, wire-length and slew buffers (1.126 mW), 270 of them on the
  read data that each bank sends to all 20 lanes (``runs/lp_layout.rst``).

The first two come to 0.47 mW only if both disappear whole, so the next
layout must also take some of the root tree or of the setup and slew
buffers.

The power test
--------------

The layout tool prices a VCD of the block's ports that it plays for at
most 2,048 cycles from the file's start, with no start state (review row
20). ``scripts/power_test_vcd.py`` writes one (``make power-test``): both
resets low for 8 ``pclk`` cycles, the APB writes of ``BOUND`` = 23 and
``CTRL.run`` = 1, then from edge 209 a dense frame every 4 cycles, 460 in
all, with the zero ring moving by 7 as in the workload run and random
``ring_frame`` values between frames. The tables are not loaded, so the
SRAMs' read data is not representative: the banks' ``read_data`` reads
low and the lanes' ``read_value`` and ``accumulator`` high.

Before any stage priced it, ``make power-test-compare`` played it on
release 1.4's routed layout with the layout tool's
``report_power_profile -glitch -port_nets``, on the tool's own extraction,
and held it group by group to the line rate of ``lp_attempt3_halo``, kept
in ``runs/lp_attempt3_halo_groups.tsv``:

==============================  ==========  ===========  ==========  =======
Group                           Line rate   Power test   Difference  Allowed
==============================  ==========  ===========  ==========  =======
SRAMs                           18.181      16.260       -10.6%      15%
Clock gates                     0.211       0.206        -2.2%       15%
Clock buffers and inverters     2.296       2.239        -2.4%       30%
Registers                       3.680       3.697        +0.5%       30%
Gated registers                 3.182       3.205        +0.7%       15%
Registers on the root tree      0.499       0.493        -1.2%       30%
Registers of ``g_bank``         1.148       0.920        -19.8%      30%
Registers of ``g_lane``         1.977       2.211        +11.8%      30%
Other logic                     3.114       3.432        +10.2%      30%
Leakage                         1.103       1.098        -0.4%       30%
Total                           27.483      25.835       -6.0%       30%
==============================  ==========  ===========  ==========  =======

The SRAMs read 11% low because the first 209 cycles hold no frame. The
SRAMs, gates and gated registers, which placement must see right, are held
to 15%, the rest to 30%, and a difference under 0.02 mW passes. The tool's
extraction gives 9% more wire capacitance than sign-off's, and moves the
test's total by +0.112 mW against sign-off's TT SPEF. The test without the
run bit fails the comparison (SRAMs at 1.080 mW, 12 of 18 groups outside),
which is the planted fault ``pd_power_test_no_run``.

On every later layout the same profile (``make power-test-profile``) gave a
first reading before sign-off. Its totals moved with sign-off's: run
``pd3`` read 0.20 mW under ``pd_try3`` there and 0.24 mW under it at
sign-off.

Runs
----

Each layout was built with ``make pd-layout`` (4 threads) in ``build/pd``,
or with ``PD_PRICING=0`` in ``build/pd_off`` for the same stages unpriced,
and judged with::

    signoff run signoff/smd_slice_lp.toml -D layout=BUILD --only power,ir,slack -j 6 --out build/signoff/RUN

The parts come from ``scripts/power_breakdown.py`` on each run. Power is in
mW at line rate, setup and hold are sign-off's worst in ps, and the
overflow is the final global route's:

==============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ========
Run             Total  SRAMs  Gates  Root   Gated  Regs   Setup  Wire   Hold   Other  Setup  Hold   Overflow
                                     tree   trees         bufs   bufs   bufs   logic  (ps)   (ps)
==============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ========
release 1.4     27.48  18.18  0.21   0.66   1.64   3.68   0.59   0.53   0.45   1.54   +68.5  +7.9   0
``pd_off``      27.23  18.18  0.21   0.75   1.50   3.70   0.52   0.54   0.30   1.54   +37.3  +9.3   1
``pd1``         27.21  18.17  0.21   0.74   1.45   3.71   0.62   0.46   0.37   1.49   +43.1  +9.7   9
``pd_try3``     27.10  18.17  0.22   0.74   1.42   3.73   1.04   0.01   0.28   1.49   +36.9  +9.1   10
``pd3_off``     27.05  18.18  0.27   0.68   1.35   3.70   1.07   0.01   0.27   1.53   +41.4  +9.9   3
``pd3``         26.86  18.17  0.29   0.71   1.13   3.72   1.04   0.01   0.30   1.49   +43.1  +8.4   4
``pd_place``    26.97  18.17  0.25   0.70   1.28   3.73   1.05   0.01   0.29   1.49   +43.7  +9.6   10
``pd_rep``      27.16  18.18  0.24   0.72   1.45   3.69   1.05   0.01   0.28   1.54   +36.5  +9.5   0
``pd_box_off``  26.95  18.18  0.27   0.66   1.31   3.70   1.03   0.01   0.26   1.53   +39.5  +9.0   0
``pd_box``      26.84  18.17  0.30   0.75   1.09   3.74   1.01   0.00   0.30   1.48   +36.4  +10.1  0
==============  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  =====  ========

"Other logic" takes in the port and rebuilt-logic cells and synthesis's
own inverters. The runs ending in ``_off`` are the same stages with
pricing off; ``pd_place`` prices global placement alone and ``pd_rep`` the
repairs alone.

Attempt 1 (``pd1``) put in the plan's changes. Placement and every stage
that repairs price the test, with ``set_opt_config -area_per_power 1``.
Each chain visits the flops of one clock gate before the next's, groups in
bands of 20 um and flops in bands of 5 um, so that 150 of 8,605 hops
cross from one gate's subtree to another's, against 3,779 in release 1.4.
The hold buffers on scan inputs fell from 3,596 to 175 and the hold
buffers in all from 4,936 to 1,994. The recovery stage (``recover``)
spends the setup slack above the uncertainty raised by the kept 25 ps. It
gained 0.27 mW in all, but pricing gained only 0.02 mW over ``pd_off``.
Its recovery was taken back whole by the tool (RSZ-9930) twice before it
held at an aim 11 ps above the raised uncertainty, so the stage now tries
again 2 ps higher each time, up to 8 times.

Attempt 2 (``pd_try3``) followed the breakdown's two largest data-path
items. The 60 um limit on unbuffered wires had put 682 buffers (0.35 mW)
on nets such as the banks' read data, whose paths have over 300 ps of
slack at SS; repair now buffers for slew, load and timing only. Setup
repair then took on the long nets (1.04 mW of setup buffers against
0.62), for a net gain of 0.03 mW. The SRAM gates now hang one level above
the nearest register leaf, so that each SRAM's clock arrives with the
registers' and not a gate's delay after them, and the hold buffers on the
SRAM pins fell from 567 to 439. It gained 0.12 mW, 0.09 mW of it in hold
buffers.

Attempt 3 (``pd3``) took on the gated subtrees. The tree report showed a
BUFx12f behind nearly every register gate (235 BUFx12f in all), because
an ICGx1 cannot drive its group. An ICGx4 has the same clock pin load
(2.27 fF) and drives the group's subtree itself, so the clock tree stage
sizes every register gate to ICGx4 before the tree is built, and the SRAM
gates keep their leaf buffers. The tree fell to 606 buffers and drew 0.32
mW less, for 0.07 mW more in the gates: 26.86 mW. Its final global route,
like those of ``pd1``, ``pd_try3`` and ``pd_place``, was over capacity by
one track on a few gcells, mostly at 77.5 to 78.1 um and 93 to 102 um,
where the router's tightest area lay in six of eight layouts.

Attempt 4 (``pd_box``) placed a box of 12 by 14 um there (72 to 84 um, 90
to 104 um) at half density during global placement, as release 1.4 did in
a ring round the keep-out. Its global route ends with no gcell over
capacity, and the stage now stops on any. It draws 26.84 mW at line rate,
0.16 mW under the goal, with setup at +36.4 ps and hold at +10.1 ps. This
is the released layout.

Pricing stage by stage
----------------------

The tool prices glitches, which sign-off does not count, so each priced
layout was judged against the same stages unpriced (review row 24):

==========================================  ======  =====================
Stages priced                               mW      Against none priced
==========================================  ======  =====================
none (``pd3_off``)                          27.046
global placement alone (``pd_place``)       26.968  -0.078
the repairs alone (``pd_rep``)              27.164  +0.118
all (``pd3``)                               26.860  -0.186
none, with the box (``pd_box_off``)         26.951
all, with the box (``pd_box``)              26.839  -0.112
==========================================  ======  =====================

Priced placement lines each gated group up under its gate: the gated
subtrees drew 1.13 mW against 1.35 unpriced. Priced repairs alone cost
0.12 mW, but on a priced placement they gained a further 0.11 mW, so
every stage stays priced. No stage's log names RSZ-9990, the tool's
message for an early input held back, so the priced repairs added no such
delay cells. The priced layouts carry more hold buffers (1,546 against
1,474 with the box, 1,650 against 1,364 without), for 0.01 to 0.03 mW.

Tried and dropped
-----------------

Four ideas were judged on the tool's profile of the routed layout, or on
its global route, and dropped before sign-off. ``set_opt_config
-area_per_power 2`` was to line the groups up harder, but the tree read
0.15 mW more and each of four recovery tries was taken back.
``-spend_slack 1`` spent the slack in placement and repair instead of the
recovery stage, and read 0.20 mW more than the same layout without it.
ICGx2 register gates read 0.05 mW more than attempt 2's ICGx1 ones. A
routability aim of 0.95 in global placement cleared the unpriced layout's
overflow but left the priced one's at 11.

Setup before and after recovery
-------------------------------

The recovery stage runs with the setup uncertainty at 52 ps, 25 ps above
the constraints' 27 ps, and aims 5 ps above it (review row 23). In
``pd_box`` it reads +62.8 ps at SS before and +17.5 ps after, on the
flow's extraction once the 2,554 changed nets are routed again, so the ECO
repairs setup to +29.8 ps, above the kept margin. Sign-off reads +36.4
ps. The flow's extraction read 5 to 8 ps worse than sign-off's in every
run above.

What limits the figure
----------------------

The eight SRAMs draw 18.17 mW, two thirds of the total, and the registers
3.74 mW; neither changes much with the layout. Of the 0.64 mW saved
against release 1.4, the clock tree's buffers gave 0.46 mW (594 against
929), less 0.09 mW in the larger gates, the hold buffers 0.15 mW, the
setup and wire buffers 0.11 mW and the rest of the logic 0.06 mW, while
the registers drew 0.06 mW more. The margin of 0.16 mW is about what the
tree's placement alone moved between runs in release 1.4 (0.15 mW).

Not checked here
----------------

The parts rest on instance names. Gates are grouped by their wrapper's
name with the lane, bank or entry index removed, and repair kinds by the
prefixes above, so a renamed cell would move to the row of names not given
by repair. Sign-off's activity comes from a simulation without cell
delays, so glitch power is left out, while the tool's profile counts it.
The power test's read data is not representative, since the tables are
not loaded. The power of the SRAMs is that of the kit's typical-only view.
Each attempt was one layout; the runs' spread between placements was not
measured here beyond the pairs above.
