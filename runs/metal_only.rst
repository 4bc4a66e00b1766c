Metal-only check of the window stage
====================================

Since release 1.1.1 this check is retired. The sign-off configuration of
the window stage judges the same with the sign-off command's frozen check,
and the decks hold the GDS to the database (`frozen_window.rst`_). The
script, its make target and its planted fault were removed, and this
record is kept as the history of release 1.1.

.. _frozen_window.rst: frozen_window.rst

Release 1.1 may change only routing metal and vias against release 1.0.
``make check-metal-only`` (``scripts/check_metal_only.py``) compares the
ECO stage's DEF and GDS (release 1.0's layout) with the final DEF and GDS
(the window stage's), and runs in ``make own-checks``.

In the DEF, every component must keep its master, location, orientation
and placement status, and none may be added or removed. The die area, the
rows, the placement blockages and the signal pins must be equal. A supply
pin may be cut, but each new rectangle must lie inside one of its old
ones on the same layer, because the window stage cuts the M7 straps that
are the supply pins. Changed routing is reported, not judged.

In the GDS, the layers are classed by the kit's KLayout technology and
layer properties, read at run time: M1 to M9 and V1 to V9, with their pin
and label datatypes, may change, and no other layer may. The comparison is
hierarchical and exact. Every library cell is compared on all layers by a
digest, the top cell's instances by cell, transformation and instance
name, and the top cell's own shapes on every other layer. Each GDS must
also hold the components of its own DEF by name.

On the layout of commit ``d1013f8`` it passed in 31 s::

    PASS  def_pins  206 -> 206 pins, 0 added, 0 removed, 0 moved or reshaped; supply pins cut inside their old shapes: VDD 14 -> 15 rectangles, VSS 14 -> 15 rectangles
    INFO  def_routing  84 nets with changed routing; 2 routing blockages added or removed (5 -> 7)
    check_metal_only: PASS, 12 checks passed, the change is metal-only (24 s)

The 84 nets with changed routing are the 72 rerouted signal nets, VDD and
VSS, and nets whose wires the router patched while it routed beside them.

Seen to fail
------------

Each case below ran on copies of the two layouts, made with the same GDS
merge, and exited with status 1:

=================================================  ================================================================
Damage                                             Lines of the report
=================================================  ================================================================
Standard cell moved by 3 sites                     ``FAIL  def_instances  ... 1 moved ...`` and ``FAIL  gds_instances``
Filler added                                       ``FAIL  def_instances  1 added, ...`` and ``FAIL  gds_instances``
Gate box of ``INVx1_ASAP7_75t_L`` moved            ``cell INVx1_ASAP7_75t_L differs on layer 7/0 (Gate drawing)``
Box on 12/0 added in the top cell                  ``layer 12/0 (Nselect drawing): 0 shapes removed, 1 added``
GDS missing                                        ``FAIL  gds_inputs  no GDS ...``
=================================================  ================================================================

A metal-only edit of the same copies (an M6 segment shortened, an M6 strap
cut and a blockage added) passed. A missing ``END NETS``, a wrong
``COMPONENTS`` count, a turned cell, a moved pin, an M1 change inside a
library cell, a missing technology file and the same file given twice
also failed.

The planted fault ``metal_only_cell`` (``tests/faults/metal_only_cell.py``)
moves one cell by 3 sites and adds a filler in the final DEF and GDS of
sign-off's copy, and ``make check-metal-only`` must then print
``def_instances  1 added, 0 removed, 0 re-mastered, 1 moved``.

Limits
------

Routing metal and vias are not judged, so a rewired net passes this check
and is left to LVS. The DEF's vias, tracks, regions, groups and
non-default rules are not compared, nor is the netlist. Library cells are
compared with release 1.0's GDS, not with the kit's, so a change common to
both merges would not show.
