Frozen table of the window stage
================================

Release 1.1.1 judges the window stage with a sign-off configuration of its
own, ``smd_slice_window``, whose ``[frozen]`` table starts from the ECO
stage's DEF (release 1.0's layout). Before the table was written, the
frozen check was run alone (``signoff run ... --only frozen``) on the
layouts of release 1.1, to see what each key judges. Each run took about
1.5 minutes.

What the keys judge
-------------------

``layers`` names the layers whose wires and vias must stay as they were,
with one item for each. Listing every layer that the window stage touched
showed what the stage changed, as nets changed on each layer:

======  =====  ======  =====
Layer   Nets   Layer   Nets
======  =====  ======  =====
M1      52     V1      52
M2      81     V2      80
M3      81     V3      74
M4      75     V4      73
M5      74     V5      73
M6      74     V6      45
M7      45
======  =====  ======  =====

A via counts on both of its metal layers, so a new ``VIA12`` shows on M1.
The supply nets appear on M5 to M7 and V5 and V6 (the cut straps and their
removed vias), the 82 signal nets on M1 to M7 and V1 to V6. The router
rerouted the 72 nets that crossed the keep-out and moved 10 neighbours
while doing so, and ``nets_rerouted`` counts those 82 and the two supply
nets: 84. Listing M9 alone passed (``pass layer/M9: 0 changes``), and
listing M1 alone failed (``fail layer/M1: 52 changes``).

So the list cannot hold the layers that the change used. It holds those
that the stage must leave alone: V0, and V7 to V9, M8 and M9, which belong
to the top. An empty list runs no layer item at all (8 of 8 items, all
passing), so it is no bound.

``pins`` compares the signal pins only. It passed on release 1.1, whose
``VDD`` and ``VSS`` M7 pins were cut from 14 to 15 rectangles, and
``except = ["VDD", "VSS"]`` then fails the check's ``listed`` item
(``2 frozen.except names that match no change: VDD, VSS``) whenever no
listed layer carries a supply change. The table therefore has no
exception. The supply pins of the hand-off are judged by ``make
check-views`` (the LEF's pins against the GDS) and ``make top-trial``
(V7 on every strap crossing of the top's M8).

Changes outside the database
----------------------------

The frozen check reads the DEF, so a change drawn in the GDS alone is left
to the decks. Two GDS files were planted from the final GDS and judged
with ``--only frozen,drc,lvs``:

=====================================  =======  ====================================================
Planted change                         frozen   Decks
=====================================  =======  ====================================================
2 x 2 um SLVT implant over LVT cells   pass     DRC ``VT.AUX.2`` (Vt layers overlap), 1 marker; LVS
                                                ``devices``, 82 shapes on device layers over cells
Gate of ``INVx1_ASAP7_75t_L`` widened  --       LVS ``gds/cells``, the cell is not drawn as in its
by 4 nm on each side                            library
=====================================  =======  ====================================================

With a cell moved or added, ``placement`` and ``base_layers`` fail and
the goals on ``cells_moved`` and ``cells_added`` fail. The project's own
metal-only check (`metal_only.rst`_) judged nothing that these do not,
so it was retired, with its planted fault.

Not tried: a change to routing metal alone that opens or shorts a net,
which is LVS's to find, and a moved supply pin, which ``check-views``
would see only where the LEF and GDS disagree.

.. _metal_only.rst: metal_only.rst
