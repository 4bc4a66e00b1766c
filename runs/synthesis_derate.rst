Synthesis derate
================

On RTL 2 the placed design met 909 ps by +47.3 ps at SS with ideal clocks.
The clock tree's skew and the routed wires are still to come, so more margin
was wanted before clock tree synthesis. Synthesis had used the SDC's own 5%
late derate, and synthesis builds just fast enough for what it is given:
its estimate met the clock by 3 ps, and the placed netlist kept 6% SLVT cells
to get there.

The synthesis script now raises the late derate to 10% for synthesis alone,
after it has read the SDC. The layout steps still use the SDC's 5%.

==========================  ==============  ==============
Figure                      5% derate       10% derate
==========================  ==============  ==============
Synthesized cells           26,411          26,955
Synthesized cell area       4,292 um2       4,322 um2
Core (um)                   142.452 x       142.938 x
                            151.200         151.200
Setup WNS, global place     +51.4 ps        +47.8 ps
Setup WNS, after repair     +41.6 ps        +62.3 ps
Setup WNS, placed           +47.3 ps        +68.3 ps
TNS, placed                 0               0
Hold WNS, placed (ideal)    +26.2 ps        +27.4 ps
SLVT share, placed          6.2%            2.0%
Utilization, placed         50.18%          49.87%
==========================  ==============  ==============

The netlist grows by 0.7% in cell area, and it needs fewer SLVT cells after
repair. A global route of the new placement has no overflow::

    M3              792298        109680           13.84%             0 /  0 /  0
    M4              592043        101174           17.09%             0 /  0 /  0
    Total          3778223        429677           11.37%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 317415 um

Worst paths
-----------

The worst path is still the lane accumulator, now the add of the returned
table entry into the lane's own 42-bit ``accumulator`` register::

    g_lane[12].u_lane.accumulator[0]/QN -> g_lane[12].u_lane.accumulator[41]/D
    30 logic cells, 777.2 ps arrival, 845.5 ps required, slack 68.3 ps

It is a carry chain inside one lane, with no wire longer than a few cells,
so the floorplan cannot shorten it. If it fails after the clock tree, the
RTL can split the add over two cycles or keep the accumulator in carry-save
form. By kind of path, on this placement:

==========================================  ==========
Path                                        Slack (ps)
==========================================  ==========
Accumulator to accumulator (42-bit add)     +68.3
Lane read register to accumulator           +69.6
Ring input to input stage                   +185.0
Lane request to lane request                +211.4
Index output register to ``idx_*`` pins     +238.4
Lane request to bank address (grant loop)   +269.4
Bank read register to lane (crossbar)       +433.7
SRAM read to bank read register             +583.6
Bank address register to SRAM pins          +592.9
==========================================  ==========

The crossbar, the grant loop and the paths past the keep-out all have at
least 200 ps in hand, so the SRAM placement and the keep-out cost no timing
at this stage. The index output, which the plan names as the tightest port
path, has 238 ps before the clock tree takes its insertion delay.

Not checked
-----------

Both runs time with ideal clocks and placement-estimated wires. Hold at FF,
the clock tree and extracted parasitics are not in either figure.

For an outlook only, a clock tree was built on the 10% placement in a scratch
session that is not part of the flow (BUFx4 to BUFx12, clock wires at M5's
resistance, no repair afterwards). With the SDC read again under
``clock_tree_built`` it gave 211 to 255 ps of latency and 44 ps of skew in
``clk_core``, setup WNS +41.4 ps with the accumulator at +54.6 ps, and hold
WNS -0.5 ps on ``u_input.frame[12]``, a ring input with a 0 ps minimum delay.
The tree step will need hold repair at the ring inputs.
