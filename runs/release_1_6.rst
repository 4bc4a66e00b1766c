Release run of 1.6
==================

Commit ``b8e9814``, which records the whole run ``signoff_1_6``, was
cloned into a new folder beside the locked limits, with ``build/`` linked
to an empty folder, and built and judged with the release bars::

    make signoff SIGNOFF_ARGS=--release

The command ran for 135 minutes 46 seconds and ended with exit code 2,
because two of the five configurations failed, so ``make signoff`` did not
go on to the reports. They were run after it on the same build folder
(``make signoff-reports grade-signoff-reports lp-signoff-reports
compact-signoff-reports``).

Before the configurations::

    check-releases: PASS, 14 files equal the releases'
    xcheck-faults: every planted fault failed without a pass line
    own-checks: every check passed
    grade-own-checks: every check passed
    lp-own-checks: every check passed
    compact-own-checks: every check passed

The five configurations::

    SIGNOFF FAIL smd_slice (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS smd_slice_window: 31 passed; not applicable: antenna, rebuilt, levels
    SIGNOFF PASS smd_slice_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF PASS smd_slice_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels
    SIGNOFF FAIL smd_slice_compact (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, levels

``smd_slice_compact`` failed only its power goal, 27.125 mW against at most
27.0, which the release bars do not take as open. Its faults passed 9 of 9,
the broken scan chains planted only at a release included, and its record
19 of 19.

``smd_slice`` failed one planted fault, ``released_layout_changed``: its
clean copy failed ``make check-releases``, because the recording commit
added the derivative's final DEF and GDS to the release digests and the
fault did not copy those files into its copy of the build. The layouts
were not at fault, since ``check-releases`` passed on the whole build
(14 of 14). Commit ``5609f1e`` adds the two files to the fault's list and
changes nothing else. Its fault check passed 8 of 8 in the working folder,
and the configuration was judged again with the release bars from a clean
clone of ``5609f1e``, on a copy of this run's build folder, in 21
minutes 5 seconds::

    signoff run signoff/smd_slice.toml --release
    PASS  faults       9 of 9 items passed, 338 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The figures of the five configurations equal the record's: power at line
rate 39.011, 39.015, 42.428, 26.839 and 27.125 mW, record 19 of 19 in each.

After the configurations::

    signoff-reports: every report written
    grade-signoff-reports: every report written
    gate-enables: 700 slacks, none negative
    scan-enable: 8754 SE pins at SS FF, each with a setup and a hold slack, none negative
    scan-enable-fault: caught, the report fails on setup at a shift period of 0.5 ns
    lp-signoff-reports: every report written
    gate-enables: 700 slacks, none negative
    scan-enable: 8772 SE pins at SS FF, each with a setup and a hold slack, none negative
    scan-enable-fault: caught, the report fails on setup at a shift period of 0.5 ns
    power_test_compare: PASS, 36 groups within tolerance
    compact-signoff-reports: every report written

Not checked here
----------------

``make signoff`` from the release commit did not pass as one command: the
reports ran after it by hand, and ``smd_slice`` was judged again from a
later commit that mends one fault entry. The derivative's release bars
stay failed until its power goal is met.
