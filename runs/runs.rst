Runs
====

Each row is one run of the layout flow on ``smd_slice``. Timing is at SS
(0.63 V, 100 C) with 5% OCV, 27 ps setup and 8 ps hold uncertainty. Up to
detailed placement the clocks are ideal and the wires estimated from the
placement, so those hold figures are no sign-off figures, and the overflow
is that of a global route made for the report alone. Area is the area of
the placed cells, taps and SRAMs. The SRAM view is the kit's typical-only
``fakeram_256x64`` model, so every figure through an SRAM is an estimate.

=====================  ==============================  ==================  ========  ========  =========  ========  =====  ==========
Run                    Netlist                         Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====================  ==============================  ==================  ========  ========  =========  ========  =====  ==========
`first_place`_         RTL 1, LANES 16, 26,874 cells   detailed placement  +57.1     0         +24.4      0         --     10,894
`lane_counts`_         RTL 1, LANES 20, 34,732 cells   detailed placement  +60.9     0         +27.4      --        --     12,100
`keepout_rails`_       RTL 2, LANES 16, 26,411 cells   power grid, failed  --        --        --         --        --     --
`synthesis_derate`_    RTL 2, LANES 16, 26,411 cells   detailed placement  +47.3     0         +26.2      --        --     10,808
`synthesis_derate`_    RTL 2, LANES 16, 26,955 cells   detailed placement  +68.3     0         +27.4      0         --     10,779
`route_first`_         RTL 1, LANES 16, 26,874 cells   detailed route      +53.1     0         +9.5       0         0      --
`route_first`_         RTL 2, LANES 16, 26,955 cells   sign-off, timing    +72.2     0         +3.3       0         0      11,100
`route_hold_order`_    RTL 2, LANES 16, 26,955 cells   sign-off, timing    +72.9     0         +7.1       0         0      11,104
`route_plain_cts`_     RTL 2, LANES 16, 26,955 cells   sign-off, decks     +73.6     0         +8.0       0         0      11,086
`route_lanes20`_       RTL 3, LANES 20, 31,553 cells   sign-off, decks     +82.0     0         +7.6       0         0      12,340
`signoff_full`_        RTL 3, LANES 20, 33,590 cells   sign-off, whole     +82.0     0         +7.6       0         0      12,340
`signoff_hold`_        RTL 3, LANES 20, 33,590 cells   sign-off, whole     +82.0     0         +8.7       0         0      12,340
`pin_spread`_          RTL 3, LANES 20, 33,590 cells   detailed route      +57.1     0         +9.2       1         --     --
`signoff_release`_     RTL 3, LANES 20, 33,590 cells   sign-off, whole     +82.0     0         +8.7       0         0      12,340
`release_1_0`_         RTL 3, LANES 20, 33,590 cells   sign-off, release   +82.0     0         +8.7       0         0      12,340
`window_eco`_          RTL 3, LANES 20, 33,590 cells   sign-off, timing    +82.0     0         +8.7       0         0      12,340
`top_trial`_           top with the block's views      detailed route      --        --        --         0         0      --
`signoff_1_1`_         RTL 3, LANES 20, 33,590 cells   sign-off, whole     +82.0     0         +8.7       0         0      12,340
`release_1_1`_         RTL 3, LANES 20, 33,590 cells   sign-off, release   +82.0     0         +8.7       0         0      12,340
`frozen_window`_        window stage, frozen check      sign-off, frozen    --        --        --         --        --     --
`signoff_1_1_1`_       RTL 3, LANES 20, 33,590 cells   sign-off, whole     +82.0     0         +8.7       0         0      12,340
`release_1_1_1`_       RTL 3, LANES 20, 33,590 cells   sign-off, release   +82.0     0         +8.7       0         0      12,340
`grade_baseline`_      1.1's layout at 833 ps          sign-off, timing    +6.0      0         +8.7       0         0      12,340
`grade_layout`_        grade, first grid, 35,888       sign-off, decks     +72.8     0         +8.0       0         0      --
`grade_layout`_        grade, 35,888 cells             sign-off, decks     +56.9     0         +8.4       0         0      --
`grade_checks`_        grade, 35,888 cells             own checks          +56.9     0         +8.4       0         0      --
`grade_bench_lanes`_   RTL 3 at 833 ps, 12 and 20      testbench           --        --        --         --        --     --
`signoff_1_2`_         grade, 35,888 cells             sign-off, whole     +56.9     0         +8.4       0         0      --
`release_1_2`_         grade, 35,888 cells             sign-off, release   +56.9     0         +8.4       0         0      --
`power_baseline`_      1.1's layout, power, SRAMs      sign-off, power     +82.0     0         +8.7       0         --     12,340
`power_eco`_           ECO, 8 gates, 16 buffers        sign-off, whole     +82.0     0         +8.9       0         0      --
`signoff_1_3`_         ECO, 8 gates, 16 buffers        sign-off, whole     +82.0     0         +8.9       0         0      --
`release_1_3`_         ECO, 8 gates, 16 buffers        sign-off, release   +82.0     0         +8.9       0         0      --
`power_line_rate`_     releases 1.0 to 1.3, power      sign-off, power     --        --        --         --        --     --
`lp_layout`_           RTL 4, 28,316 cells, attempt 1  sign-off, timing    +75.8     0         +8.6       0         --     --
`lp_layout`_           RTL 4, attempt 3                sign-off, timing    +65.4     0         +8.4       1         --     --
`lp_layout`_           RTL 4, attempt 3, ring          sign-off, timing    +68.5     0         +7.9       0         --     --
`lp_layout`_           RTL 4, attempt 4                sign-off, timing    +75.2     0         +8.7       1         --     --
`signoff_1_4`_         RTL 4, 28,316 cells             sign-off, whole     +68.5     0         +7.9       0         0      --
`release_1_4`_         RTL 4, 28,316 cells             sign-off, release   +68.5     0         +7.9       0         0      --
`lp_power_driven`_     RTL 4, priced, attempt 1        sign-off, timing    +43.1     0         +9.7       9         --     --
`lp_power_driven`_     RTL 4, priced, attempt 2        sign-off, timing    +36.9     0         +9.1       10        --     --
`lp_power_driven`_     RTL 4, priced, attempt 3        sign-off, timing    +43.1     0         +8.4       4         --     --
`lp_power_driven`_     RTL 4, priced, attempt 4        sign-off, timing    +36.4     0         +10.1      0         --     --
`lp_power_driven`_     RTL 4, unpriced, attempt 4      sign-off, timing    +39.5     0         +9.0       0         --     --
`signoff_1_5`_         RTL 4, power-driven             sign-off, whole     +36.4     0         +10.1      0         0      --
`release_1_5`_         RTL 4, power-driven             sign-off, release   +36.4     0         +10.1      0         0      --
`compact_layout`_      RTL 4, compact die, a1          global route, fail  +30.9     0         --         43        --     --
`compact_layout`_      RTL 4, compact die, t16         sign-off, whole     +37.1     0         +7.8       0         0      11,504
=====================  ==============================  ==================  ========  ========  =========  ========  =====  ==========

RTL 1 is the first RTL with all its modules. RTL 2 is the next version, in
which each lane adds into its own accumulator register.
The last two rows differ only in the late derate that synthesis used, 5% and
then 10%. A dash is a figure that the run did not produce.

.. _first_place: first_place.rst
.. _lane_counts: lane_counts.rst
.. _keepout_rails: keepout_rails.rst
.. _synthesis_derate: synthesis_derate.rst

RTL 3 is the RTL as committed at LANES 20. The rows from the clock tree on
time propagated clocks on extracted wires at both SS and FF, and give the
worst hold of the two corners. The first RTL 1 row is the flow's own
extraction after detailed routing. The sign-off rows are sign-off's timing
and layout groups, in both modes at SS, TT and FF, and the last two its DRC
and LVS too. DRC is the count of the router's checker, and area still leaves
out the fill cells.

.. _route_first: route_first.rst
.. _route_hold_order: route_hold_order.rst
.. _route_plain_cts: route_plain_cts.rst
.. _route_lanes20: route_lanes20.rst
.. _signoff_full: signoff_full.rst

The ``signoff_hold`` row adds the hold ECO without input drivers
(`hold_margins`_) and builds the layout from committed files alone
(`layout_repro`_). ``pin_spread`` spread the pins over their windows. Its
figures are the flow's own, and it was taken back. ``signoff_release`` is
the release candidate built from a clean clone, and ``release_1_0`` the
release commit judged with the release bars. The placement by unit
and the trial of regions are in `floorplan_units`_, the check of the views
in `check_views`_, and a CI run from an empty build folder in
`ci_empty_build`_.

.. _signoff_hold: signoff_hold.rst
.. _signoff_release: signoff_release.rst
.. _release_1_0: release_1_0.rst
.. _pin_spread: pin_spread.rst
.. _hold_margins: hold_margins.rst
.. _layout_repro: layout_repro.rst
.. _floorplan_units: floorplan_units.rst
.. _check_views: check_views.rst
.. _ci_empty_build: ci_empty_build.rst

``window_eco`` is the metal-only window stage of release 1.1 on release
1.0's layout, judged by sign-off's timing, electrical and drop checks.
Its metal-only check is in `metal_only`_, and the abstract's openings and
pin reach in `abstract_keepout`_. ``top_trial`` routes a small top from
the views, and its DRC column is the router's count on the views of
release 1.1 (release 1.0's failed with 23). ``signoff_1_1`` is the whole
run of release 1.1 from a clean clone, and ``release_1_1`` the release
commit judged with the release bars.

``frozen_window`` tried the frozen check's keys on release 1.1's layouts
and planted GDS-only changes for the decks. ``signoff_1_1_1`` is the first
whole run of both sign-off configurations, the frozen design and the
window stage, from a clean clone, and ``release_1_1_1`` its release
commit judged with the release bars.

.. _window_eco: window_eco.rst
.. _top_trial: top_trial.rst
.. _frozen_window: frozen_window.rst
.. _signoff_1_1_1: signoff_1_1_1.rst
.. _release_1_1_1: release_1_1_1.rst

The grade rows are the 1.2 GHz grade ``smd_slice_1g2``, timed at 833 ps.
``grade_baseline`` puts the grade's constraints on release 1.1's layout.
``grade_layout`` is the grade's own layout, first with a grid that stopped
some straps short of the keep-out and then with release 1.1's grid, and
``grade_checks`` its own checks. Their area is left out, because sign-off
gives the cell area alone (6,604.6 um2 against release 1.1's 6,620.4 um2).
``grade_bench_lanes`` is the testbench at 833 ps on the RTL at 12 and 20
lanes. ``signoff_1_2`` is the whole run of the three configurations from a
clean clone, whose grade row is given here (the other two repeated
``signoff_1_1_1``), and ``release_1_2`` its release commit judged with the
release bars.

.. _grade_baseline: grade_baseline.rst
.. _grade_layout: grade_layout.rst
.. _grade_checks: grade_checks.rst
.. _grade_bench_lanes: grade_bench_lanes.rst
.. _signoff_1_2: signoff_1_2.rst
.. _release_1_2: release_1_2.rst
.. _signoff_1_1: signoff_1_1.rst
.. _release_1_1: release_1_1.rst
.. _metal_only: metal_only.rst
.. _abstract_keepout: abstract_keepout.rst

``power_baseline`` splits release 1.1's power on sign-off's workload and
times its SRAM paths, before the SRAM clock gates. ``power_eco`` is the
stage that gates the SRAM clocks on release 1.1's layout, with the trials
before it and sign-off's run on its layout. ``signoff_1_3`` is the whole
run of the four configurations from a clean clone, whose ECO row is given
here (the other three repeated their earlier figures), and
``release_1_3`` its release commit judged with the release bars. Its area
is left out, as for the grade.

.. _power_baseline: power_baseline.rst
.. _power_eco: power_eco.rst
.. _signoff_1_3: signoff_1_3.rst
.. _release_1_3: release_1_3.rst

``power_line_rate`` judges the layouts of releases 1.0 to 1.3 for power
and drop over the workload's steady window, which every limits file now
names. RTL 4 is the RTL with both patches, the SRAM and register clock
gates, laid out again as release 1.4; ``lp_layout`` holds its attempts,
each judged for timing, power and drop only, and the ring round the
keep-out that cleared the route's last overflow. Its area is left out, as
for the grade.

.. _power_line_rate: power_line_rate.rst
.. _lp_layout: lp_layout.rst

``signoff_1_4`` is the whole run of the four configurations from a clean
clone, whose row of the register-gated layout is given here. The other
three repeated their timing, and their power is now at line rate.
``release_1_4`` is its release commit judged with the release bars, which
the register-gated layout fails on its listed power miss alone.

.. _signoff_1_4: signoff_1_4.rst
.. _release_1_4: release_1_4.rst

``lp_power_driven`` lays RTL 4's netlist out again with placement and
repair pricing a power test, each attempt judged for timing, power and
drop only, with the overflow of its final global route; the unpriced row
is the same stages with pricing off.

.. _lp_power_driven: lp_power_driven.rst

``signoff_1_5`` is the whole run of the four configurations from a clean
clone, whose row of the power-driven layout is given here; the other
three repeated their figures.

.. _signoff_1_5: signoff_1_5.rst

``release_1_5`` is its release commit judged with the release bars, which
all four configurations passed.

.. _release_1_5: release_1_5.rst

``signoff_1_5_1`` is the whole run of the four configurations from a clean
clone with release 1.5.1's testbench and checks. It changed no layout and
repeated every figure of ``signoff_1_5``, so it adds no row.
``testbench_closure`` records the mutants, proofs, gate activity and scan
enable runs of release 1.5.1.

.. _signoff_1_5_1: signoff_1_5_1.rst
.. _testbench_closure: testbench_closure.rst

``release_1_5_1`` is its recording commit judged with the release bars,
which all four configurations passed.

.. _release_1_5_1: release_1_5_1.rst

``compact_layout`` records the layout of the compact derivative
``smd_slice_compact`` (release 1.6): the attempts at global route on its
own outline, the placement against the plan, the sign-off run
``compact_t16`` on the committed layout, with its power miss, and the
attempts on the power.

.. _compact_layout: compact_layout.rst

``signoff_1_6`` is the whole run of the five configurations from a clean
clone with the compact derivative, and ``release_1_6`` its recording
commit judged with the release bars, in which ``smd_slice_compact``
failed its power goal and ``smd_slice`` one fault entry, mended and
judged again.

.. _signoff_1_6: signoff_1_6.rst
.. _release_1_6: release_1_6.rst

``apb_reset_check`` records the testbench runs with the APB output check
narrowed to the two cycles after a ``presetn`` fall that the interface
allows, on the RTL and on two planted faults in the register file.

.. _apb_reset_check: apb_reset_check.rst
