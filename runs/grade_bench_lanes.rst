Testbench at 833 ps and 12 and 20 lanes
=======================================

The grade adds no register between the bank grant and the lane's advance,
so its throughput and latency must be those of the RTL clocked at 833 ps.
The testbench was run on copies of the RTL at 12 and 20 lanes::

    BENCH_PERIOD_NS=0.833 make bench-lanes BENCH_DIR=build/bench_833

Every run passed at both lane counts (``10 passed, 0 failed`` each):

=======  ===========================  ==========================
Lanes    Workload (rings/ns)          Clean latency (cycles)
=======  ===========================  ==========================
12       7.2029                       34
20       7.2029                       34
=======  ===========================  ==========================

7.2029 rings/ns is 24 rings every 4 cycles of 833 ps, the frame rate, and
clears the grade's 7.2. The latency leaves 2 cycles to the limit of 36.
This is the RTL alone. The grade's layout holds the grant loop at 833 ps
with +108.1 ps of setup at SS (`grade_layout.rst`_).

.. _grade_layout.rst: grade_layout.rst
