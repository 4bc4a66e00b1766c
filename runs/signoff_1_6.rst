Whole sign-off of release 1.6
=============================

Commit ``580f8b1`` was cloned into a new folder beside the locked limits,
with ``build/`` linked to an empty folder, and built and judged with one
command::

    make signoff SIGNOFF_ARGS=--record

It rebuilt every layout from synthesis, the compact derivative's
included, ran the own checks of releases 1.1, 1.2, 1.5 and 1.6, the five
configurations that ``make signoff`` judges, then the reports. The whole
command took 127 minutes 36 seconds, against 110 minutes 9 seconds for
``signoff_1_5_1``, because it judges one configuration more.

Before the command::

    check-releases: PASS, 12 files equal the releases'
    xcheck-faults: every planted fault failed without a pass line
    own-checks: every check passed
    grade-own-checks: every check passed
    lp-xcheck-fault-assertion: failed with no pass line, as it must
    lp-own-checks: every check passed
    compact-own-checks: every check passed

The five configurations::

    SIGNOFF PASS smd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_window: 30 passed; not applicable: antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_1g2: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF PASS smd_slice_lp: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record
    SIGNOFF OPEN smd_slice_compact (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, levels, record

``smd_slice_compact`` passed every check but its power goal, which
``tb/pending`` lists: ``power_mw`` 27.125 (at most 27). Its die (17,526
um2, at most 17,556), width and height goals, the bench's goals and its
eight planted faults passed. The static drop was 0.415% on VDD and 0.385%
on VSS.

The run added the 17 rows of ``smd_slice_compact`` to ``runs/signoff.csv``
and left every row of the four other configurations as release 1.5 gave
it: power at line rate 39.011, 39.015, 42.428 and 26.839 mW, and the
testbench's own figures. The derivative's figures equal those of run
``compact_t16`` on the same DEF (``76d5b0b1``): setup +37.1 ps at SS,
hold +7.8 ps at FF, 315,083 um of wire.

=====================  ======  =======
Configuration          Bench   Mutants
=====================  ======  =======
``smd_slice``          405 s   952 s
``smd_slice_window``   415 s   1,068 s
``smd_slice_1g2``      578 s   1,044 s
``smd_slice_lp``       575 s   1,105 s
``smd_slice_compact``  323 s   903 s
=====================  ======  =======

After the command::

    gate-enables: 700 slacks, none negative
    scan-enable: 8754 SE pins at SS FF, each with a setup and a hold slack, none negative
    scan-enable-fault: caught, the report fails on setup at a shift period of 0.5 ns
    lp-signoff-reports: every report written
    gate-enables: 700 slacks, none negative
    scan-enable: 8772 SE pins at SS FF, each with a setup and a hold slack, none negative
    scan-enable-fault: caught, the report fails on setup at a shift period of 0.5 ns
    power_test_compare: PASS, 36 groups within tolerance
    compact-signoff-reports: every report written

The derivative's final DEF and GDS (``76d5b0b1``, ``4885eb65``) equal the
ones that ``make compact-layout`` built in the working folder, and this
commit adds them to ``signoff/released_layouts.txt`` as release 1.6's, so
``make check-releases`` holds 14 files.

Not checked here
----------------

``smd_slice_power`` was not run, as ``make signoff`` no longer judges it.
The proofs and the draws with other seeds are not part of ``make signoff``.
The derivative's power goal is open, so its release bars cannot pass.
