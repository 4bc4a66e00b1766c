Release 1.2
===========

The release commit ``bf9ecbe`` (the design files, flow and checks of
``a66b59f``, with the record of `signoff_1_2.rst`_) was cloned into a new
folder beside the locked limits, with ``build/`` linked to an empty
folder, and built and judged with the release bars::

    make signoff SIGNOFF_ARGS=--release

Both grades were built from synthesis. The rebuilt layouts of releases
1.0 and 1.1 equalled the releases' (``check-releases: PASS, 4 files equal
the releases'``), the grade's final DEF and GDS were those of
`signoff_1_2.rst`_ (``5457f15a...``, ``3c6f4e87...``), and the own checks
of both grades passed. Then::

    PASS  faults       9 of 9 items passed, 253 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       14 of 14 items passed, 158 s
    PASS  faults       3 of 3 items passed, 28 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice_window: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       12 of 12 items passed, 221 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

The three reports mark the run as a release. At a release the faults of
``smd_slice`` and ``smd_slice_1g2`` also planted a broken scan chain, in
release 1.1's netlist and in the grade's, and each scan simulation caught
it. Every figure equalled that of `signoff_1_2.rst`_ (the grade at +56.9
ps setup at SS, +8.4 ps hold at FF, 35.53 mW, 0.48% drop), and the reports
after the command gave the same lines for both grades (grade address
19,714 um and +152.0 ps, inputs without drivers +7.8 ps at FF). The whole
command took 55 minutes 21 seconds.

.. _signoff_1_2.rst: signoff_1_2.rst

After the release
-----------------

``signoff/released_layouts.txt`` was then given the grade's final DEF and
GDS as release 1.2's, and ``check-releases`` takes the flow's and the
grade's build folders by name. On this run's build folder it passed
(``check-releases: PASS, 6 files equal the releases'``), and ``signoff run
signoff/smd_slice.toml --only faults`` caught the planted fault
``released_layout_changed`` with the grade's files in the copy (8 of 8
faults passed). No whole run has been made since that change.
