Integration of smd_slice
========================

``smd_slice`` is a flat ASAP7 block that turns a frame of 24 ring decisions
every 4 cycles of ``clk_core`` into a 42-bit shell index, in frame order. The
DSP top instantiates 40 of them. This page is for you if you place the block
in the top, connect its clocks, resets and supplies, or write the firmware
that loads its table. The ports and registers are specified in Interface of
smd_slice, and the design in Specification of smd_slice.

The figures below come from the layout of release 1.1, which the whole
sign-off run ``signoff_1_1`` passed in both modes (``func`` and ``shift``) at SS, TT and
FF, and each table or sentence names the run that measured it. Figures
that pass through the SRAMs rest on the kit's typical-only
``fakeram_256x64`` view and are estimates.

Views
-----

``make views`` builds every view and gathers them in ``build/flow/views/``.
It runs ``make layout`` first if the layout is not up to date.

==================  ======================================  =============================================
View                Path                                    Content
==================  ======================================  =============================================
Abstract            ``build/flow/views/smd_slice.lef``      Outline, signal and supply pins, obstructions
                                                            on M1 to M7 and the Vt layers, open over the
                                                            keep-out and around each pin
Timing model, SS    ``build/flow/views/smd_slice_ss.lib``   Functional mode at SS (0.63 V, 100 C)
Timing model, FF    ``build/flow/views/smd_slice_ff.lib``   Functional mode at FF (0.77 V, 0 C)
Constraints         ``build/flow/views/smd_slice.sdc``      The block's functional constraints as the
                                                            timer read them, without driving cells
Parasitics, SS      ``build/flow/views/smd_slice_ss.spef``  Extracted wires of the routed block
Parasitics, FF      ``build/flow/views/smd_slice_ff.spef``  Extracted wires of the routed block
Layout              ``build/flow/views/smd_slice.gds``      Copy of the final GDS
Netlist             ``build/flow/views/smd_slice.v``        Copy of the final routed netlist, with the
                                                            scan chains
==================  ======================================  =============================================

The folder also holds the raw abstract and a driverless copy of the source
constraints, from which the views are made. Do not use them, because the raw
abstract blocks the keep-out and covers every pin.

Each timing model is written in a session of its own with one corner
loaded, because with both loaded the FF model would carry the SS
clock-to-output and hide hold misses at the top. The models are written
from the constraints without driving cells, so the drivers of your top
count and the model does not read hold better than flat timing does.
``rst_core_n`` and ``presetn`` have no arc in the models. Inside the block
each is bounded from the pin to the first stage of its reset synchronizer
with the clock latency ignored, and that bound holds whatever the top does.
A model would turn it into a setup arc against the clock, which you would
take as a real budget. The models also give no arc to ``scan_en``, which the
functional mode holds at 0, or to ``paddr[1:0]`` and ``pprot[2:0]``, which
drive nothing.

``make check-views`` times every port of the routed block at SS and FF and
compares the result with the models, and compares the LEF with the routed
DEF. It also compares the LEF's openings over the monitor keep-out with
the GDS, layer by layer, and fails a pin that an obstruction of its own
layer keeps a router from. In run ``signoff_1_1`` it passed with 776 values
compared at each corner. The largest difference was +0.51 ps at SS and
+0.23 ps at FF.

The constraints file describes the functional mode only. Its port delays
refer to a register clock pin inside the block, so it applies to flat
timing with the netlist and SPEF. The kit has one set of RC rules, so the
SS and FF SPEF files are nearly identical.

The GDS references the eight ``fakeram_256x64`` instances without a layout
for them, as the kit has none. Sign-off ran DRC and LVS with them as black
boxes taken from their LEF pins, and you must do the same or merge an SRAM
layout at the top. The GDS is merged without dates, so the same commit
gives the same file byte for byte (run ``layout_repro``).

Placement and pins
------------------

The block is 154.818 x 162.000 um with its origin at the lower-left corner,
as the LEF gives it. It uses M1 to M7, and M8 and M9 belong to the top. The
pins sit on three edges (counts from the LEF, which run ``check_views``
matched against the routed DEF):

======  =====  ====  ======================================================  ===========================
Edge    Layer  Pins  Ports                                                   Pin centres (um)
======  =====  ====  ======================================================  ===========================
West    M4     51    ``ring_frame[47:0]``, ``ring_valid``, ``clk_core``,     y = 59.148 to 100.332
                     ``rst_core_n``
East    M4     44    ``idx_value[41:0]``, ``idx_overflow``, ``idx_valid``    y = 59.148 to 101.676
South   M5     109   APB4 with ``pclk`` and ``presetn`` (90), ``scan_en``,   x = 5.100 to 149.100
                     ``scan_in[8:0]``, ``scan_out[8:0]`` (19)
North   \-     0     None                                                    \-
======  =====  ====  ======================================================  ===========================

Take every pin coordinate from the LEF. Most pins sit in clusters 0.096 um
apart, on every second track of their layer. ``clk_core`` is at
y = 70.764 um on the west edge and ``pclk`` at x = 90.636 um on the south
edge.

Around every pin shape, the M7 supply straps included, the LEF leaves a
ring of 0.072 um free of obstructions on the pin's layer, the widest spacing
of M4 to M7. Within a group the rings join. Reach each signal pin on its own
layer from the block edge, and land your V7 on the M7 straps from above. The
top trial (``make top-trial``, run ``top_trial``) placed the block from this
LEF, routed every pin with no violation, and put V7 on all 418 crossings of
its M8 straps with the block's M7 straps of the same net.

Place the block with its west edge toward the decision slicer and leave a
routing channel on the east edge toward the FEC de-interleaver. Neither
stream has backpressure. The slicer must leave at least 4 ``clk_core``
edges between frames, because a closer frame is dropped, and the
de-interleaver must take an index in every cycle in which ``idx_valid`` is
high, consecutive cycles included. The APB master must drive ``pstrb`` as
4'b1111 on every write and must accept wait states, because a table access
or clear holds ``pready`` low for three to six ``pclk`` cycles.
``paddr[1:0]`` and ``pprot`` are ignored.

Monitor keep-out
----------------

The keep-out for the process and thermal monitor is 15 x 15 um, from
(51.840, 73.440) to (66.840, 88.440) um in block coordinates. The block has
no cell and no shape on M1 to M7 there, supply grid included, and the LEF
opens M1 to M7 and the LVTN, LVTP, SLVTN and SLVTP layers over it, exactly
as the GDS is empty there (``make check-views``). Outside it, the block's
wires keep their layer's spacing from its edge, and its supply straps end
at least 0.1 um from it (final DEF of run ``signoff_1_1``).

The window is the top's. Place the monitor, and any cells it needs, inside
it, and reach it from your M8 with via stacks anywhere in the window. Keep
your shapes on M1 to M7 inside the keep-out, and treat its edge as the edge
of an obstruction, as your router does with the LEF. The block gives the
monitor no supply, because its M6 and M7 straps stop short of the window:
supply the monitor from your M8 and M9 grid through the window.

The top trial placed a 10.8 x 10.8 um stand-in monitor 2.04 to 2.16 um
inside each edge of the keep-out, with its signal and supply pins on M5
(run ``top_trial``). A macro grid stacked vias from the top's M8 pair over
the monitor down to its M5 supply stripes, and the router brought
``pclk``, ``presetn`` and the monitor's three own nets down from M8 inside
the window. All 8 of the monitor's nets entered from M8, none crossed the
keep-out's edge below M8, and the router left no violation and no open
net. On release 1.0's views the same trial failed, because M6 and M7 were
obstructed over the keep-out.

Release 1.0 routed 72 signal nets over the keep-out on M6 and M7 and ran
one M7 and two M6 strap pairs across it. Release 1.1 rerouted those nets
and cut the straps, on the same cells (run ``window_eco``).

Supplies and IR drop
--------------------

The block has one supply, ``VDD`` and ``VSS``. Its grid has rails on M1 and
M2 and straps on M5, M6 and M7, and ends on M7, whose straps are the
supply pins. The M7 straps run north to south over the core height
(final DEF of run ``signoff_1_1``):

=====  =====  ======  ==========  ==========  ================  ================  =================
Net    Layer  Straps  Width (um)  Pitch (um)  First centre (x)  Last centre (x)   Extent (y, um)
=====  =====  ======  ==========  ==========  ================  ================  =================
VSS    M7     14      0.544       10.8        3.160             143.560           2.151 to 159.849
VDD    M7     14      0.544       10.8        3.864             144.264           2.151 to 159.849
=====  =====  ======  ==========  ==========  ================  ================  =================

The straps come in pairs, VSS on the west and VDD on the east, 0.160 um
apart. The first VSS strap is centred 1.000 um from the core's west edge,
which lies at x = 2.160 um. The pair centred at x = 57.160 and 57.864 um
crosses the monitor keep-out and is cut there: each of its straps runs from
y = 2.151 to 73.340 um and from 88.540 to 159.849 um, so each rail has 15
strap shapes in the LEF. Your M8 straps must cross every M7 strap of the
block, with vias on every crossing of the same net, and your M9 straps land
on your M8. The top trial's M8 pairs at a 10.8 um pitch made 418 such
crossings, all with V7 (run ``top_trial``).

The static IR-drop limit is 3% on each rail for the whole path from the
top's supply to the cells, so the block's drop and the top's drop add.
Sign-off computes the block's drop with each rail held at the supply over
the whole length of its 15 M7 strap shapes. The drop along the M7 straps between
your vias therefore counts in the top's share.

=====  ==================================  ======================  =====================================
Rail   Block's worst static drop           Left to the top         Worst point of the block
=====  ==================================  ======================  =====================================
VDD    0.42% (2.97 mV of 0.7 V)            2.58% (18.0 mV)         ``sram_clock_buffer_0`` (21.276, 56.97)
VSS    0.36% (2.55 mV)                     2.64% (18.5 mV)         ``sram_clock_buffer_0`` (21.276, 56.70)
=====  ==================================  ======================  =====================================

The drop is from run ``signoff_1_1`` at TT (0.7 V), with the power of the
sustained workload at TT, 32.8 mW, of which the eight SRAMs draw 24.7 mW.
Each SRAM draws 3.1 mW in sign-off's power report of that run, as the
typical-only view gives it, which is above the 1.5 mW per SRAM that the
plan assumed. The SRAM power, and so the drop, are estimates.

Clocks
------

================  ================  ============  ====================================================
Clock             Functional        Scan shift    Note
================  ================  ============  ====================================================
``clk_core``      909 ps (1.1 GHz)  10 ns         West edge
``pclk``          10 ns (100 MHz)   10 ns         South edge, asynchronous to ``clk_core``
================  ================  ============  ====================================================

The port budgets count from the mean clock arrival at the block's port
registers. Sign-off measured that mean arrival, and the largest departure
of one port register from it, in run ``signoff_1_1``.
The figures are the same in both modes.

============  =============================  =====  =====  =====  ==============
Clock         Figure (ps)                    SS     TT     FF     Port registers
============  =============================  =====  =====  =====  ==============
``clk_core``  Mean arrival                   199.4  148.6  119.8  112
\             Largest departure from mean    5.9    5.2    4.9
``pclk``      Mean arrival                   73.0   53.7   42.7   98
\             Largest departure from mean    1.3    1.1    0.9
============  =============================  =====  =====  =====  ==============

Sign-off gives the block's clock skew as 21.7 ps and its clock slew at TT
as 27.1 ps (run ``signoff_1_1``). Over every clock pin, SRAMs included, the
flow's own clock report of the same layout gives ``clk_core`` a latency of
172.2 to 238.6 ps at SS and 101.9 to 141.2 ps at FF, and ``pclk`` 67.0 to
81.7 ps at SS and 39.1 to 47.4 ps at FF, with the 5% derates applied.

Balance your ``clk_core`` tree so that the block's port registers see the
clock together with the top's registers on the ring and index paths. That
is, the block's ``clk_core`` pin must be reached earlier than your own
sinks by the mean arrival of the corner. Any skew left between them comes
out of the port budgets below. ``pclk`` needs balancing only against the
APB master, within its 5 ns budget. ``clk_core`` and ``pclk`` need no
balancing against each other, because every path between them passes a
synchronizer or a handshake.

Port budgets
------------

The block was closed with 27 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation, for setup at SS (0.63 V, 100 C) and for hold at SS and
FF. Your paths outside the block must meet these budgets, counted from the
mean clock arrival:

===================================================  ============  =============  ===  =========  =====================
Ports                                                Clock         Max            Min  Load (fF)  Driver assumed
===================================================  ============  =============  ===  =========  =====================
``ring_frame``, ``ring_valid``                       ``clk_core``  364 ps in      0    2          ``BUFx2_ASAP7_75t_L``
``idx_value``, ``idx_overflow``, ``idx_valid``       ``clk_core``  455 ps out     0    10         \-
APB4 inputs                                          ``pclk``      5 ns in        0    4          ``BUFx2_ASAP7_75t_L``
APB4 outputs                                         ``pclk``      5 ns out       0    4          \-
``scan_in[7:0]``, ``scan_out[7:0]``                  ``clk_core``  364 ps in,     0    4          ``BUFx2_ASAP7_75t_L``
                                                                   455 ps out
``scan_in[8]``, ``scan_out[8]``                      ``pclk``      5 ns each way  0    4          ``BUFx2_ASAP7_75t_L``
``clk_core``, ``pclk``, ``rst_core_n``, ``presetn``  \-            \-             \-   \-         ``BUFx2_ASAP7_75t_L``
===================================================  ============  =============  ===  =========  =====================

The budgets hold in both modes. A minimum of 0 means that hold was checked
with the data changing at the mean clock arrival. Sign-off met the budgets
in run ``signoff_1_1`` with a worst setup slack of +82.0 ps at SS inside
the block and +161.8 ps at the worst output port.

The hold ECO left every port path passing at FF with no input driver, so
hold no longer depends on the driver assumed above. ``make hold-report``
gave these figures on sign-off's parasitics of run ``signoff_1_1``, the
same as release 1.0's within 0.4 ps (run ``window_eco``):

========================  ==============================  ==============================  =====================
Paths                     FF, no drivers (ps)             FF, drivers (ps)                SS, no drivers (ps)
========================  ==============================  ==============================  =====================
Input port to register    +9.9 (``pwdata[13]``)           +15.6 (``ring_frame[4]``)       +30.1
Register to register      +8.7                            +8.7                            +24.7
Register to output port   +38.4                           +38.4                           +85.5
========================  ==============================  ==============================  =====================

The worst register-to-register path at FF runs from
``g_bank[0].u_bank.read_data[41]`` to the scan input of
``g_lane[14].u_lane.next_address[3]``. Flat timing at the top can read 4 to
6 ps worse than the block alone, so check hold flat at FF.

Resets
------

``rst_core_n`` and ``presetn`` are active low and asynchronous at the pins.
Their release need not be synchronous to any clock, because each passes a
two-flop synchronizer in its own clock domain. They have no port budget and
no arc in the models. Hold each reset low for at least 8 ``pclk`` periods
and 8 ``clk_core`` periods, with both clocks running. That is 80 ns at the
functional clocks and in shift.

What each reset does alone, from Interface of smd_slice, section Resets:

==============  ==================================  ==============================  ================================
Reset           Takes effect                        Keeps                           After release
==============  ==================================  ==============================  ================================
``rst_core_n``  At the third rising ``clk_core``    The table and every ``pclk``    A frame at the third rising
                edge after the pin falls. Frames    register, ``CTRL.run``          ``clk_core`` edge after the pin
                in flight are lost, ``idx_valid``   included                        rises is accepted when
                is low, ``ring_valid`` is ignored,                                  ``CTRL.run`` is 1. Frames at the
                ``rate_err`` is cleared and the                                     first and second edges are
                core is held                                                        ignored
``presetn``     At the third rising ``pclk`` edge   The table, and ``rate_err``,    A transfer decided at the third
                after the pin falls. Every          which lives in the core.        rising ``pclk`` edge after the
                register takes its reset value, so  Frames in flight complete with  pin rises is served
                ``CTRL.run`` is 0 and the core      the bound they were accepted
                drains and holds                    with
Both            Every register and the core take    The table                       As for each reset alone
                their reset state
==============  ==================================  ==============================  ================================

During a core reset ``STATUS.held`` and ``STATUS.core_reset`` both read 1,
two to three ``pclk`` edges after the core enters reset, and table accesses
and clears of ``rate_err`` end with ``PSLVERR``. A table access or clear
that is waiting for the core when ``STATUS.core_reset`` comes to read 1, as
when the core enters reset or when ``presetn`` ends before ``rst_core_n``,
also ends with ``PSLVERR``, and a table write ended in this way may already
have changed its word. After ``presetn``, when the core has become held by
then, a ``STATUS`` read decided at the fifth rising ``pclk`` edge after the
pin rises, or later, shows ``STATUS.held`` at 1, and a ``BOUND`` or table
access decided before that edge ends with ``PSLVERR``. A table write or
clear of ``rate_err`` that is waiting for the core when ``presetn`` falls
takes effect in the core, although the transfer gets no answer.

Neither reset clears the table. After ``presetn`` alone, repeat steps 2, 4
and 5 of the sequence below to restore ``BOUND`` and start the datapath.

Loading the table
-----------------

The table is 1,728 entries of 42 bits in eight banks, and it does not
depend on the bound, so firmware loads it once after power-up. Load it, and
change ``BOUND``, only while the core is held:

#. Write ``CTRL`` = 0.
#. Read ``STATUS`` until ``held`` is 1 and ``core_reset`` is 0.
#. For each bank b from 0 to 7, write ``TABLE_ADDR`` = b << 8. Then, for each
   word from 0 to 215, write ``TABLE_DATA_LO`` with entry bits 31:0,
   ``TABLE_DATA_HI`` with entry bits 41:32, and ``TABLE_CMD`` = 1.
   ``TABLE_ADDR`` steps to the next word after every table write that
   completes without error.
#. Write ``BOUND``.
#. Write ``CTRL`` = 1.

A ``TABLE_CMD`` transfer waits three to six ``pclk`` cycles for the core,
so a full load takes about 1,728 x 12 ``pclk`` cycles (0.2 ms). Any
transfer that ends with ``PSLVERR`` changed nothing, except a table write cut
off by a core reset, which may have changed its word. After a ``PSLVERR``,
go back to step 2 and write that bank again from its first word. You can
check the load with ``TABLE_CMD`` = 2, which reads the word at
``TABLE_ADDR`` into the data registers and steps the address the same way.

Table images
~~~~~~~~~~~~

The reference model writes the table as eight ``$readmemh`` images, one per
bank, 256 lines of 16 hex digits (one 64-bit word each, bits 63:42 zero,
words 216 to 255 zero). Run it from the top of the checkout::

    python3 -m model.smd_model images build/model/tables

The files are ``table_bank0.memh`` to ``table_bank7.memh``. Line w (from 0,
after the comment line) of ``table_bankb.memh`` is the word that goes to
``TABLE_ADDR`` = (b << 8) | w. Firmware that is built from the same images
writes the table that the testbench checks against. To check a single
frame's index from the command line::

    python3 -m model.smd_model index 0x000000555555 --bound 23

Scan
----

The block has full scan in nine chains, stitched by location, each in one
clock, so no chain needs a lockup latch (chain report of the layout of run
``signoff_1_1``):

===========  ===================================  ============  =====
Chains       Ports                                Clock         Flops
===========  ===================================  ============  =====
0, 2, 4, 6   ``scan_in[n]`` to ``scan_out[n]``    ``clk_core``  1,057 each
1, 3, 5, 7   ``scan_in[n]`` to ``scan_out[n]``    ``clk_core``  1,058 each
8            ``scan_in[8]`` to ``scan_out[8]``    ``pclk``      108
===========  ===================================  ============  =====

Shift runs at 100 MHz on both clocks with ``scan_en`` high. Connect the
scan ports to your test controller and hold ``scan_en`` low in functional
mode. Neither the models nor sign-off time a change of ``scan_en``, which
sign-off holds constant in each mode, so change it while the clocks are
stopped or time the change flat on the netlist. Release 1.5.1 times it on
release 1.5's layout, as its section below gives. The chain order is in the
final netlist. ``make scan-sim`` shifted a pattern through all nine chains
of the final netlist in run ``signoff_1_1``. The equivalence checks of
sign-off compare the netlist with ``scan_en`` at 0 only.

The 1.2 GHz grade
-----------------

``smd_slice_1g2`` is the same block laid out again for a 144 GBd bin, with
``clk_core`` at 833 ps (1.2 GHz), 120 symbols a cycle and 7.2 G rings/s.
It has the same RTL, ports and registers, so the firmware and the
interface are unchanged. ``make grade-views`` writes its views to
``build/grade/views/`` under the same file names as release 1.1's: GDS,
LEF, netlist, SS and FF SPEF, SDC at 833 ps, and SS and FF Liberty.

Its LEF is byte for byte release 1.1's, so a top placed and routed for
1.1 takes the grade without moving a wire. The outline (154.818 x 162.000
um), the 204 signal pins and their places, the monitor keep-out at
(51.840, 73.440) to (66.840, 88.440), open on M1 to M7 and the Vt layers,
and the 15 M7 shapes of each of ``VDD`` and ``VSS``, with the straps
stopping 0.1 um from the keep-out, are all identical. ``make
grade-check-views`` compares the grade's LEF with release 1.1's pin by pin,
strap by strap and layer by layer, and the top trial on the grade's views
gave the same routed top as on 1.1's (run ``grade_checks``).

What differs is the inside of the block, so the top must be timed again
with the grade's models, netlist and SPEF. The grade keeps the port
budgets of 1.1 (ring input 364 ps, index output 455 ps, APB 5 ns), so the
block's own share of each port path is 76 ps shorter.

=========================================  ===============  ===============
Figure                                     Release 1.1      Grade
=========================================  ===============  ===============
Ring input setup in the SS model           147.0 ps         139.9 ps
Latest clock to output in the SS model     447.0 ps         410.7 ps
Ring input hold in the FF model            84.6 ps          90.3 ps
Hold at FF, register to register           +8.7 ps          +8.4 ps
Hold at FF, inputs without drivers         +9.9 ps          +7.8 ps
Hold at FF, inputs with drivers            +15.6 ps         +12.9 ps
Hold at FF, outputs                        +38.4 ps         +37.3 ps
Power on the workload                      32.76 mW         35.53 mW
Static drop, VDD and VSS                   0.42%, 0.36%     0.48%, 0.44%
=========================================  ===============  ===============

The grade's figures come from the whole run ``signoff_1_2`` and the
reports after it, the model figures from ``grade_checks``. Release 1.1's
come from ``signoff_1_1_1``. The ring input must be held 5.7 ps longer
at FF than for 1.1. The worst drop of both lies at ``sram_clock_buffer_0``.
Power rises 8.4% for 9.1% more clock, most of it in the SRAMs (26.9 mW
against 24.7 mW).

To pick a grade, point the top's flow at one views folder or the other.
The two cannot be mixed in one instance, and the top's clock to each
instance must match its grade: 909 ps for ``build/flow/views`` and 833 ps
for ``build/grade/views``. Keep the 4 to 6 ps of margin for flat timing
inside the block's hold figures above, which leaves the grade 2.4 ps
beyond it register to register.

Release 1.3, the gated SRAM clocks
----------------------------------

Release 1.3 is the 1.1 GHz grade with each SRAM's clock gated by the
SRAM's chip enable, as an ECO on release 1.1's layout. An ICGx1 on fill
beside each SRAM's leaf clock buffer (``sram_clock_buffer_N``) stops the
SRAM's clock on every edge on which the SRAM neither reads nor writes, and
16 hold buffers pad the SRAM inputs that the gate's delay brought under 10
ps at FF. No other cell moved. ``make power-views`` writes its views to
``build/power/views/`` under the same file names as release 1.1's: GDS,
LEF, netlist, SS and FF SPEF, SDC, and SS and FF Liberty.

The LEF is byte for byte release 1.1's, so the outline, the 204 signal
pins and their places, the keep-out at (51.840, 73.440) to (66.840,
88.440) with its openings, and the 15 M7 shapes of each of ``VDD`` and
``VSS`` are identical, and a top placed and routed for 1.1 takes release
1.3 without moving a wire. ``make power-check-views`` compares the two
LEFs, and the top trial on release 1.3's views passed as on 1.1's (run
``signoff_1_3``).

What differs is power, the SRAM paths and 24 more cells, so the top must
be timed and its power summed again with release 1.3's models, netlist
and SPEF.

=========================================  ===============  ===============
Figure                                     Release 1.1      Release 1.3
=========================================  ===============  ===============
Power on the workload                      32.76 mW         14.43 mW
Of which the eight SRAMs                   24.75 mW         6.51 mW
Setup at SS                                +82.0 ps         +82.0 ps
Hold at FF, register to register           +8.7 ps          +8.9 ps
Worst hold at an SRAM input at FF          +13.4 ps         +9.1 ps
Placed cells                               40,711           40,735
=========================================  ===============  ===============

Release 1.1's figures come from ``signoff_1_1_1`` and ``power_baseline``,
release 1.3's from the whole run ``signoff_1_3`` and the SRAM path report
after it. The saving is what the kit's SRAM view charges: it draws 1.345
pJ on every edge of ``clk`` whether ``ce_in`` is high or not. Sign-off's
workload spends two thirds of its 7,539 cycles in reset and table loading,
with the SRAMs idle, so it saves 18.3 mW there. While dense traffic runs,
a bank reads on at most 23 of 32 edges and the saving is about 6.6 mW. A
real macro that draws less when deselected gains less.

For a top at 1.1 GHz, take ``build/power/views`` in place of
``build/flow/views``. The 1.2 GHz grade is not changed by release 1.3, and
its views stay in ``build/grade/views``.

Release 1.4, the gated register clocks
--------------------------------------

Release 1.4 is the 1.1 GHz grade laid out again at 909 ps with the SRAM
gates of release 1.3 and 129 more clock gates on the register groups that
hold a value for many cycles: each lane's frame, request, read and
accumulator registers, each reorder-buffer entry and the output register,
the input stage's and the dispatcher's per-frame registers, and each bank's
address, lane tag and read register (Specification of smd_slice, section
Clock gating and scan). No port, register, cycle or function changes, so
the firmware and the interface are as before. ``make lp-views`` writes its
views to ``build/lp/views/`` under the same file names as release 1.1's:
GDS, LEF, netlist, SS and FF SPEF, SDC, and SS and FF Liberty.

The layout keeps release 1.1's die, SRAM places and orientations, pin
plan, supply grid and monitor keep-out, blocked on M1 to M7 from the
floorplan with the straps cut 0.1 um clear of it. Its LEF is byte for byte
release 1.1's (``make lp-check-views``), so the outline, the 204 signal
pins and their places, the keep-out with its openings and the 15 M7
shapes of each of ``VDD`` and ``VSS`` are identical, and a top placed and
routed for 1.1 takes release 1.4 without moving a wire. The top trial on
its views passed as on 1.1's.

What differs is every cell and wire inside, so the top must be timed and
its power summed again with release 1.4's models, netlist and SPEF.

=========================================  ===============  ===============
Figure                                     Release 1.1      Release 1.4
=========================================  ===============  ===============
Power at line rate                         39.02 mW         27.48 mW
Setup at SS                                +82.0 ps         +68.5 ps
Hold at FF, register to register           +8.7 ps          +7.9 ps
Hold at FF, inputs without drivers         +9.9 ps          +10.3 ps
Worst hold at an SRAM input at FF          +13.4 ps         +13.8 ps
Static drop, worst rail                    0.44%            0.32%
Placed cells                               40,711           37,355
=========================================  ===============  ===============

Release 1.4's figures come from the ``smd_slice_lp`` run of the whole
sign-off run ``signoff_1_4`` and the hold and SRAM path reports after it,
release 1.1's from ``signoff_1_1_1``, ``power_baseline`` and
``power_line_rate``. The goal of 27.0 mW at line rate is missed by 0.48 mW
(``runs/lp_layout.rst``).

For a top at 1.1 GHz, take ``build/lp/views`` in place of
``build/flow/views`` or ``build/power/views``. The 1.2 GHz grade is not
changed by release 1.4, and its views stay in ``build/grade/views``.

Release 1.5, the power-driven layout
------------------------------------

Release 1.5 lays release 1.4's netlist out again at 909 ps with placement
and repair pricing a power test, and draws 26.84 mW at line rate, under
the goal of 27.0 mW. The RTL, the gates, the ports, the registers and the
cycles are release 1.4's, so the firmware and the interface are as before.
``make pd-views`` writes its views to ``build/pd/views/`` under the same
file names as release 1.1's: GDS, LEF, netlist, SS and FF SPEF, SDC, and SS
and FF Liberty.

The layout keeps release 1.1's die, SRAM places and orientations, pin
plan, supply grid and monitor keep-out, blocked on M1 to M7. Its LEF is
byte for byte release 1.1's (``make lp-check-views``), so a top placed and
routed for 1.1 or 1.4 takes release 1.5 without moving a wire, and the top
trial on its views passed as on 1.1's. Every cell and wire inside is new,
so the top must be timed and its power summed again with release 1.5's
models, netlist and SPEF. The register gates are ICGx4 cells in this
layout, the SRAM gates ICGx1.

=========================================  ===============  ===============  ===============
Figure                                     Release 1.1      Release 1.4      Release 1.5
=========================================  ===============  ===============  ===============
Power at line rate                         39.02 mW         27.48 mW         26.84 mW
Setup at SS                                +82.0 ps         +68.5 ps         +36.4 ps
Hold at FF, register to register           +8.7 ps          +7.9 ps          +10.1 ps
Hold at FF, inputs without drivers         +9.9 ps          +10.3 ps         +9.9 ps
Worst hold at an SRAM input at FF          +13.4 ps         +13.8 ps         +20.9 ps
Static drop, worst rail                    0.44%            0.32%            0.55%
Placed cells                               40,711           37,355           33,136
=========================================  ===============  ===============  ===============

Release 1.5's figures come from the ``smd_slice_lp`` run of the whole
sign-off run ``signoff_1_5`` and the hold and SRAM path reports after it.
Its setup slack is lower than release 1.4's by design: a stage of the
layout spends the slack above a kept 25 ps on smaller cells
(``runs/lp_power_driven.rst``).
The release run ``release_1_5``, ``make signoff`` with the release bars
from a clean clone of the release commit, repeated them and gave the same
final DEF and GDS (``runs/release_1_5.rst``).

For a top at 1.1 GHz, take ``build/pd/views`` in place of ``build/lp/views``.
The 1.2 GHz grade is not changed by release 1.5, and its views stay in
``build/grade/views``.

Release 1.5.1, the testbench closure
------------------------------------

Release 1.5.1 changes no RTL, netlist, layout or view, so every view above
stays as it is, and you take release 1.5's views from ``build/pd/views``.
It adds timing of ``scan_en`` on release 1.5's layout
(``make lp-scan-enable``). Each of the 8,754 ``SE`` pins is timed against
its own flop's or gate's clock at the 10 ns shift period, with ``scan_en``
arriving at most 364 ps and at least 0 ps after the mean ``clk_core``
arrival at the registers. The worst setup slack is +9153.9 ps at SS and
the worst hold slack +27.1 ps at FF (``u_input.u_run_sync.stage1``). The
report launches ``scan_en`` from ``clk_core``, so drive it from your test
controller aligned to ``clk_core``. A launch from ``pclk`` is not timed.
The earlier releases have no such report, and their ``scan_en`` change
must still be timed flat or made with the clocks stopped.

Release 1.6, the compact derivative
-----------------------------------

``smd_slice_compact`` is release 1.5's netlist laid out again on a smaller
die, for a DSP floorplan that wants a denser slice. Its RTL, gates,
ports, registers, cycles and firmware rules are release 1.5's, but its
outline, pins, supply straps and keep-out place are its own, so it is
not pin-compatible with release 1.5: a top that takes it must place the
block again and route to its pins. Release 1.5 stays the hand-off at
release 1.1's outline. ``make compact-views`` writes the derivative's
views to ``build/compact/views/`` under the same file names as release
1.1's.

==============================  ======================  ======================
Figure                          Release 1.5             Derivative
==============================  ======================  ======================
Die, width x height             154.818 x 162.000 um    128.790 x 136.080 um
Die area                        25,080.5 um2            17,525.7 um2
Monitor keep-out (block)        (51.840, 73.440) to     (36.936, 60.480) to
                                (66.840, 88.440) um     (51.936, 75.480) um
Power at line rate              26.84 mW                27.13 mW
Static drop, worst rail         0.55%                   0.41%
Setup at SS                     +36.4 ps                +37.1 ps
Hold at FF                      +10.1 ps                +7.8 ps
==============================  ======================  ======================

The derivative saves 7,554.8 um2 a slice, 302,192 um2 (0.30 mm2) for the
40 slices of the DSP. It draws 0.29 mW more than release 1.5 at line
rate, 11.4 mW more for 40 slices, and misses the project's goal of
27.0 mW by 0.13 mW (``runs/compact_layout.rst``). The figures come from
the ``smd_slice_compact`` run of the whole sign-off run ``signoff_1_6``. The drop is taken with the SRAMs at their line-rate power,
2.27 mW each, above the 1.5 mW that the supply plan assumed.

The pins keep release 1.1's edges, layers and order along each edge, on
track, and neighbours stay at least 0.096 um apart:

======  =====  ====  ==========================  ==================================================
Edge    Layer  Pins  Pin centres (um)            Clock and reset pins (um)
======  =====  ====  ==========================  ==================================================
West    M4     51    y = 49.692 to 84.300        ``clk_core`` at y = 59.436, ``rst_core_n`` at 84.300
East    M4     44    y = 49.692 to 85.644
South   M5     109   x = 5.004 to 123.756        ``pclk`` at x = 75.420, ``presetn`` at 69.324,
                                                 ``scan_en`` at 45.036
======  =====  ====  ==========================  ==================================================

Take the coordinates from the derivative's LEF. ``make
compact-check-pins`` holds every pin to its release 1.1 edge and order,
and ``make compact-top-trial`` places the block from its LEF with a
stand-in monitor in the keep-out above and the M8 and M9 grid. The M7
straps are the supply pins as before. Every piece of them is longer than
the top's 10.8 um M8 pitch, so each is crossed by an M8 strap of its own
net, and the straps stop 0.1 um clear of the keep-out.

The derivative carries 18 clusters of spare cells for a later change in
metal only, one per tile of about 25 um that holds logic. Each cluster
has an ``INVx2``, ``BUFx2``, ``NAND2x1``, ``NOR2x1``, ``AOI21x1``,
``OAI21x1``, ``AO22x1``, ``TIEHIx1`` and ``TIELOx1`` with their inputs on
the cluster's own tie-low net and their outputs open, and one ``SDFHx1``
on ``clk_core`` with its data tied low, on a scan chain. A multiplexer is
the ``AO22x1`` with the ``INVx2`` on its select. The flop draws power on
every clock edge, 0.025 mW for the 18, and its scan output feeds the next
flop of its chain, so a change that takes it must stitch the chain again.
The spare list below is written by ``make compact-spare-list`` from the
final DEF.

.. include:: spare_cells.rst

Power at line rate
------------------

The line never stops, so a top should sum the blocks' power at line rate:
dense frames, one every four cycles, over the steady window of sign-off's
``workload`` test. Until release 1.4 the figures were the mean over the
whole test, two thirds of which is reset and table loading. All figures
are at TT on sign-off's extraction.

=======================  ===========  ==========  ==========  ==============  ========================
Release                  Clock        Line rate   SRAMs       Static drop     Run
=======================  ===========  ==========  ==========  ==============  ========================
1.1 (and 1.0)            1.1 GHz      39.02 mW    24.84 mW    0.44%, 0.38%    ``line_smd_slice_window``
1.2                      1.2 GHz      42.43 mW    27.11 mW    0.50%, 0.46%    ``line_smd_slice_1g2``
1.3                      1.1 GHz      32.35 mW    18.19 mW    0.37%, 0.36%    ``line_smd_slice_power``
1.4                      1.1 GHz      27.48 mW    18.18 mW    0.32%, 0.32%    ``signoff_1_4``
1.5                      1.1 GHz      26.84 mW    18.17 mW    0.55%, 0.53%    ``signoff_1_5``
1.6 (derivative)         1.1 GHz      27.13 mW    18.17 mW    0.41%, 0.38%    ``signoff_1_6``
=======================  ===========  ==========  ==========  ==============  ========================

The drop is given for ``VDD`` and ``VSS``. As history, the whole-test means
were 32.76 mW (1.1), 35.53 mW (1.2) and 14.43 mW (1.3). At line rate each
gated SRAM draws 2.27 mW, above the 1.5 mW a SRAM that the supply plan
assumed, so the drop no longer sits below that assumption; it stays under
a sixth of the 3% limit. The SRAM figures are those of the kit's view,
which charges every edge of ``clk``: the gates save what that view
charges, and a macro that draws less when deselected gains less.

Known limits
------------

* The SRAM view is typical only, so every timing, power and drop figure
  through the SRAMs is an estimate. The constraints derate the SRAM's own
  delays by 10% each way in place of the 5% on-chip variation.
* The DRC deck ran on 55 of the die's 272 windows, as the sign-off command
  draws them, and 26,591 markers in 13 rules that stock blocks break too
  were not judged (run ``signoff_1_1``).
* LVS traced the metal and vias to the cells' pins, because the kit has no
  device extraction deck. The kit has no antenna rules either (run
  ``signoff_1_1``).
* The lane occupancy bound of 37 cycles, against a budget of 80 at 20
  lanes, is the worst that a heuristic search found, not a proof (run
  ``model_occupancy``).
* One mutant survives: ``u_table_port.step[0]`` stuck at 1 in
  ``step == STEP_TAKE``. It makes the table port capture the SRAM word one
  cycle early as well, and the capture in the next cycle overwrites it
  before anything reads it, so no test at the ports can see it (run
  ``signoff_1_1``).
* Hold at FF leaves +8.7 ps register to register, and flat timing at the
  top can read 4 to 6 ps worse (run ``signoff_1_1``).
* The block has 40,711 placed cells at 20 lanes, the largest accepted lane
  count (run ``signoff_1_1``). It is neither padded nor cut.
* Power leaves out glitches, because the activity comes from a simulation
  without cell delays.
* Release 1.5 meets the goal of 27.0 mW at line rate by 0.16 mW, about
  what the clock tree's placement alone moved between layouts of release
  1.4 (``runs/lp_power_driven.rst``). Release 1.4 draws 27.48 mW and
  release 1.3 32.35 mW at line rate against the same goal.
* The top trial judged design rules by its router alone, with a stand-in
  monitor of the project's own making. No rule deck ran on a merged GDS of
  a top (run ``top_trial``).
