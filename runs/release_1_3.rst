Release 1.3
===========

The release commit ``531d93f`` (the design files, flow and checks of
``72ac98f``, with the record of `signoff_1_3.rst`_) was cloned into a new
folder beside the locked limits, with ``build/`` linked to an empty
folder, and built and judged with the release bars::

    make signoff SIGNOFF_ARGS=--release

Release 1.1's layout, the 1.2 GHz grade and the power ECO were built from
synthesis. The rebuilt layouts of releases 1.0, 1.1 and 1.2 equalled the
releases' (``check-releases: PASS, 6 files equal the releases'``), the
ECO's final DEF and GDS were those of `signoff_1_3.rst`_ (``6df9b78d...``,
``93a792d9...``), and the own checks of all three passed. Then::

    PASS  faults       9 of 9 items passed, 265 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       14 of 14 items passed, 206 s
    PASS  faults       3 of 3 items passed, 27 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice_window: 31 passed; not applicable: antenna, rebuilt, levels

    PASS  faults       12 of 12 items passed, 270 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice_1g2: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       11 of 11 items passed, 176 s
    PASS  faults       8 of 8 items passed, 264 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice_power: 31 passed; not applicable: antenna, rebuilt, levels

The four reports mark the run as a release. At a release the faults of
``smd_slice``, ``smd_slice_1g2`` and ``smd_slice_power`` also planted a
broken scan chain, in release 1.1's netlist, the grade's and the ECO's,
and each scan simulation caught it. Every figure equalled that of
`signoff_1_3.rst`_ (the ECO at +82.0 ps setup at SS, +8.9 ps hold at FF,
14.43 mW), and the reports after the command gave the same lines (the
ECO's crossbar and SRAM path tables equal the record run's). The whole
command took 83 minutes 35 seconds.

.. _signoff_1_3.rst: signoff_1_3.rst

After the release
-----------------

``signoff/released_layouts.txt`` was then given the ECO's final DEF and GDS
as release 1.3's, and ``check-releases`` takes the ECO's build folder by
name as well. On the record run's build folder it passed
(``check-releases: PASS, 8 files equal the releases'``), and ``signoff run
signoff/smd_slice.toml --only faults`` caught the planted fault
``released_layout_changed`` with the ECO's files in the copy (8 of 8
faults passed). No whole run has been made since that change.
