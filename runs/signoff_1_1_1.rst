Whole sign-off of release 1.1.1
===============================

Commit ``9468d36`` was cloned into a new folder beside the locked limits,
with ``build/`` linked to an empty folder, and built and judged with one
command::

    make signoff SIGNOFF_ARGS=--record

It is the first run with the two sign-off configurations: ``smd_slice``
on the frozen design (the ECO stage's layout, release 1.0's) and
``smd_slice_window`` on the window stage's layout, the hand-off. The whole
command took 31 minutes 22 seconds.

Before the command
------------------

The layouts rebuilt from synthesis equalled the releases'::

    PASS  release 1.0  build/flow/eco/smd_slice.def is the released file (ef32452f...)
    PASS  release 1.0  build/flow/eco/smd_slice.gds is the released file (cf215b7e...)
    PASS  release 1.1  build/flow/final/smd_slice.def is the released file (3f8f2a81...)
    PASS  release 1.1  build/flow/final/smd_slice.gds is the released file (47b3cf69...)
    check-releases: PASS, 4 files equal the releases'

The own checks passed: ``check_floorplan: PASS``, ``check_layout: PASS, 0
failed``, ``scan: PASS, 9 chains``, ``XCHECK PASS``, ``check-views: PASS``
and the top trial's ``check: PASS``.

The frozen design
-----------------

::

    PASS  faults       8 of 8 items passed, 105 s
            note: 1 faults are planted only at a release
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smd_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Every other group passed too. The new fault ``released_layout_changed``
(a cell shifted by one site in the rebuilt ECO-stage DEF) failed ``make
check-releases`` as it must. The 17 recorded figures of ``smd_slice``
equal release 1.0's record line for line (setup +82.0 ps at SS, hold +8.7
ps at FF, 312,025 um of wire, 32.76 mW, 0.42% drop).

The window stage
----------------

::

    PASS  frozen       14 of 14 items passed, 188 s
    PASS  goals        13 of 13 items passed, 0 s
    PASS  faults       3 of 3 items passed, 39 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS smd_slice_window: 30 passed; not applicable: antenna, rebuilt, levels, record

The frozen check's items, from the run's report::

    pass ports 0 changes
    pass netlist 0 changes
    pass clock_tree 0 changes
    pass placement 0 changes
    pass base_layers 0 changes
    pass outline 0 changes
    pass pin_order 0 changes
    pass pins 0 changes
    pass layer/V0 0 changes
    pass layer/V7 0 changes
    pass layer/M8 0 changes
    pass layer/V8 0 changes
    pass layer/M9 0 changes
    pass layer/V9 0 changes

and its goals::

    pass cells_added 0 (at most 0)
    pass cells_removed 0 (at most 0)
    pass cells_resized 0 (at most 0)
    pass cells_moved 0 (at most 0)
    pass nets_rerouted 84 (at most 84)

The three faults moved to this configuration (SLVT share, a model arc, the
crossbar's parasitics) failed their checks. Its figures are those of
release 1.1 (`signoff_1_1.rst`_): setup +82.0 ps at SS, hold +8.7 ps at
FF, 40,711 placed cells, 32.76 mW, 0.42% drop, 312,577 um of wire,
21.7 ps of skew and 27.1 ps of clock slew.

After the command
-----------------

The reports read the window configuration's parasitics and gave release
1.1's lines::

    address      2333     3199     6017     3907     4231     1452     1267     20072        200.2
    FF      func   no_drivers  inputs    hold   9.9        pwdata[13]                                   u_regs.table_data[13]$_DFFE_PP_/D
    FF      func   no_drivers  internal  hold   8.7        g_bank[0].u_bank.read_data[41]$_DFF_P_/QN    g_lane[14].u_lane.next_address[3]$_DFFE_PP_/SI

``runs/signoff.csv`` now holds the rows of both configurations.

.. _signoff_1_1.rst: signoff_1_1.rst
