Specification of smd_slice
==========================

``smd_slice`` is one shell-mapping dematcher slice of the coherent DSP, which
carries 40 of them. It takes a frame of 24 hard ring decisions (2 bits per
ring) every 4 cycles of ``clk_core`` at 1.1 GHz, looks up one table entry for
each non-zero ring, adds the entries into the frame's 42-bit shell index and
returns the indices in frame order to the FEC de-interleaver. That is
6.6 G rings/s per slice. The block is hardened flat in ASAP7, with about
41,000 placed cells at 20 lanes and eight 256x64 SRAMs (``fakeram_256x64``).

The ports, the registers, the firmware sequence rules and the reset timing
seen from outside are given in Interface of smd_slice, which binds the RTL
and the testbench. This page is the design behind that interface. Where the
two differ, the interface page wins and this page is corrected.

Function
--------

Ring p (0 to 23) is ``ring_frame[2p+1:2p]`` with value v[p] from 0 to 3, and
ring 0 is the most significant ring of the order. For the weight bound B
(0 to 23), a frame is in bound when its ring values add up to at most B.
Each non-zero ring has the remaining weight

    r[p] = B - (v[0] + ... + v[p-1])

and the index is the sum, over the non-zero rings, of the table entry
T[p][r[p]][v[p]]. The table holds cumulative tail counts:

    T[p][r][v] = N(23-p, r) + N(23-p, r-1) + ... + N(23-p, r-v+1)

where N(k, w) counts the sequences of k rings with a total weight of at most
w (N(0, w) = 1 for w >= 0, and N(k, w) = 0 for w < 0). With this table the
index is the rank of the frame among all in-bound frames in lexicographic
order. A frame over the bound leaves with ``idx_overflow`` set and
``idx_value`` zero, and reads no table word.

=====================================  ===================
Quantity                               Value
=====================================  ===================
In-bound frames at B = 23, N(24, 23)   3,034,687,817,460
Largest entry, T[0][23][3]             2,744,179,156,984
Entry and index width                  42 bits
Remaining weight of a read entry       v[p] to 23
=====================================  ===================

Every index is below N(24, 23) < 2^42, so the 42-bit accumulator never
wraps with the standard table. The hardware adds whatever the table holds,
modulo 2^42. The table does not depend on B, so firmware loads it once.

You can compute any index with the reference model::

    python3 -m model.smd_model index 0x000000555555 --bound 23

Units and pipeline
------------------

=================  ======================  ===============================================================
Unit               Module                  Job
=================  ======================  ===============================================================
Input stage        ``smd_input``           Frame register, rate rule, run and hold state, prefix sums,
                                           compare chain against the core's copy of the bound, remaining
                                           weight of every ring, overflow flag
Dispatcher         ``smd_dispatch``        Sends frame k to lane k mod LANES with its values, remaining
                                           weights, non-zero mask and first request
Lanes              ``smd_lane`` (LANES)    Walk the non-zero rings in position order, one bank request at
                                           a time, and add each returned entry into a 42-bit accumulator
Ring search        ``smd_ring_search``     Finds a lane's next non-zero ring and its bank and word
Bank arbiter       ``smd_arbiter``         For each bank, grants one requesting lane a cycle, oldest frame
                                           first
Crossbar           ``smd_xbar``            Address from the granted lane to each bank, 42-bit read data
                                           from each bank back to the lane that asked
Banks              ``smd_bank`` (8)        SRAM wrapper ``smd_sram_256x64``, bank address register, bank
                                           read register, table-load port
Reorder buffer     ``smd_rob``             One entry per lane, read in frame order into the output register
Register file      ``smd_regs``            APB4 slave in ``pclk``, control, status, table access
Table-load path    ``smd_table_port``      Carries one table access or ``rate_err`` clear from ``pclk`` to
                                           ``clk_core`` by a four-phase handshake
Wrappers           ``smd_clock_gate``,     Clock gate, two-flop synchronizer, reset synchronizer
                   ``smd_sync``,
                   ``smd_reset_sync``
=================  ======================  ===============================================================

A lane keeps its current request and the request after it in registers. A
grant moves the second into the first, and the ring search finds the one
after that from registered state, one cycle ahead. The one-cycle loop is
therefore only the request register, the bank arbitration, the grant and a
two-way select. A lane that loses presents the same request in the next
cycle.

Each bank grants the requesting lane that comes first in dispatch order,
counting from the reorder buffer's head lane. Because frame k always goes to
lane k mod LANES, that order is the age order of the frames in flight, as
long as no lane is busy when it is dispatched. The oldest frame in flight
therefore never waits, and a younger frame never delays an older one.

A look-up takes one cycle for each of these steps, with no multicycle path:

#. request register, arbitration and address select into the bank address
   register beside the arbiter;
#. the wire to the SRAM pins, where the SRAM samples the address;
#. the SRAM read into the bank read register, on the way to the lanes;
#. the wire and the 8-to-1 select into the lane's read register;
#. the add into the accumulator.

Latency
~~~~~~~

Latency is counted in ``clk_core`` edges from the edge that loads the frame
register to the edge that loads the output register. A cycle is numbered by
the edge that starts it, so a request presented at edge n is granted in
cycle n. For a frame with 23 non-zero rings and no bank conflict:

=======================================================  =====  =====
Step                                                     Edges  Edge
=======================================================  =====  =====
Frame register                                           \      0
Input stage and dispatcher into the lane (dispatch)      4      4
First request presented and granted                      1      5
The other 22 requests, one grant a cycle                 22     27
Last grant to the accumulator (look-up steps 1 to 5)     5      32
Write into the reorder buffer                            1      33
Output register                                          1      34
=======================================================  =====  =====

A frame with n non-zero rings and no conflict takes n + 11 edges, so the
requirement of 36 holds with 2 edges to spare. A frame with no table read
(all rings zero, or over the bound) is written into the reorder buffer one
edge after dispatch and takes 6. A frame that waits for an older one leaves
in the cycle after it, so indices can come on consecutive cycles.

Lane occupancy
--------------

A lane is occupied from its dispatch edge to the edge that writes its result
into the reorder buffer, and it is free again from the edge after that
write. A dense frame without conflicts occupies its lane for 29 cycles
(edges 4 to 33). At one frame every 4 cycles a lane is dispatched again
4*LANES cycles later, so the occupancy must be less than 4*LANES. Bank
conflicts lengthen the occupancy but never slow the rate, because the input
stage never waits for a lane.

Conflicts fall hardest on sparse frames, which can lose 18 arbitrations but
start short. The figure to bound is therefore the occupancy, not the number
of conflicts. The cycle model (``model/smd_cycle.py``) runs this pipeline
edge by edge, and the occupancy search (``model/search_occupancy.py``)
looks for the worst stream over dense 23-ring frames, bank-aligned patterns,
sparse and mixed streams, the design review's witness stream, random streams
and hill-climbing mutation, at 4 cycles a frame and with gaps of up to 8
cycles:

=====  ==========  ===============  ======  =============  ===============
LANES  Budget      Worst occupancy  Margin  Worst latency  Most lost
       (4*LANES)   found                                   grants, 1 frame
=====  ==========  ===============  ======  =============  ===============
12     48          37               11      42             17
16     64          37               27      42             18
20     80          37               43      42             18
=====  ==========  ===============  ======  =============  ===============

The worst occupancy, 37 cycles, comes from a 23-ring frame that loses 8
arbitrations. The search is not a proof, and its coverage is described in
the run record Lane occupancy search. At 37 cycles at most
10 frames are in flight, so the arbitration order and every figure above
are the same at any LANES from 12 to 20. The model's worst stream is kept
as ``tests/cases/model_worst_stream.memh`` for the testbench.

While no lane is busy at dispatch, two further properties follow. A
reorder-buffer entry is never written before it has been read, because the
older frames' results all leave before the lane's next frame can finish.
And the head lane's frame is always the oldest in flight, so age
arbitration is exact. The testbench asserts that no lane is busy at dispatch
and that no entry is written before it is read.

LANES sizing
~~~~~~~~~~~~

``LANES`` is the one sizing parameter, planned at 16, with 12 to 20
accepted. It changes the conflict headroom and the reorder depth, never the
throughput. It is set after the first synthesis to the value whose placed
cell count comes nearest to 50,000. The first synthesis (run ``lane_counts``
in the run records) gave the counts below. No value in the accepted range
comes near 50,000 placed cells, so ``LANES`` is set to 20, the nearest. The
row for 20 is the frozen RTL as routed (run ``signoff_full``).

=====  ==============  ==============  ==============  ==================
LANES  Synthesized     Cell area       Placed cells    Core (um)
       cells           (um2)
=====  ==============  ==============  ==============  ==================
12     21,152          3,428           not placed      not placed
16     26,874          4,354           30,328          143.370 x 151.200
20     33,590          5,300           40,708          150.498 x 157.680
=====  ==============  ==============  ==============  ==================

The placed count at 20 lanes includes the clock tree and the hold buffers
of the routed layout. The counts above correct the first estimate of
50,000 placed cells. The planned size is about 41,000 placed cells at
``LANES`` = 20, and the limit on synthesized cells is twice that, 82,000.
The block is neither padded nor cut to reach a count.

Memories and table layout
-------------------------

The table lives in eight single-port 256x64 banks. Ring p is in bank
p mod 8, slot s = p div 8, so each bank holds three positions. The entry for
remaining weight r and value v is at word

    word = 72*s + 3*r + (v - 1)

which gives 216 words in each bank (r from 0 to 23, v from 1 to 3, 1,728
entries in all). The entries with r < v are loaded but never read, so the
datapath reads only words 3 to 215. Words 216 to 255 are never read, so
firmware need not load them, and the model's images give them as zero.
Each word holds the entry in bits 41:0, and bits 63:42 are written as zero.

The model writes the eight bank images as ``$readmemh`` files, one 64-bit
word per line (16 hex digits), named ``table_bank0.memh`` to
``table_bank7.memh``::

    python3 -m model.smd_model images build/model/tables

A bank is read by the datapath in one cycle for each grant, at most once a
cycle, and is written only by the table-load path while the core is held.
The SRAM's read power is taken as 1.5 mW per bank at one read per cycle.

``fakeram_256x64`` has one typical timing view for every corner. Its own
delays are therefore derated by 10% each way in place of the 5% OCV, and
every timing figure that passes through an SRAM is an estimate.

Clocks, resets and modes
------------------------

==============  ==================  ===========  ======================================
Clock           Functional          Scan shift   Note
==============  ==================  ===========  ======================================
``clk_core``    909 ps (1.1 GHz)    10 ns        132 GBd at 120 symbols per cycle
``pclk``        10 ns (100 MHz)     10 ns        Asynchronous to ``clk_core``
==============  ==================  ===========  ======================================

The 1.2 GHz grade ``smd_slice_1g2`` runs ``clk_core`` at 833 ps for a
144 GBd bin, with the same RTL, modes and ``pclk``. It delivers 24 rings
every 4 cycles there too, 7.2 G rings/s, with the same 34-cycle latency.

The modes are ``func`` (``scan_en`` 0) and ``shift`` (``scan_en`` 1). Both
clocks run at 100 MHz in ``shift``.

Both resets are active low and asynchronous at the pins. Each passes a
two-flop reset synchronizer in its own clock domain and then acts
synchronously, because no ASAP7 scan flop has an asynchronous reset. Every
flop is then a scan flop. A synchronous reset needs a clock edge, so the
synchronized core reset is ORed into the enable of every clock gate that
has reset flops behind it.

Each reset must stay low for at least 8 ``pclk`` periods and 8
``clk_core`` periods, with both clocks running. The length is set by the
longest of these sequences:

=====================================================  ======================
Sequence                                               Needs
=====================================================  ======================
Reset synchronizer asserts (third edge after the pin)  3 periods of its clock
Clock gate latch passes the ORed enable                1 period
One reset edge with every gate open                    1 period
Table handshake: the ``pclk`` side sees the core       a little over 4
                                                       ``pclk`` periods
reset (third ``pclk`` edge) and withdraws a pending
request (next edge), and the core side sees the
request low before it leaves reset
=====================================================  ======================

The first three need 5 periods of the reset's own clock. The handshake needs
about 4 ``pclk`` periods (41 ns) of core reset: if the core left reset
earlier, it would still see the request and carry out a write that the
``pclk`` side had already ended with ``PSLVERR``. A write cut off by the
core reset may therefore already have changed its word, and the interface
page says so. 8 periods of each clock cover every sequence with room to
spare.

What each reset does alone, the edge at which it takes effect and the first
access that is served after it are specified in Interface of smd_slice,
section Resets.

Clock-domain crossings
----------------------

Only four kinds of signal cross between ``clk_core`` and ``pclk``. Every
synchronizer is an ``smd_sync`` instance (two flops), and every path between
the clocks is bounded by one core period (909 ps) with clock latency
ignored, and has no hold check. The bound keeps each crossing far inside
the two synchronizer cycles for which its data is held steady.

=======================  ===========================  ===========================================
Kind                     Signals and direction        Synchronizer
=======================  ===========================  ===========================================
Control levels           ``CTRL.run``, ``pclk`` to    ``smd_sync`` in the receiving clock
                         core. Core-reset state,
                         ``rst_core_n`` to ``pclk``
Data copied while held   ``BOUND``, ``pclk`` to core  None. The core copies it on every edge
                                                      while held and leaves the held state only
                                                      after seeing ``CTRL.run`` high, by which
                                                      time ``BOUND`` has been steady for at
                                                      least one ``pclk`` transfer
Four-phase handshake     Table access and             Request through ``smd_sync`` in
                         ``rate_err`` clear,          ``clk_core``, acknowledge through
                         ``pclk`` to core and back    ``smd_sync`` in ``pclk``. Address and data
                                                      registers are loaded before the request
                                                      and captured after it has crossed
Status levels            ``held``, ``rate_err``,      ``smd_sync`` in ``pclk``
                         core to ``pclk``
=======================  ===========================  ===========================================

``rate_err`` is kept in the core as a sticky level, because a dropped frame
is a single 909 ps event that a ``pclk`` synchronizer would mostly miss. Its
clear travels on the four-phase handshake.

The reset pins reach only their own reset synchronizers, which accept any
arrival. They have no port budget and no hold check, and each is bounded by
one core period so that the release is seen at the edge the interface page
gives.

Clock gating and scan
---------------------

Each lane has its own clock gate, enabled from dispatch until its result is
in the reorder buffer. The table-load path has one, enabled while a table
access is pending. Each gate is an ICG whose test enable is ``scan_en``, and
the synchronized core reset is ORed into every enable.

Release 1.3, the power ECO of the 1.1 GHz grade, also gates the clock of
each SRAM with the SRAM's own chip enable (``address_valid | table_enable``),
through a gate in ``smd_bank`` whose test enable is ``scan_en``. An SRAM is
then clocked only on the edges where it reads or writes, and on every edge
in scan shift. The 1.2 GHz grade is unchanged.

Unlike the other gates, these eight carry no core reset in their enable.
Nothing behind them is reset, and the bank takes its SRAM's output for a
lane only in the cycle after a read, so an edge that a closed gate holds
back changes nothing that is used. Two assertions in the RTL check this in
simulation. ``read_data_after_read`` requires that the bank read register
holds a word for a lane only when the SRAM read on the edge before.
``sram_enable_known`` requires the enable, and so the gated clock, to be
known once the reset is through.

A deselected SRAM sees no edge, so its output holds the last word read. The
project's SRAM model (``tb/models/fakeram_256x64.sv``) holds ``rd_out``
whenever ``ce_in`` is low. The kit's behavioural model makes ``rd_out``
unknown on every edge with ``ce_in`` low, and holds it once the clock is
gated. The gating changes no port, throughput or latency.

Release 1.4, the register-gated layout of the 1.1 GHz grade, keeps these
gates and adds one gate to every register group that holds a value for
many cycles. Each is an ``smd_clock_gate`` whose test enable is
``scan_en``, and each opens only on the edges that load its registers:

===========================  =====================================  ==================================
Gate                         Registers                              Enable
===========================  =====================================  ==================================
``u_lane.u_offsets_gate``    ``offsets``, ``result_overflow``       ``load``
``u_lane.u_request_gate``    ``request_bank``, ``next_bank``,       ``load | granted | (busy &
                             ``mask``, ``next_address``,            ~|request_bank & |next_bank)``,
                             ``request_address``                    or the core reset
``u_lane.u_read_gate``       ``read_value``                         ``read_hit``
``u_lane.u_sum_gate``        ``accumulator``                        ``load | read_taken``
``u_rob.u_entry_gate`` (20)  each entry's ``value``, ``overflow``   that entry's ``write``
``u_rob.u_output_gate``      ``idx_value``, ``idx_overflow``        ``read | idx_valid``, or the
                                                                    core reset
``u_input.u_frame_gate``     ``frame``                              ``accept``
``u_input.u_sum_gate``       ``sum_values``, ``sum_before*``,       ``frame_valid``
                             ``sum_weight``
``u_input.u_out_gate``       ``out_offsets``, ``out_mask``,         ``sum_valid``
                             ``out_overflow``
``u_dispatch.u_frame_gate``  ``offsets``, ``mask``,                 ``in_valid``
                             ``first_bank``, ``first_address``,
                             ``overflow``
``u_bank.u_request_gate``    ``address``, ``address_tag``           ``request_valid``
``u_bank.u_tag_gate``        ``sram_tag``                           ``address_valid``
``u_bank.u_read_gate``       ``read_data``                          ``sram_read_last``
===========================  =====================================  ==================================

The lanes' gates sit behind the lane's own gate. ``read_hit`` is a new lane
input, the OR of the banks' ``read_select`` bits for the lane, and
``read_taken`` is ``read_hit`` one cycle later, from a reset flop, so the
accumulator adds each word in the cycle after it arrives and clears at
dispatch. ``sram_read_last`` is a reset flop holding ``sram_enable &
~sram_write`` of the edge before, so the bank read register takes a word
after every SRAM read, for a lane or for a table read-back alike.
``read_select`` stays clocked on every edge, so that its bits clear after a
read. Of the new gates, only the request gate and the output gate have
reset flops behind them, so only they OR the core reset into their enable. No register moves
stage and no cycle is added.

Where a gate rests on an invariant, the RTL asserts it in simulation.
``lane_data_only_on_read`` requires a lane's read data to be zero whenever
``read_hit`` is low, and ``lane_read_while_busy`` a read only while the
lane is busy. ``lane_idle_advance_empty`` requires that an advance with the
request gate shut would load nothing new, because the search finds
nothing. ``idle_output_zero`` requires ``idx_value`` and ``idx_overflow``
to be zero whenever ``idx_valid`` is low. ``lane_gate_enables_known``,
``bank_gate_enables_known``, ``input_gate_enables_known``,
``dispatch_gate_enable_known`` and ``rob_gate_enables_known`` require every
new enable to be known once the reset is through. The 1.2 GHz grade is
unchanged.

Full scan uses eight chains in ``clk_core`` (``scan_in[7:0]`` to
``scan_out[7:0]``) and one in ``pclk`` (``scan_in[8]`` to ``scan_out[8]``).
The flops are swapped for scan flops after the floorplan, and the chains are
stitched by location after the first global placement. Because each chain
stays in one clock, no chain needs a lockup latch. No chain ends on a
synchronizer's first stage, so that stage never drives a port. In the RTL
the scan ports stand without function and the outputs are tied low, so that
the LEF and the RTL agree.

Gate activity
~~~~~~~~~~~~~

The power of releases 1.4 and 1.5 rests on every clock gate opening only on
the edges on which its group loads. No port shows an extra opening, and
sign-off's bench may not reach inside the design. You therefore check the
gates with ``make gate-activity``, which simulates the doubly patched RTL
with a monitor bound into ``smd_slice``. For each of the 158 gates the
monitor counts the edges of the gate's own clock on which the gate opens
while its group loads nothing. Two stimuli are played. The power test
applies both resets, writes ``BOUND`` to 23 and sets ``CTRL.run`` over APB,
then presents dense frames every 4 cycles, 2,048 cycles of ``clk_core`` in
all. The testbench's ``workload`` run also loads the tables over APB. The
testbench is compiled unchanged, and the monitor is bound into its ``dut``.

A group loads on an edge when the RTL gives one of its registers a new value
to hold. This is judged by the RTL's conditions, not by a change of value:

* the core reset, for a group with reset registers behind its gate;
* the condition of the register's ``if``, where the RTL before gating has
  one (``accept``, ``load``, ``advance``, ``write[l]``);
* for registers that the RTL before gating loaded on every edge, the valid
  bit of the data that they take (``frame_valid``, ``sum_valid``,
  ``in_valid``, a grant of the bank, ``address_valid``, ``sram_valid``);
* for an SRAM, its own ``chip_enable``.

The lane's own registers (``busy``, ``retire``, ``read_taken``) are assigned
on every edge but hold zero while the lane is idle, so the lane loads from
dispatch until its result is written, and in reset. The reorder buffer's
output register loads on a read and on the edge after one, which returns
the index to zero as the interface requires. The table port loads in reset,
on a start, on every step of the handshake and when the acknowledge returns
to zero. The bank read register also loads in the table port's
``STEP_WAIT`` of a table read from its bank, when it takes the word for the
read-back. The lane's read and accumulator conditions are taken from the
banks' ``read_select`` outputs (``bank_select``) and not from ``read_hit``,
so that a fault in the read marker shows.

Counting starts on the edge after the first one with the synchronized core
reset low, because no register is known before it. An opening whose load
condition is unknown counts as one that loads nothing. The lane's inner
gates are counted on the lane's gated clock, the only clock that they see.

Every figure is zero, because no gate opens early by design. Each enable
equals its group's load condition or implies it, and the lane's request
gate stays shut on an advance that would load the same values. The gates
that carry the core reset open on every edge of a reset, but each of their
groups holds reset registers, so each of those edges is a load.

==============  ==============================  ========================  ==============================  =======
Group           Gates                           Enable                    Load condition                  Allowed
==============  ==============================  ========================  ==============================  =======
sram            ``u_bank.u_sram_clock_gate``    ``address_valid |         the SRAM's ``chip_enable``      0
                (8)                             table_enable``
bank_request    ``u_bank.u_request_gate`` (8)   ``request_valid``         a grant of the bank,            0
                                                                          ``|grant[b]``
bank_tag        ``u_bank.u_tag_gate`` (8)       ``address_valid``         ``address_valid``               0
bank_read       ``u_bank.u_read_gate`` (8)      ``sram_read_last``        ``sram_valid``, or              0
                                                                          ``STEP_WAIT`` of a table read
                                                                          from the bank
lane            ``u_lane.u_clock_gate`` (20)    ``busy | load | ~rst_n``  ``busy | load | ~rst_n``        0
lane_offsets    ``u_lane.u_offsets_gate`` (20)  ``load``                  ``load``                        0
lane_request    ``u_lane.u_request_gate`` (20)  ``request_load |          ``load | advance | ~rst_n``     0
                                                ~rst_n``
lane_read       ``u_lane.u_read_gate`` (20)     ``read_hit``              ``bank_select[b][l]`` of any    0
                                                                          bank
lane_sum        ``u_lane.u_sum_gate`` (20)      ``load | read_taken``     ``load``, or                    0
                                                                          ``bank_select[b][l]`` of any
                                                                          bank on the edge before
rob_entry       ``u_rob.u_entry_gate`` (20)     ``write[l]``              the lane's ``result_valid``     0
rob_output      ``u_rob.u_output_gate`` (1)     ``read | idx_valid |      ``read | idx_valid | ~rst_n``   0
                                                ~rst_n``
input_frame     ``u_input.u_frame_gate`` (1)    ``accept``                ``accept``                      0
input_sum       ``u_input.u_sum_gate`` (1)      ``frame_valid``           ``frame_valid``                 0
input_out       ``u_input.u_out_gate`` (1)      ``sum_valid``             ``sum_valid``                   0
dispatch_frame  ``u_dispatch.u_frame_gate``     ``in_valid``              ``in_valid``                    0
                (1)
table_port      ``u_table_port.u_clock_gate``   ``(request_seen ^ ack) |  ``start``, ``step !=            0
                (1)                             (step != STEP_IDLE) |     STEP_IDLE``, ``ack &
                                                ~rst_n``                  ~request_seen`` or ``~rst_n``
==============  ==============================  ========================  ==============================  =======

The figures are kept in the check's group table
(``tests/gate_activity/gate_groups.tsv``). The table above is written from
it by ``gate_activity.py table``, and the check fails when the two differ,
so you change a figure in the group table and then print the table again.
The check also fails on a gate of the table that the design does not
contain, on an ``smd_clock_gate`` instance that is in no group, on a missing
or unreadable count line, on a gate that opens in neither run, on a
simulator exit other than 0, and on a run that stops before its end (the
power test's last change, or ``BENCH PASS``).

``make gate-activity-fault`` sticks ``lane_read_hit`` at 1 for lane 3 and
bank 5 in a copy of the RTL and runs the check with the RTL's assertions
off, as the mutants check runs. The check must then fail on lane 3's read
gate in both runs.

Timing budgets
--------------

=====================================  ======================================
Item                                   Value
=====================================  ======================================
Setup corner                           SS, 0.63 V, 100 C
Hold corners                           SS and FF
Clock uncertainty                      27 ps setup, 8 ps hold, both modes
On-chip variation                      5% (0.95 early, 1.05 late)
Ring input delay                       364 ps of 909 ps
Index output delay                     455 ps of 909 ps
APB input and output delay             5 ns of 10 ns
Scan ports in ``shift``                ring and index budgets for chains
                                       0 to 7, APB budgets for chain 8
Constraint units                       ps and fF
=====================================  ======================================

Port budgets count from the mean clock arrival at the block's registers.
The ring input leaves 518 ps after uncertainty for the path from the west
pins to the frame register, so the input stage sits at the west edge. The
index output leaves 427 ps for the output register's clock-to-output and
the wire to the east pins. The registers on port paths must also see the
clock close to the mean arrival, and the clock enters on the west while the
output register sits on the east. The index output is therefore the
tightest port path and is watched from the first placement.

The grade keeps every budget above, the port delays included, so at 833 ps
the ring input leaves 442 ps after uncertainty and the index output 351
ps. Its crossing and reset bounds are one period of 833 ps.

Floorplan
---------

The core is sized for 46% utilization, counting the standard cells and the
SRAMs over the whole core area, keep-out included:

    core area = (cell area + 5,618 um2) / 0.46

where 5,618 um2 is the outline of the eight SRAMs (8 x 16.72 x 42 um). The
height over width is 1.0 to 1.2.

==============================  ===================  =================
Quantity                        First estimate       After synthesis
==============================  ===================  =================
Cell area                       7,000 um2            5,300 um2
Cells and SRAMs                 12,618 um2           10,918 um2
Core area at 46%                27,430 um2           23,731 um2
Core, width x height            161 x 170 um         150.498 x 157.680 um
Utilization of that outline     46.1%                46.0%
==============================  ===================  =================

The floorplan recomputes the core from the synthesized cell area, with the
width snapped to the placement site and the height to eight rows (2.16 um),
which keeps the SRAMs' M4 pins on track. The die adds a margin of 2.16 um
on each side, 154.818 x 162.000 um. The outline above is frozen with the
RTL (see RTL freeze). Taps, the clock tree and repair raise the routed
utilization to 52.0%.

The data flows west to east through the core. No region, guide or cluster
is set, so each unit lies where the placer puts it along the data path::

                               north
         +-------------------------------------------------+
         |        [B2 >]   lane logic   [< B3]             |
         | [B1 >] frame    request  read   read  [< B4]    |
    west | ring   input  [keep-out] arbiter  xbar rob  idx | east
         | [B0 >] stores   regs   address value [< B5]     |
         |        [B7 >] regs, table port [< B6]           |
         +-------------------------------------------------+
                   south: APB, pclk, presetn, scan

.. figure:: images/units.png
   :width: 60%

   Placed cells colored by unit, after detailed placement

=======================================  =================  ==============================================
Unit                                     Centroid (um)      Where it lies
=======================================  =================  ==============================================
Input stage                              25.8, 53.0         West edge, beside bank 0
Dispatcher                               40.1, 60.0         East of the input stage, spread toward every lane
Lanes, frame stores                      45.6, 86.6         West half, around the keep-out
Lanes, request registers                 67.6, 83.5         Between the keep-out and the arbiter
Arbiter and address select               81.1, 82.3         East of the keep-out, at the center of the banks
Crossbar read data                       114.2, 78.2        A north-south column east of the arbiter
Lanes, read value and accumulator        119.3, 78.2        Along the crossbar column
Bank registers                           93.0, 74.7         Address registers beside the arbiter, read
                                                            registers toward the crossbar column
Reorder buffer and output register       121.4, 76.0        East, output register at the east edge
Register file and table port             98.1, 41.3         South, above bank 6 and in the south channel
=======================================  =================  ==============================================

Each lane is stretched west to east along its own pipeline rather than
kept in a row of lanes, and the north and south channels between the SRAM
pairs hold mostly lane logic. The table comes from ``scripts/unit_image.py``
on the placed design of run ``signoff_hold`` (see the run records).
Regions that force the lanes into two rows of LANES/2 and the bank read
registers into strips beside their SRAMs were tried at placement (run
``floorplan_units``): they cost about 25% more global-route wire and about
30 ps of setup slack, with no timing gained, so the floorplan sets none.

SRAMs
    The eight banks sit two to a side, upright (16.72 um wide, 42 um high).
    The pins of ``fakeram_256x64`` lie on its left edge on M4, and each macro
    faces its pins toward the logic: the west pair mirrored, the east pair
    unrotated, and the north and south pairs facing each other across a
    channel of about 20 um. The west
    and east pairs stand above and below a middle band of about 30% of the
    core height, which carries the ring input and the index output.

Keep-out
    A 15 x 15 um keep-out for the process and thermal monitor sits at
    mid-height, left of center (its center at about 38% of the width),
    between the input stage and the arbiter. It blocks placement and every
    layer of the block, M1 to M7 and the power grid included, so that the
    top can place the monitor there and reach it from its own M8. The
    block's supply straps stop 0.1 um short of it.

    Release 1.0 blocked only M1 to M5, and 72 signal nets and three strap
    pairs crossed the keep-out on M6 and M7. Release 1.1 frees M6 and M7
    there by a metal-only change on the same cells (run ``window_eco``):
    the window stage reroutes those nets around the keep-out and cuts the
    straps. Kept, the straps would have split the window into strips and
    supplied the monitor from the block's M6. They were cut because the
    drop left room: 0.42% on VDD and 0.36% on VSS before the cut and after
    it, with 0.87 mV of drop within 5 um of the keep-out. The monitor takes
    its supply from the top's M8 and M9 grid. A top trial built from the
    views routes a stand-in monitor in the keep-out from M8 with no
    violation (run ``top_trial``), where release 1.0's views failed.

    The 1.2 GHz grade is laid out anew, so its floorplan blocks M1 to M7
    over the keep-out and its grid stops the straps 0.1 um clear of it, with
    no window stage. Its pins, straps and abstract equal release 1.1's.

Arbiter and crossbar
    The arbiter and the address select sit just east of the keep-out, at
    the center of the banks, so that the address wires to the eight SRAMs
    are as even as the layout allows. The read-data crossbar forms a column
    further east, beside the lanes' read registers and the reorder buffer.
    Congestion is expected on the lower layers around the keep-out, and
    global routing must show zero overflow at the starting utilization.

Pins
    Pins on the west and east edges are on M4, on the south edge on M5. The
    north edge has none. On the first estimate the windows and pitches were:

    ======  ============================================  ====  ==========================  ==============
    Edge    Ports                                         Pins  Window                      Pitch
    ======  ============================================  ====  ==========================  ==============
    West    ``ring_frame``, ``ring_valid``,               51    middle band less 2 um       0.92 um
            ``clk_core``, ``rst_core_n``                        halos, about 47 um          (19 M4 tracks)
    East    ``idx_value``, ``idx_overflow``,              44    middle band less halos,     1.07 um
            ``idx_valid``                                       about 47 um                 (22 M4 tracks)
    South   APB4 with ``pclk`` and ``presetn`` (90),      109   south edge less the south   1.0 um
            ``scan_en``, ``scan_in``, ``scan_out`` (19)         pair, halos and corners,    (20 M5 tracks)
                                                                about 110 um
    ======  ============================================  ====  ==========================  ==============

    The windows leave at least 17 tracks per pin. The pin placer packs the
    pins near their logic on every second track (0.096 um apart), so the
    routed block has them in groups:

    =====  ====  =====  =============================================================================
    Edge   Pins  Layer  Where they are placed
    =====  ====  =====  =============================================================================
    West   51    M4     49 in y 59.148 to 66.828 um, ``clk_core`` at 70.764, one more at 100.332
    East   44    M4     18 in y 59.148 to 60.780, 17 in 97.836 to 101.676, 9 between
    South  109   M5     47 in x 83.340 to 90.828, 41 in 111.660 to 115.500, 21 in four smaller groups
    =====  ====  =====  =============================================================================

    Spreading the pins over their whole windows, at 17 tracks, was tried
    (run ``pin_spread``). It cost 13 ps of setup at SS in the input stage and
    left one global-route overflow, so the pins stay packed, and the top
    reaches each group on its own layer at the 0.096 um pitch.

Power grid
----------

The block's supply grid has rails on M1 and M2 along the rows and straps on
M5, M6 and M7. It ends on M7, whose straps are the block's supply pins, and
the top's M8 and M9 grid lands on them. The SRAMs' supply rails run on M4
across each macro, and M5 straps over every macro connect them to the
core's M6 straps. The keep-out has no grid on any layer, and the straps
end 0.1 um outside it.

The static IR drop must stay within 3% on each rail, with 1.5 mW assumed per
SRAM at one read per cycle (12 mW for the eight) and the logic's power from
the sustained workload's activity. In the chip the top grid's drop adds to
the block's, so the 3% is shared between the levels. The block reports its
own drop measured from its M7 pins, and it aims to use no more than half of
the 3%, so that the top keeps the rest.

Layers and threshold voltages
-----------------------------

Signals use M1 to M7, and the router is given M2 to M7 because M1 holds the
cells' pins and rails. M8 and M9 belong to the top grid. The cells are LVT, without limit, and SLVT, on at most 25% of the
cells.

RTL freeze
----------

The RTL is frozen at ``LANES`` = 20 with this outline:

===========  ===================  ============
Outline      Width x height (um)  Area (um2)
===========  ===================  ============
Core         150.498 x 157.680    23,731
Die          154.818 x 162.000    25,081
===========  ===================  ============

The sign-off configuration holds the die to these figures as goals. After
the freeze, an RTL change needs a reason from a report, a review or a
failing test, and the run records name it.

Compact derivative
------------------

``smd_slice_compact`` (release 1.6) lays the doubly patched netlist of
release 1.5 out again on a smaller die, for a DSP floorplan that wants a
denser slice. The RTL, the netlist, the ports, the clocks and the modes are
release 1.5's. Release 1.5 keeps its outline and stays the hand-off at 46%.
The derivative's core is sized from the measured synthesized cell area of
that netlist and the SRAMs, with the keep-out inside the core:

    core area = (4,687.0 + 5,617.9 um2) / 0.628 = 16,409 um2

============================================  ===========================
Quantity                                      Value
============================================  ===========================
Synthesized cells, doubly patched netlist     4,687.0 um2
SRAMs (8 x 16.72 x 42 um)                     5,617.9 um2
Core, width x height                          124.470 x 131.760 um
Core area, height over width                  16,400.2 um2, 1.059
Starting utilization                          62.83%
Die, 2.16 um outside the core                 128.790 x 136.080 um
Die area                                      17,525.7 um2 (69.9% of 25,080.5)
Rows left by banks, halos and keep-out        9,076.2 um2
Synthesized cells in those rows               51.6%
Placed utilization band of the check          62.0 to 72.0%
============================================  ===========================

The width is a whole number of sites (2,305) and the height of rows (488),
and both edges of the core are multiples of 2.16 um from the die corner, so
the SRAMs' M4 pins stay on track. The floorplan stage fails if the
utilization of its core is more than 0.5 points from the 62.8% in its
settings, and the floorplan check holds the placed layout to its own band.
The die saves 7,554.8 um2 a slice, 0.302 mm2 for the 40 slices of the DSP.

The floorplan follows the data flow as the hand-off's does, but it is set
again for the smaller core, not scaled:

* The west and east pairs of banks stand in the core's corners, so that the
  middle band between them is 47.8 um high and carries the ring input, the
  lanes and the index output. The north and south pairs face each other
  across 20 um channels, a little left of the middle (52% of the width),
  which leaves 20.0 um to the west pairs and 17.6 um to the east pairs.
* The keep-out stands at mid-height with its centre at 34% of the width,
  (36.936, 60.480) to (51.936, 75.480) um in the die. It blocks placement
  and M1 to M7, the grid included. At the hand-off's 38% its east edge fell
  on the pin edge of banks 2 and 7, and the global route overflowed there.
* The pins keep release 1.1's edge and order along each edge, on M4 (west
  and east) and M5 (south), on track, written by ``scripts/pin_order.py``
  into ``flow_compact/pins.tcl``. Each pin's place along its edge is
  release 1.1's scaled to the new edge, and neighbours stay at least two
  tracks (0.096 um) apart. The derivative is not pin-compatible with
  release 1.5.
* Global placement aims at a density of 0.70. A 6 um ring round the
  keep-out is placed at 40%, and five boxes at 50%, each where a global
  route overflowed without it (``runs/compact_layout.rst``).
* Global routing keeps 15% of the tracks on M4 to M7 for the detailed
  router, against 25% in release 1.5, and 45% and 35% on M2 and M3.

.. figure:: images/units_compact.png
   :width: 60%

   Placed cells of the compact derivative colored by unit

The supply grid has release 1.5's rails and straps on M1, M2, M5, M6 and
M7, fitted to the new core by the grid generator, and the straps stop
0.1 um clear of the keep-out. The grid stage fails unless every SRAM is
crossed by at least two M5 straps of each net (it has six) and every M7
strap piece is longer than the top's 10.8 um M8 pitch.

Spare cells
~~~~~~~~~~~

The derivative carries spare cells for a later change in metal only. The
core is cut into 5 by 5 tiles of about 25 um, and each tile that holds
logic area gets one cluster in a row at the free point nearest its centre,
placed after global placement (18 clusters). Each cluster holds:

===============  =======================  ==========================================
Role             Cell                     Connection
===============  =======================  ==========================================
``inv``          ``INVx2_ASAP7_75t_L``    inputs on the tie net, output open
``buf``          ``BUFx2_ASAP7_75t_L``    inputs on the tie net, output open
``nand2``        ``NAND2x1_ASAP7_75t_L``  inputs on the tie net, output open
``nor2``         ``NOR2x1_ASAP7_75t_L``   inputs on the tie net, output open
``aoi21``        ``AOI21x1_ASAP7_75t_L``  inputs on the tie net, output open
``oai21``        ``OAI21x1_ASAP7_75t_L``  inputs on the tie net, output open
``ao22``         ``AO22x1_ASAP7_75t_L``   inputs on the tie net, output open
``tiehi``        ``TIEHIx1_ASAP7_75t_L``  output open
``tielo``        ``TIELOx1_ASAP7_75t_L``  output open
``flop``         ``SDFHx1_ASAP7_75t_L``   ``D`` on the tie net, ``clk_core``, on a
                                          scan chain
``tie``          ``TIELOx1_ASAP7_75t_L``  drives the cluster's tie net
===============  =======================  ==========================================

The kit has no multiplexer, so a multiplexer is built from the ``ao22``
and the ``inv`` on the select. Instances are named
``spare_COLUMN_ROW_ROLE`` and the tie net ``spare_COLUMN_ROW_tie_net``.
Every spare but the flop is ``dont_touch``, and repair leaves the tie nets
alone. The flop is not, so that the clock tree reaches it and the scan
stitch takes it into a chain by location. The spares take 0.36% of the
standard-cell area. ``scripts/spare_list.py`` writes their list from the
DEF, and the layout check fails on a cluster that lacks a role.

Verification
------------

The reference model comes before the RTL. ``model/smd_model.py`` gives the
index of any frame at any bound and the table images, and
``model/smd_cycle.py`` gives each frame's latency and each lane's occupancy
for any stream. Their unit tests (``make model-test``) check the index
against a brute-force rank and the identities above, and check the cycle
model's 34-edge dense frame and the review's witness stream. The occupancy
search (``make model-search``) writes the worst stream that the testbench
replays.

The self-checking testbench is written from the interface page. Its
scoreboard computes every expected index from the loaded table and checks
order, values and overflow flags. The RTL asserts that no lane is busy when
it is dispatched and that no reorder-buffer entry is written before it is
read, and every run of the testbench stops on either. The testbench also
checks the hold rules at the ports: once the core has seen ``CTRL.run`` low
it takes no frame until every older frame has left the output register,
``STATUS.held`` never reads 1 while a frame is in flight, and an access
that a core reset refuses ends with ``PSLVERR`` within 5 ``pclk`` periods.
Its runs are:

==============  ====================================================================
Run             Covers
==============  ====================================================================
``workload``    Sustained frames every 4 cycles, mixed density. Prints
                ``FIGURE grings_per_s`` and gives the activity for power
``clean``       Frames without bank conflicts. Prints
                ``FIGURE clean_latency_cycles``, which must be 36 or less
``random``      Random frames, bounds and spacing of 4 cycles or more, then frames at
                bound 23 with ring offsets of 64 and above in every lane
``rate``        Frames closer than 4 cycles, ``STATUS.rate_err``, its clear and a
                second read
``runstop``     ``CTRL.run`` dropped with a frame still in the input stage,
                ``BOUND`` and table writes in the transfer right after run rises,
                and run written 0 and at once 1 with long frames in flight
``apb``         Every register, refused accesses, table write and read-back, and
                every table word loaded and read twice
``core_reset``  ``rst_core_n`` alone at the minimum length, in mid-traffic and in each
                cycle of a table handshake, an access in the first cycle after it, and
                its release with ``CTRL.run`` set swept over one ``pclk`` period, a
                table access after each
``apb_reset``   ``presetn`` alone at the minimum length, in mid-traffic with a
                non-default bound and in each cycle of a table handshake, and an
                access in the first cycle after it
``both_reset``  Both resets together at the minimum length from a random start
                state
``witness``     The design review's witness stream and the model's worst stream,
                with the RTL's lane-busy and reorder-buffer assertions
==============  ====================================================================

A short four-state simulation checks that no control output is unknown
after reset from an unknown start. It stops on its first error, an RTL
assertion or one of its own checks (an unknown control output, a transfer
not answered in 100 ``pclk`` periods), and then prints a failure line in
place of its pass line. ``make xcheck-faults`` plants one input of each
kind, and each must fail without the pass line.

Sign-off's mutants check runs the testbench on the RTL and on both patched
copies. A survivor is answered by a port-level test where a port sequence
can show it, and otherwise by a proof, run by hand (``formal/``), that it
changes no compared output from reset on. Each proof runs the original and
the mutated copy side by side and must pass by induction, with ``abc pdr``.
Its clocks are free in phase and order, with at least 7 ``clk_core`` edges
in every ``pclk`` period for ``step[0]`` and at least 3 for the proofs of
the other draws, where both clocks are modelled, and every reset lasts at
least 8 edges of both clocks. A time-out or an unknown result is
not a pass, and every proof is seen to fail on a planted change that shows
at its outputs. The default draw gives:

===============================  =======================  ================================================
Survivor                         Configurations           Verdict
===============================  =======================  ================================================
``step[0]`` stuck at 1 in        all                      proved (``formal-step-take``)
``step == STEP_TAKE``
(``smd_table_port.sv:105``)
``table_write`` stuck at 1 in    ``smd_slice_power``      caught by the ``apb`` run
bank 7's write enable
``answer_error`` stuck at 0      ``smd_slice_lp``         caught by the ``core_reset`` run
``~|request_bank`` stuck at 1    ``smd_slice_lp``         proved: no lane output that the slice reads
in a lane's ``advance``                                   changes (``formal-lane-advance``)
``lane_read_hit`` stuck at 1     ``smd_slice_lp``         survives: it changes no port, and the gate
for one lane and bank                                     activity check fails on it
===============================  =======================  ================================================

``step[0]`` stuck at 1 makes the table port's answer register also load in
the wait step, one edge before the take step. The take step loads the right
word again, and the ``pclk`` side samples the answer only after the
acknowledge has crossed, so no port shows the early load. The proof takes
the table port, the register file and both reset synchronizers, with the
bank data free, and compares ``prdata``, ``pready`` and ``pslverr`` in every
step and the SRAM write data on edges where it is written.

The lane proof compares the lane's requested bank, ``busy`` and result in
every step and its request address while it requests a bank. With the
``advance`` mutant the address differs after a reset edge that meets a
waiting request, while ``request_bank`` is 0, and the crossbar and the
address select do not read it then.

The ``apb`` run loads all 2,048 table words and reads each twice, with the
table data register holding another word's value before every read, so a
read that also writes its word shows. The ``core_reset`` run releases
``rst_core_n`` with ``CTRL.run`` set, sends frames, clears the run bit and
issues a table command in the next transfer, 40 times across one ``pclk``
period. The register file sees ``held`` and the core reset through separate
synchronizers, so in some of the steps it admits the command while the core
is already draining, and only the table port's error answer refuses it.
Every such access must end with ``PSLVERR`` and leave the word unchanged,
and the run fails if no access of the sweep reaches the core.

The draws with seeds 2 and 3 on ``smd_slice`` and ``smd_slice_lp`` were run
once by hand. Their survivors and verdicts are in ``runs/testbench_closure.rst``.
The ``random`` run now sends, at bound 23 and to every lane, frames that give
ring offsets of 64 to 71 from the lane's offset register, because one of
them left bit 6 of an offset untested. The default draw stays the one that
CI and sign-off use.

``make bench-lanes`` repeats every run at 12 and 20 lanes, to back the
throughput rule over the accepted range.

Beside the sign-off command, these project checks run in ``make signoff``.
``check-releases`` and the next seven run before the command, the two reports
after it, on the parasitics of the window stage's configuration:

====================  ==============================================================
Target                Checks
====================  ==============================================================
``check-releases``    The rebuilt DEF and GDS of the ECO stage, of the window stage, of
                      the grade's final layout, of the power ECO's, of the
                      register-gated layout's and of the power-driven layout's
                      against the digests of releases 1.0 to 1.5
``check-floorplan``   Utilization of the outline, aspect, keep-out clear of cells
                      and of M1 to M5, pin edges, SRAM orientation, the 9 scan
                      chains (none ends on a synchronizer's first stage), routing
                      layers
``check-layout``      Keep-out on the routed layout, SLVT share of cells,
                      global-route overflow, clock insertion delay and skew at SS
                      and FF
``scan-sim``          A pattern shifted through every chain of the final netlist
``xcheck``            The four-state run: no control output unknown after reset, no
                      assertion fired and every transfer answered
``xcheck-faults``     The four-state run on an assertion, an unanswered transfer and
                      an unknown output planted, each failing without its pass line
``check-views``       The SS and FF timing models against the routed block, within
                      2 ps or 2%, the LEF's pins, obstructions and layers, its
                      openings over the keep-out against the final GDS, and each
                      pin's reach past the obstructions
``top-trial``         A small top from the views alone, with a stand-in monitor in
                      the keep-out, routed with no violation and no open net, the
                      top's M8 on every M7 strap, and the monitor reached from M8
``crossbar-report``   Wire length by layer and worst slack at SS of the bank-to-lane
                      paths, on sign-off's SS parasitics of the same layout
``hold-report``       Worst hold and setup of input, internal and output paths at SS
                      and FF, in both modes, with and without input drivers
====================  ==============================================================

Two sign-off configurations judge the block. ``smd_slice`` judges the
frozen design, the layout that the stages up to the ECO stage rebuild
(release 1.0's). ``smd_slice_window`` judges the window stage's layout,
which is the hand-off, with the same limits and a frozen table whose start
is the ECO stage's DEF: ports, netlist, clock tree, placement, base layers,
outline, pin order and signal pins kept, no wire or via on V0, V7 to V9, M8
or M9, and goals of no cell added, removed, resized or moved and at most 84
nets rerouted. The frozen check judges that the window stage changed metal only,
so the project keeps no check of its own for it.

The frozen design's configuration brings back the faults of design review
rows 1, 2, 3, 7 and 8 as RTL patches, and the faults check requires the
named run of the testbench to fail on each. Each configuration plants a
fault for each project check that can fail on the built files it judges.
The frozen design's: a cell in the keep-out, a scan input tied low, an APB
output left out of reset, and a cell moved in release 1.0's rebuilt DEF.
The window stage's: an SLVT share of 51%, a model arc moved by 20 ps, and
the crossbar's parasitics removed. The faults check then requires each
one to fail its check, and each command to pass on a clean copy. The scan
fault takes about four minutes and runs only at a release.

The 1.2 GHz grade has a third configuration, ``smd_slice_1g2``, with its
own limits at 833 ps and the same checks under ``grade-`` names (``make
grade-own-checks`` before the command, ``make grade-signoff-reports``
after it on the grade's parasitics). Its ``grade-check-views`` also
compares the grade's LEF with release 1.1's, pin by pin, strap by strap
and layer by layer. Its faults are those of the frozen design and the
window stage that apply to a layout, planted in the grade's files, and a
pin moved by one track in the grade's LEF.

Release 1.3 has a fourth configuration, ``smd_slice_power``, with the
limits of ``smd_slice`` locked under its name and a power goal of 27.0 mW.
It judges the SRAM clock-gating ECO in ``build/power`` against the patched
copy of the RTL and its synthesis, so equivalence, the testbench, coverage
and mutants run on the patch. Its frozen table starts from the window
stage's DEF and keeps ports, outline, pins, pin order and placement, with
no wire or via on V0, V7 to V9, M8 or M9, and its goals allow no cell moved,
removed or resized, at most 32 added and at most 96 nets rerouted. The
same own checks run under ``power-`` names (``make power-own-checks`` and
``make power-signoff-reports``), with ``power-check-views`` requiring the
LEF to equal release 1.1's, and ``make power-sram-paths`` reports the SRAM
paths before and after the gates. Its faults are the layout faults of the
grade planted in the ECO's files, a cell in the keep-out, and two patches
that make the RTL's assertions ``read_data_after_read`` and
``sram_enable_known`` fire.

Release 1.4 has a fifth configuration, ``smd_slice_lp``, with the limits
of ``smd_slice`` locked under its name and a power goal of 27.0 mW. Every
locked limits file takes power and the static drop over the steady window
of dense frames of the ``workload`` run, so power is power at line rate
in all five. ``smd_slice_lp`` judges the register-gated layout in
``build/lp`` against the doubly patched copy of the RTL and its synthesis,
so equivalence, the testbench, coverage and mutants run on that copy. The
same own checks run under ``lp-`` names (``make lp-own-checks`` before the
command, ``make lp-signoff-reports`` after it), with ``lp-check-layout``
checking the keep-out on M1 to M7 and ``lp-check-views`` requiring the LEF
to equal release 1.1's. ``lp-gate-enables`` reports the enable check of
every clock gate at SS and FF and fails on any negative or missing slack.
``lp-scan-enable`` times ``scan_en`` from its port to every scan flop's and
clock gate's ``SE`` pin, against that flop's or gate's own clock at the
10 ns shift period, setup at SS and hold at FF, with constraints of its own
(``constraints/scan_enable.sdc``). Sign-off holds ``scan_en`` constant in
each mode and bounds its ``pclk`` paths as crossings, so this report is the
only timing of its change. It fails on a negative slack and on any ``SE``
pin without a setup and a hold slack, and ``lp-scan-enable-fault`` must
fail at a 0.5 ns period.
Its faults are the layout faults of the grade planted in the layout's
files, an M6 wire across the keep-out, four patches that make the new
assertions fire (``lane_data_only_on_read``, ``lane_gate_enables_known``,
``idle_output_zero``, ``lane_idle_advance_empty``), and three that bring
back review rows 15 to 17, each of which the testbench must fail. From
release 1.4 on, ``make signoff`` judges ``smd_slice``,
``smd_slice_window``, ``smd_slice_1g2`` and ``smd_slice_lp``. Release 1.3
is superseded: its layout is still rebuilt and held to its digests, and
``smd_slice_power`` is run by hand.

From release 1.5 on, ``smd_slice_lp`` judges the power-driven layout in
``build/pd``. It lays release 1.4's netlist out again (``flow_pd/``) on the
same die, SRAM places, pins, grid and keep-out, with global placement and
every repair pricing a power test of the ports, the scan chains ordered by
clock gate, and a stage that spends setup slack above a kept 25 ps on power
before the hold ECO. The layout sizes every register gate's cell to ICGx4,
the same function as the RTL's ICGx1 with a stronger output, and the SRAM
gates stay ICGx1 beside their leaf buffers. Its own checks are the ``lp-``
targets above, now run on this layout (``LP_CHECKED=lp`` runs them on
release 1.4's). Its faults add the power test written without the run bit,
which the test's comparison with release 1.4's line rate must fail
(``make power-test-compare``), and a kept setup margin that the layout
cannot reach, which the last ECO must fail. Release 1.4's layout is still
rebuilt and held to its digests, but no longer judged.
