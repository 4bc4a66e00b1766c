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

Not checked here
----------------

The grouping rests on instance names. Gates are grouped by their wrapper's
name with the lane, bank or entry index removed, and repair kinds by the
prefixes above, so a renamed cell would move to the row of names not given
by repair. The activity comes from a simulation without cell delays, so
glitch power is left out, as in the sign-off figure. The savings above are
upper bounds read from this layout, not measured on another.
