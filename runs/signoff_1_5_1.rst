Whole sign-off of release 1.5.1
===============================

Commit ``2088580`` was cloned into a new folder beside the locked limits,
with ``build/`` linked to an empty folder, and built and judged with one
command::

    make signoff SIGNOFF_ARGS=--record

It rebuilt every layout from synthesis, ran the own checks of releases 1.1,
1.2 and 1.5 with the four-state run's planted faults, the four
configurations that ``make signoff`` judges, then the reports, the scan
enable report among them. The whole command took 110 minutes 9 seconds,
against 82 minutes 8 seconds for ``signoff_1_5``, because the testbench's
runs are longer and sign-off repeats them in its gate-level, coverage and
mutants checks.

Before the command::

    check-releases: PASS, 12 files equal the releases'
    xcheck-faults: every planted fault failed without a pass line
    own-checks: every check passed
    grade-own-checks: every check passed
    lp-xcheck-fault-assertion: failed with no pass line, as it must
    lp-own-checks: every check passed

The four configurations::

    SIGNOFF PASS smd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_window: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

The run rewrote ``runs/signoff.csv`` with the same figures as
``signoff_1_5``, so the file did not change. Power at line rate (39.011,
39.015, 42.428 and 26.839 mW), setup and hold at the corners, cells, area
and wire are release 1.5's, and so are the testbench's own figures
(6.6007 rings per ns, clean latency 34 cycles, 7.2029 rings per ns for the
grade). The checks that repeat the testbench took longer:

====================  ============  ===========  ==============
Configuration         Bench         Mutants      Survivors
====================  ============  ===========  ==============
``smd_slice``         944 s         1,194 s      8 (``step[0]``)
``smd_slice_window``  627 s         1,146 s      8 (``step[0]``)
``smd_slice_1g2``     566 s         1,096 s      8 (``step[0]``)
``smd_slice_lp``      748 s         1,074 s      7, 13 and 97
====================  ============  ===========  ==============

The times are those at which each check ended, counted from the start of
its configuration. In ``smd_slice_lp`` the survivors are ``step[0]``,
``lane_read_hit`` stuck at 1 and ``~|request_bank`` stuck at 1 in lane 8's
``advance``. ``answer_error`` stuck at 0, number 110, is caught.

After the command::

    gate-enables: 700 slacks, none negative
    scan-enable: 8754 SE pins at SS FF, each with a setup and a hold slack, none negative
    scan-enable-fault: caught, the report fails on setup at a shift period of 0.5 ns
    lp-signoff-reports: every report written

The scan enable report gave the figures of ``runs/testbench_closure.rst``:
worst setup +9153.9 ps at SS (a lane gate's ``SE``) and worst hold +27.1 ps
at FF (``u_input.u_run_sync.stage1``).

Not checked here
----------------

``smd_slice_power`` was not run, as ``make signoff`` no longer judges it.
Its testbench and mutants were run by hand (``bench_dev/power_mutants`` in
``runs/testbench_closure.rst``). The proofs and the draws with other seeds
are not part of ``make signoff``.
