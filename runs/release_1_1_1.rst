Release 1.1.1
=============

The release commit ``37bc878`` (the design files, flow and checks of
``9468d36``, with the record of `signoff_1_1_1.rst`_) was cloned into a
new folder beside the locked limits, with ``build/`` linked to an empty
folder, and built and judged with the release bars::

    make signoff SIGNOFF_ARGS=--release

The rebuilt layouts equalled the releases' (``check-releases: PASS, 4
files equal the releases'``), the own checks passed, and then::

    PASS  faults       9 of 9 items passed, 269 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice: 30 passed; not applicable: frozen, antenna, rebuilt, levels

    PASS  frozen       14 of 14 items passed, 182 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       3 of 3 items passed, 39 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS smd_slice_window: 31 passed; not applicable: antenna, rebuilt, levels

Both reports mark the run as a release. At a release the frozen design's
faults check also planted the broken scan chain, which ``make scan-sim``
caught. Every figure equalled that of `signoff_1_1_1.rst`_, and the
crossbar and hold reports after the command gave the same lines (address
20,072 um and +200.2 ps, inputs without drivers +9.9 ps at FF). The whole
command took 33 minutes 38 seconds.

.. _signoff_1_1_1.rst: signoff_1_1_1.rst
