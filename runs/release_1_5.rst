Release 1.5
===========

The release commit ``2b88438`` (the design files, flow and checks of
``80800a5``, with the record of `signoff_1_5.rst`_) was cloned into a new
folder beside the locked limits, with ``build/`` linked to an empty
folder, and built and judged with the release bars::

    make signoff SIGNOFF_ARGS=--release

Release 1.1's layout, the 1.2 GHz grade, release 1.3's ECO, the
register-gated layout of release 1.4 and the power-driven layout were
built from synthesis. The rebuilt layouts of releases 1.0 to 1.4 equalled
the releases' (``check-releases: PASS, 10 files equal the releases'``),
the power test matched release 1.4's line rate
(``power_test_compare: PASS, 18 groups within tolerance``), and the own
checks of releases 1.1, 1.2 and 1.5 passed. Then::

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       9 of 9 items passed, 269 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       14 of 14 items passed, 190 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       3 of 3 items passed, 28 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice_window: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  goals        8 of 8 items passed, 0 s
    PASS  faults       12 of 12 items passed, 273 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  goals        9 of 9 items passed, 0 s
    PASS  faults       16 of 16 items passed, 328 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice_lp: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The four reports mark the run as a release, and all four configurations
passed the release bars, which allow nothing open. ``smd_slice_lp``'s
figures equalled the record's: 26.839 mW at line rate against its goal of
at most 27.0 mW, setup +36.4 ps at SS, hold +10.1 ps at FF. Its final DEF
and GDS equalled those of `signoff_1_5.rst`_ (``2cd69453...``,
``cca83fa0...``). At a release the faults of ``smd_slice``,
``smd_slice_1g2`` and ``smd_slice_lp`` also planted a broken scan chain,
in release 1.1's netlist, the grade's and the power-driven layout's
(``break_chain``, ``grade_break_chain``, ``lp_break_chain``), and each scan
simulation caught it (``chains broken``). The reports after sign-off ran:
the crossbar, hold and SRAM path reports of the three layouts, and the
gate enable report of the power-driven layout (``gate-enables: 700
slacks, none negative``; worst at FF setup +326.0 ps, hold +38.8 ps). The
whole command took 92 minutes 20 seconds.

Release 1.5 is therefore signed off in all four configurations, its power
goal included. The mutants of ``smd_slice_lp`` kept the four survivors
listed in the README (two of ``all``, two of ``control``), as in the
record run.

.. _signoff_1_5.rst: signoff_1_5.rst

After the release
-----------------

``signoff/released_layouts.txt`` had already been given the power-driven
layout's final DEF and GDS as release 1.5's, and ``check-releases`` takes
its build folder by name (``ec31d47``). With that tree and the release
run's build folder, it passed (``check-releases: PASS, 12 files equal the
releases'``), and ``signoff run signoff/smd_slice.toml --only faults``
caught the planted fault ``released_layout_changed`` with the power-driven
layout's files in the copy (8 of 8 faults passed, run ``faults_15``). No
whole run has been made since that change.
