Runs
====

Each row is one run of the layout flow on ``smd_slice``. Timing is at SS
(0.63 V, 100 C) with 5% OCV, 27 ps setup and 8 ps hold uncertainty, wires
estimated from the placement, and ideal clocks, since the clock tree is not
built yet. Hold figures are therefore no sign-off figures. Overflow is that
of a global route made at the end of the placement step for the report
alone. No detailed routing has been run, so there is no DRC count yet. Area
is the area of the placed cells, taps and SRAMs. The SRAM view is the kit's
typical-only ``fakeram_256x64`` model, so every figure here is an estimate.

=====================  ==============================  ==================  ========  ========  =========  ========  =====  ==========
Run                    Netlist                         Stage reached       WNS (ps)  TNS (ps)  Hold (ps)  Overflow  DRC    Area (um2)
=====================  ==============================  ==================  ========  ========  =========  ========  =====  ==========
`first_place`_         RTL 1, LANES 16, 26,874 cells   detailed placement  +57.1     0         +24.4      0         --     10,894
`lane_counts`_         RTL 1, LANES 20, 34,732 cells   detailed placement  +60.9     0         +27.4      --        --     12,100
`keepout_rails`_       RTL 2, LANES 16, 26,411 cells   power grid, failed  --        --        --         --        --     --
`synthesis_derate`_    RTL 2, LANES 16, 26,411 cells   detailed placement  +47.3     0         +26.2      --        --     10,808
`synthesis_derate`_    RTL 2, LANES 16, 26,955 cells   detailed placement  +68.3     0         +27.4      0         --     10,779
=====================  ==============================  ==================  ========  ========  =========  ========  =====  ==========

RTL 1 is the first RTL with all its modules. RTL 2 is the next version from
the RTL's author, in which each lane adds into its own accumulator register.
The last two rows differ only in the late derate that synthesis used, 5% and
then 10%. A dash is a figure that the run did not produce.

.. _first_place: first_place.rst
.. _lane_counts: lane_counts.rst
.. _keepout_rails: keepout_rails.rst
.. _synthesis_derate: synthesis_derate.rst
