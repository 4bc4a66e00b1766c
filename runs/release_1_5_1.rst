Release run of 1.5.1
====================

Commit ``9c30d68``, which records the whole run ``signoff_1_5_1``, was
cloned into a new folder beside the locked limits, with ``build/`` linked
to an empty folder, and built and judged with the release bars::

    make signoff SIGNOFF_ARGS=--release

The whole command took 121 minutes 6 seconds, against 110 minutes 9 seconds for the
record run, because a release also plants the broken scan chains.

Before the command::

    check-releases: PASS, 12 files equal the releases'
    xcheck-faults: every planted fault failed without a pass line
    own-checks: every check passed
    grade-own-checks: every check passed
    lp-own-checks: every check passed

The four configurations::

    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS smd_slice_window: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS smd_slice_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS smd_slice_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Each configuration's record check compared its figures with
``runs/signoff.csv`` (19 of 19 in each), and the broken scan chains planted only at a
release (``break_chain``, ``grade_break_chain``, ``lp_break_chain``) were
caught. The faults
checks passed 9 of 9, 3 of 3, 12 of 12 and 16 of 16. The figures equal
the record's: power at line rate 39.011, 39.015, 42.428 and 26.839 mW,
6.6007 rings per ns (7.2029 for the grade) and a clean latency of
34 cycles. ``check-releases`` held every layout, release 1.5's final DEF
and GDS included, to its release digest.

After the command::

    signoff-reports: every report written
    grade-signoff-reports: every report written
    gate-enables: 700 slacks, none negative
    scan-enable: 8754 SE pins at SS FF, each with a setup and a hold slack, none negative
    scan-enable-fault: caught, the report fails on setup at a shift period of 0.5 ns
    lp-signoff-reports: every report written

Not checked here
----------------

``smd_slice_power`` was not run, as ``make signoff`` no longer judges it.
The proofs and the draws with other seeds are not part of ``make signoff``.
