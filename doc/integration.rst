Integration of smd_slice
========================

``smd_slice`` is a flat ASAP7 block that turns a frame of 24 ring decisions
every 4 cycles of ``clk_core`` into a 42-bit shell index, in frame order. The
DSP top instantiates 40 of them. This page is for you if you place the block
in the top, connect its clocks, resets and supplies, or write the firmware
that loads its table. The ports and registers are specified in Interface of
smd_slice, and the design in Specification of smd_slice.

Views
-----

``make views`` builds every view from a clean checkout and gathers them in
``build/flow/views/``. Each timing model is written in a session of its own,
with one corner loaded, from an SDC without the driving cells. Figures that
pass through the SRAMs rest on a single typical SRAM view and are
estimates. Hold at FF has 7.6 ps of slack inside the block, and flat timing
at the top can read 4 to 6 ps worse, so check hold flat at FF. The FF
model is written without input drivers, and its session reads -1.4 ps of
hold from ``scan_in[8]`` into the ``pclk`` chain, a path that sign-off,
with the port's driver, times at +7.6 ps. Give ``scan_in[8]`` a driver at
least as slow as the ``BUFx2_ASAP7_75t_L`` assumed here.

=================  ================================================================
View               Content
=================  ================================================================
GDS                Final layout, SRAM and cell layouts merged
LEF                Outline, pins by edge, obstructions on M1 to M7 and the keep-out
Netlist            Final routed Verilog netlist, with the scan chains
SPEF               Extracted parasitics of the routed block
Liberty, SS        Timing model at SS (0.63 V, 100 C)
Liberty, FF        Timing model at FF
SDC                The block's constraints for both modes, which the port budgets
                   below come from
=================  ================================================================

Placement and pins
------------------

The block is near square (height over width 1.0 to 1.2). Its outline is
fixed at RTL freeze and is taken from the LEF. The pins sit on three edges:

======  =================================================  =====
Edge    Ports                                              Layer
======  =================================================  =====
West    ``ring_frame``, ``ring_valid``, ``clk_core``,      M4
        ``rst_core_n``
East    ``idx_value``, ``idx_overflow``, ``idx_valid``     M4
South   APB4 with ``pclk`` and ``presetn``, ``scan_en``,   M5
        ``scan_in``, ``scan_out``
North   None                                               \
======  =================================================  =====

Place the block with its west edge against the decision slicer, and leave a
routing channel on the east edge toward the FEC de-interleaver. The ring
input and index pins sit in the middle band of their edges, between the
block's SRAMs. The APB pins lie on the south edge, off the two SRAMs there.

A 15 x 15 um keep-out for the process and thermal monitor lies at
mid-height, left of the block's center. The block places no cell there and
uses no M1 to M5, supply grid included. Its own wires cross it on M6 and M7
only. If you place the monitor there, check that the LEF leaves M1 to M5
open over the keep-out, because an abstract that blocks the whole outline
hides that opening.

Clocks
------

==============  ==================  ===========  ========================================
Clock           Functional          Scan shift   Requirement
==============  ==================  ===========  ========================================
``clk_core``    909 ps (1.1 GHz)    10 ns        Enters on the west edge
``pclk``        10 ns (100 MHz)     10 ns        Asynchronous to ``clk_core``, south edge
==============  ==================  ===========  ========================================

The block was closed with 27 ps of setup and 8 ps of hold uncertainty and
5% on-chip variation, for setup at SS (0.63 V, 100 C) and for hold at SS and
FF. The port budgets that the top must meet are:

=======================================  ==============================================
Ports                                    Budget outside the block
=======================================  ==============================================
``ring_frame``, ``ring_valid``           Arrive within 364 ps of the ``clk_core`` edge
``idx_value``, ``idx_overflow``,         The top's path to the de-interleaver may take
``idx_valid``                            455 ps of the 909 ps cycle
APB4 inputs and outputs                  5 ns each way in the 10 ns ``pclk`` cycle
=======================================  ==============================================

Use the block's Liberty views for the clock insertion delay and the port
timing. Neither stream has backpressure. The slicer must leave at least 4
cycles between frames, since a closer frame is dropped, and the de-interleaver must take an index in any cycle
in which ``idx_valid`` is high, including consecutive cycles.

Resets
------

``rst_core_n`` and ``presetn`` are active low and asynchronous at the pins.
Their release need not be synchronous to any clock, since each passes its
own synchronizer inside the block. Hold each reset low for at least 8
``pclk`` periods and 8 ``clk_core`` periods (80 ns at the functional
clocks), with both clocks running. A shorter core reset can let a table
write that was refused with ``PSLVERR`` still land. What each reset does
alone is in Interface of smd_slice, section Resets.

Supplies and IR drop
--------------------

The block has one supply, VDD and VSS. Its grid ends on M7, and its M7
straps are the supply pins. Your M8 and M9 grid must land on every M7 strap
of the block, with vias on each crossing.

The static IR-drop limit is 3% on each rail for the whole path from the
top's supply to the cells, so the block's drop and the top's drop add. The
block reports its own worst drop, measured from its M7 pins with 1.5 mW
assumed for each of its eight SRAMs at one read per cycle, in its sign-off
report. Your grid must keep the top's share within 3% less that figure. The
plan leaves at least half of the 3% to the top.

====================================  ==================
Figure                                Value
====================================  ==================
Block's worst static drop, VDD        to be measured
Block's worst static drop, VSS        to be measured
Block power, sustained workload       to be measured
====================================  ==================

Scan
----

The block has nine scan chains: ``scan_in[7:0]`` to ``scan_out[7:0]`` in
``clk_core`` and ``scan_in[8]`` to ``scan_out[8]`` in ``pclk``. Shift runs at
100 MHz on both clocks with ``scan_en`` high. Tie ``scan_en`` low in
functional mode. The chain order is in the final netlist.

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

A ``TABLE_CMD`` transfer waits for the core, typically four to six ``pclk``
cycles, so a full load takes about 1,728 x 12 ``pclk`` cycles (0.2 ms). Any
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
writes exactly the table that the testbench checks against. To check a
single frame's index from the command line::

    python3 -m model.smd_model index 0x000000555555 --bound 23
