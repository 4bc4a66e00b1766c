Interface of smd_slice
======================

``smd_slice`` takes one frame of 24 ring decisions every 4 cycles of
``clk_core`` and returns the frame's shell index, in frame order, 42 bits
wide. The tables that the index is summed from are loaded by firmware over
APB4 while the datapath is held. This page gives what you can see at the
ports and in the registers. It is written to verify from.

Ports
-----

======================  =====  ==========  =====  ==========================================================
Port                    Dir    Clock       Edge   Function
======================  =====  ==========  =====  ==========================================================
``clk_core``            in     \-          west   Core clock, 909 ps
``rst_core_n``          in     async       west   Core reset, active low
``ring_frame[47:0]``    in     clk_core    west   Ring decisions, ring p is ``ring_frame[2p+1:2p]``
``ring_valid``          in     clk_core    west   Frame present in this cycle
``idx_value[41:0]``     out    clk_core    east   Shell index, zero unless ``idx_valid``
``idx_overflow``        out    clk_core    east   Frame was over the bound, zero unless ``idx_valid``
``idx_valid``           out    clk_core    east   Index present in this cycle
``pclk``                in     \-          south  APB clock, 10 ns, asynchronous to ``clk_core``
``presetn``             in     async       south  APB reset, active low
``paddr[11:0]``         in     pclk        south  Byte address, bits 1:0 are ignored
``psel``                in     pclk        south
``penable``             in     pclk        south
``pwrite``              in     pclk        south
``pwdata[31:0]``        in     pclk        south
``pstrb[3:0]``          in     pclk        south  Must be 4'b1111 on a write
``pprot[2:0]``          in     pclk        south  Ignored
``prdata[31:0]``        out    pclk        south  Zero outside the access phase of a read, see APB transfers
``pready``              out    pclk        south  Low outside the access phase, see APB transfers
``pslverr``             out    pclk        south  Low unless ``pready`` is high
``scan_en``             in     both        south  Scan shift enable, 0 in functional mode
``scan_in[8:0]``        in     both        south  Chains 0 to 7 in ``clk_core``, 8 in ``pclk``
``scan_out[8:0]``       out    both        south  Chain outputs, 0 in the RTL
======================  =====  ==========  =====  ==========================================================

Neither stream has backpressure. Every output is driven from a register.

Index
-----

Ring p (0 to 23) has the value ``v[p] = ring_frame[2p+1:2p]``. Ring 0 is the
most significant ring of the order. The frame's weight is the sum of the 24
ring values. For the bound ``B`` (register ``BOUND``, 0 to 23), a frame is in
bound when its weight is at most ``B``. Otherwise it leaves with
``idx_overflow`` set and ``idx_value`` zero, and reads no table word.

For an in-bound frame, each non-zero ring p has the remaining weight
``r[p] = B - (v[0] + ... + v[p-1])``, which lies between ``v[p]`` and 23.
The index is

``idx_value = sum over non-zero rings p of T[p][r[p]][v[p]]``

taken from the table that firmware loaded. With the intended table contents,

``T[p][r][v] = N(23-p, r) + ... + N(23-p, r-v+1)``

where ``N(k, w)`` counts the sequences of k rings of values 0 to 3 with a sum
of at most w (``N(0, w) = 1`` for ``w >= 0``, and 0 for ``w < 0``). The index
is then the rank of the frame among all in-bound frames in lexicographic
order, below ``N(24, 23) = 3,034,687,817,460``, so 42 bits hold every entry
and every sum. The hardware sums whatever the table holds, modulo 2^42.
A frame whose rings are all zero has index 0.

Table layout
------------

The table lives in eight SRAM banks of 256 words of 64 bits. Ring p is in
bank ``p mod 8``, slot ``s = p div 8``, and its entry for remaining weight r
and value v is at word

``word = 72*s + 3*r + (v - 1)``

so the datapath reads words 3 to 215, and only entries with ``r >= v``.
Firmware loads the 216 words 0 to 215 of every bank, and the entries with
``r < v`` are loaded but never read. Each table word holds the entry in
bits 41:0.
Bits 63:42 are written as zero and never read back. Firmware loads all 1,728
entries once. The table does not depend on ``B``.

Frames and indices
------------------

A frame is presented when ``ring_valid`` is high at a rising edge of
``clk_core``. It is accepted when the core is running (see Hold and run)
and at least 4 edges have passed since the last accepted frame. A frame
presented 1 to 3 edges after an accepted one, while the core is running, is
dropped and sets ``STATUS.rate_err``. A frame presented while the core is
held, draining or in reset is ignored and sets nothing.

Each accepted frame gives exactly one index, in the order in which frames
were accepted. ``idx_valid`` is high for one cycle for each index. Indices
can come in consecutive cycles when a frame waited for an older one.
``idx_value`` and ``idx_overflow`` are zero in every cycle in which
``idx_valid`` is low.

Latency is counted in ``clk_core`` edges, from the edge that accepts the
frame to the edge that loads the output register (``idx_valid`` is high in
the cycle after that edge). A frame with 23 non-zero rings and no bank
conflict takes 34. No frame takes more than 36 when no bank conflict occurs,
and this includes frames over the bound and frames with no non-zero ring,
which make no table read.
Bank conflicts delay an index but never its order, and one frame every 4
cycles is sustained for every mix of frames at any ``LANES`` from 12 to 20.

Registers
---------

The registers are 32 bits wide, in the ``pclk`` domain. Bits not listed read
zero and ignore writes.

======  =============  ======  =======  ===================================================
Offset  Name           Bits    Reset    Access
======  =============  ======  =======  ===================================================
0x00    CTRL           0       0        RW. ``run``: 1 lets the core accept frames
0x04    STATUS         0       0        RO. ``held``: the core is held
\       \              1       0        RO, write 1 to clear. ``rate_err``: a frame was dropped by the rate rule
\       \              2       0        RO. ``core_reset``: the core is in reset
0x08    BOUND          4:0     23       RW. Weight bound, 0 to 23
0x0C    TABLE_ADDR     10:0    0        RW. Bank in 10:8, word in 7:0
0x10    TABLE_DATA_LO  31:0    0        RW. Entry bits 31:0
0x14    TABLE_DATA_HI  9:0     0        RW. Entry bits 41:32
0x18    TABLE_CMD      1:0     \-       WO, reads 0. Write 1 to write a table word, 2 to read one
======  =============  ======  =======  ===================================================

``STATUS.held``, ``STATUS.rate_err`` and ``STATUS.core_reset`` are levels
from the core seen through two-flop synchronizers, so they follow the core
two to three ``pclk`` edges late.

APB transfers
-------------

The slave decides a transfer at the edge that ends its setup phase, so
that its registered answer is ready in the first access cycle (``psel`` and
``penable`` high). Register reads and writes, and every transfer refused on
the ``pclk`` side, complete in the first access cycle, with ``pready``
high. A register write takes effect at the edge that completes it. A table
access (TABLE_CMD) and a clear of ``rate_err`` pass to the core by a
four-phase handshake, and ``pready`` stays low for three to six ``pclk``
cycles, until the core answers. A refused transfer ends with
``pslverr`` high and changes nothing.

``pready``, ``pslverr`` and ``prdata`` are registered. A master that leaves
a transfer in its access phase when ``presetn`` falls can therefore see
``pready`` (and ``pslverr`` or ``prdata``) high outside the access phase in
both ``pclk`` cycles before the reset takes effect. Outside that window
they are low, and ``prdata`` is zero, except in the access phase.

A transfer ends with ``PSLVERR`` in these cases:

* a write with ``pstrb`` other than 4'b1111;
* any access to an offset above 0x18;
* a write of ``BOUND`` or ``TABLE_CMD`` while ``CTRL.run`` is 1, while
  ``STATUS.held`` reads 0, or while ``STATUS.core_reset`` reads 1;
* a write of ``BOUND`` whose bits 4:0 are above 23 (the other bits are
  ignored, as in every register);
* a write of ``TABLE_CMD`` whose bits 1:0 are other than 1 or 2;
* a table access that the core refuses because it is not held;
* a write of 1 to ``STATUS.rate_err`` while ``STATUS.core_reset`` reads 1;
* a table access or clear that is waiting for the core when
  ``STATUS.core_reset`` comes to read 1, as when the core enters reset or
  when ``presetn`` ends before ``rst_core_n``. A table write ended in this
  way may already have changed its word.

A table write stores ``{TABLE_DATA_HI, TABLE_DATA_LO}`` at ``TABLE_ADDR``.
A table read loads the word's bits 41:0 into ``TABLE_DATA_HI`` and
``TABLE_DATA_LO``. After each table access that completes without error,
``TABLE_ADDR`` increments by one, carrying from the word field into the
bank field, and wraps from 0x7FF to 0. Word addresses 216 to 255 exist and can be written and read.
Reads of registers are always allowed, as are writes of ``CTRL``,
``TABLE_ADDR`` and the data registers.

Hold and run
------------

The core has three states. It is held after reset and copies ``BOUND`` into
its own register on every ``clk_core`` edge while held. It leaves the held
state, and runs, on the first edge at which it sees ``CTRL.run`` high through
its synchronizer. A frame presented at that same edge is accepted. It
drains on the first edge at which it sees ``CTRL.run`` low: no frame is
accepted from that edge on, and every accepted frame still completes with the
bound that it was accepted with. The core becomes held at the second
``clk_core`` edge after the edge that loads the output register with the
last index, or at the edge after the drain edge if that is later. By then
the input stage, dispatcher, lanes, reorder buffer and output register are
all empty. While
draining it ignores ``CTRL.run``, so a core that saw run low always becomes
held and copies ``BOUND`` before it accepts another frame.

The core sees a write of ``CTRL.run`` within three rising edges of
``clk_core`` after the ``pclk`` edge that completes the write. A frame
presented at or before the last ``clk_core`` edge ahead of that ``pclk``
edge sees the old value, a frame at the third ``clk_core`` edge after it or
later sees the new value, and a frame at the two edges between can see
either.

``BOUND`` and the table can be written only while the core is held, and the
core refuses a table access itself unless it is held. So the datapath never
reads a table word that is being written, and ``BOUND`` never changes under
an accepted frame.

Clearing rate_err
-----------------

``STATUS.rate_err`` is kept in the core and set on each dropped frame. A
write of 1 to ``STATUS`` bit 1 clears it through the handshake, at any time
outside core reset. A write of ``STATUS`` with bit 1 at 0 completes at once,
with no handshake, and changes nothing. When a frame is dropped in the same cycle as the clear,
the bit stays set. After the clearing transfer completes, ``STATUS`` reads
``rate_err`` as 0 unless a frame was dropped since.

Resets
------

Both resets are active low, asynchronous at the pins, and pass a two-flop
synchronizer in their own clock domain. Each must stay low for at least 8
``pclk`` periods and 8 ``clk_core`` periods, with both clocks running. That
covers the synchronizer, the clock gates' latches, one reset edge with every
gate open, and the table handshake, whose ``pclk`` side sees the core reset
and withdraws its request before the core leaves reset.

``rst_core_n`` alone:

* takes effect at the third rising edge of ``clk_core`` after the pin falls.
  From that edge ``idx_valid`` is low and ``ring_valid`` is ignored. Frames
  in flight are lost, ``rate_err`` is cleared, and the core becomes held.
* ends so that a frame presented at the third rising edge of ``clk_core``
  after the pin rises is accepted, when ``CTRL.run`` is 1. Frames at the
  first and second edges are ignored.
* leaves the core held while it lasts, so ``STATUS.held`` reads 1 as well
  as ``STATUS.core_reset``.
* keeps the table contents and every ``pclk`` register.
* is seen by the ``pclk`` side, which synchronizes the core's own
  synchronized reset, as ``STATUS.core_reset`` two to three ``pclk`` edges
  after the core enters or leaves reset. Table accesses and clears are refused while
  it reads 1.

``presetn`` alone:

* takes effect at the third rising edge of ``pclk`` after the pin falls, and
  sets every register to its reset value. ``CTRL.run`` becomes 0, so the core
  drains and holds. Frames in flight complete with the bound that they were
  accepted with.
* resets the ``pclk`` view of ``STATUS`` to 0. It does not clear
  ``rate_err``, which lives in the core, so ``STATUS.rate_err`` reads the
  core's level again two ``pclk`` edges after the reset ends. When the core
  has become held by then, a ``STATUS`` read decided at the fifth rising
  edge of ``pclk`` after the pin rises, or later, shows ``STATUS.held`` at 1,
  and a ``BOUND`` or table access decided before that edge ends with
  ``PSLVERR``.
* ends so that a transfer decided at the third rising edge of ``pclk`` after
  the pin rises is served.
* lets a table write or clear of ``rate_err`` that is waiting for the core
  when the pin falls take effect in the core, although the transfer gets no
  answer.

Both together: every register and the core take their reset state, and the
table contents are kept.

Requests that meet
------------------

=======================================  ================================================
Requests                                 Outcome
=======================================  ================================================
Lanes on one bank in one cycle           The lane whose frame is oldest is granted, the
                                         others present the same request in the next
                                         cycle. Indices and their order are unaffected
A dropped frame and a clear of rate_err  ``rate_err`` stays set
A table access and the datapath          Cannot meet: table access needs the core held
A ``BOUND`` write and an accepted frame  Cannot meet: the frame uses the core's copy
Two table accesses                       Served in APB order, one at a time
=======================================  ================================================

SRAM clock gating
-----------------

In release 1.3, the power ECO of the 1.1 GHz grade, the clock of each
table SRAM is gated by the SRAM's own chip enable (``address_valid |
table_enable``), with ``scan_en`` as the gate's test enable. An SRAM is
clocked only on the edges where it reads or writes, and on every edge in
scan shift. The 1.2 GHz grade is unchanged. No port, register, throughput
or latency changes, so everything above holds as written.

These gates carry no core reset in their enable, because nothing behind
them is reset and a bank uses its SRAM's read data only in the cycle after
a read. The RTL asserts the latter (``read_data_after_read``), and asserts
that the enable is known once the reset is through (``sram_enable_known``).

A deselected SRAM holds its output. In simulation you see this with the
project's SRAM model (``tb/models/fakeram_256x64.sv``), which holds
``rd_out`` while ``ce_in`` is low. The kit's behavioural model makes
``rd_out`` unknown on every edge with ``ce_in`` low and, once the clock is
gated, holds it. The reasons are given in Specification of smd_slice,
section Clock gating and scan.

Register clock gating
---------------------

In release 1.4, the register-gated layout of the 1.1 GHz grade, the clocks
of the register groups that hold a value for many cycles are gated as
well: each lane's ``offsets``, request registers, read value and
accumulator, each reorder-buffer entry, the output register, the input
stage's and the dispatcher's per-frame registers, and each bank's address,
lane tag and read register. Every gate opens on exactly the edges that
load its registers, and every gate opens in scan shift (``scan_en`` high).
No port, register, throughput or latency changes, so everything above
holds as written, and the testbench passes unchanged. The output register
still returns ``idx_value`` and ``idx_overflow`` to zero on the cycle
after each result. The gates and their enables are listed in Specification
of smd_slice, section Clock gating and scan.
