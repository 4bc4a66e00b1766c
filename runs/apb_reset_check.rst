APB output check after presetn
==============================

The testbench checks ``pready``, ``pslverr`` and ``prdata`` at every
falling ``pclk`` edge. After a ``presetn`` fall it exempts ``pready`` and
``prdata`` only at the falling edges before the third rising edge after the
fall, while ``presetn`` is low, which are the two cycles that Interface of
smd_slice, section APB transfers, allows. It checks ``pslverr`` at every
edge.

Runs on the RTL
---------------

The testbench of commit ``8a54998`` was run on the RTL as it stands:

===========================================  ========  ===================
Command                                      Runs      Result
===========================================  ========  ===================
``make bench``                               10        10 passed
``make bench-lanes``, 12 lanes               10        10 passed
``make bench-lanes``, 20 lanes               10        10 passed
``make lp-bench`` (doubly patched copy)      10        10 passed
===========================================  ========  ===================

``signoff run --only lock,design,bench`` passed for ``smd_slice`` and
``smd_slice_lp``::

    PASS  lock         3 of 3 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        14 of 14 items passed, 40 s

The figures equal those in ``runs/signoff.csv`` (6.6007 rings/ns, clean
latency 34 cycles).

Runs on planted faults
----------------------

Two copies of ``rtl/smd_regs.sv`` were changed by hand, outside the
repository, and run with ``tb/run_bench.sh``. In both copies a flop
``rst_n_late`` takes ``rst_n`` at every ``pclk`` edge.

* Late reset: the transfer state and APB outputs reset on
  ``!rst_n && !rst_n_late``, so ``pready`` stays high for a third cycle
  after the fall.
* Error in reset: the reset branch loads ``pslverr`` with ``rst_n_late``,
  so ``pslverr`` is high with ``pready`` low for one cycle at the edge
  where the reset takes effect.

==============  ===========  ================================================================
Fault           Runs passed  Failing runs and first error
==============  ===========  ================================================================
Late reset      9 of 10      ``apb_reset``: pready high outside the access phase
Error in reset  8 of 10      ``apb_reset``, ``both_reset``: pslverr high while pready is low
==============  ===========  ================================================================

The planted copies are not kept in the repository, and the faults are not
part of any make target.
