First placement
===============

The first RTL with all its modules was taken through the whole flow at
LANES 16 with the steps of ``make ci-flow``. Synthesis gave 26,874 cells (7,250 flops, 17
clock gates, 5.3% SLVT) and 4,354 um2 of cells. With the SRAMs' 5,618 um2 the
floorplan sized the core at 143.370 x 151.200 um (aspect 1.055, 46.00%).
Every flop was swapped to SDFH, and the nine chains came out at 892 or 893
flops in ``clk_core`` and 108 in ``pclk``.

Results
-------

::

    flow: global_place setup WNS 62.1 ps, TNS 0.0 ps, hold WNS 26.3 ps
    flow: repair setup WNS 47.6 ps, TNS 0.0 ps, hold WNS 24.4 ps
    place: 30328 cells, 2472 SLVT (8.2%)
    flow: place setup WNS 57.1 ps, TNS 0.0 ps, hold WNS 24.4 ps
    PASS  utilization: 50.26% of the core for cells, taps and SRAMs (allowed 46.0 to 54.0)

The worst path in ``clk_core`` is the lane's 42-bit add of the returned
table entry into its result, ``g_lane[7].u_lane.read_value[0]`` to
``result_value[35]``: 28 cells, mostly a chain of FAx1 carries, 790 ps of
logic and no long wire, so the floorplan does not limit it. The other kinds
of path, measured again on RTL 2, are in `synthesis_derate.rst`_.

A global route of the placed design had no overflow (usage 7% on M2, 16% on M3, 18% on M4; tightest gcell at
107% of what detailed routing can fill, on 0.1% of the die).

The equivalence checker proved the placed netlist equal to the RTL with ``scan_en`` at 0
and ``scan_out`` removed, in 8 s::

    Verdict: EQUIVALENT (exit 0): ... mode replace, with registers free ...
    assuming inputs held at constants: scan_en=0

``signoff run --early`` passed lock, placement (taps), constrained and
exceptions, and failed sdc: the limits give no ``[[timing.port]]`` entry for
the scan ports, for the clock and reset pins, or for any port in ``shift``::

    fail driver/func: clk_core, pclk, presetn and 10 more: driven by BUFx2_ASAP7_75t_L,
        and no [[timing.port]] gives its driver
    fail input_delay/func: scan_in[0], ...: no [[timing.port]] gives input_ns

With those entries added to a trial copy of ``signoff/smd_slice.toml`` (the
scan budgets that the specification gives for ``shift``, and BUFx2 on the
clock and reset pins), sdc passed 21 of 21 items and the run ended SIGNOFF
PARTIAL. The entries belong in the project's configuration.

Checks seen to fail
-------------------

Each check was run once on a broken copy of the flow or of its output, on RTL 1
or RTL 2:

======================================================  =================================================
Broken input                                            What stopped it
======================================================  =================================================
``set_false_path -from [get_ports no_such_port]``       floorplan: the SDC names objects that are not in
                                                        the design
``idx_*`` output delays removed                         floorplan: 88 untimed or badly clocked objects
North channel width of -10 um                           floorplan: MPL-0041, bank 3 overlaps bank 2
One cell's VDD pin disconnected                         power grid: 1 supply pins are not connected
One cell moved onto the SRAM of bank 1                  ``check_placement``: DPL-0033, placement checks
                                                        failed
Bank 1 turned from FN to N in the placed DEF            check_floorplan: FAIL macro bank 1
One SI connection dropped from the DEF                  check_floorplan: FAIL scan chains, chain 8 stops
                                                        after 41 flops
One AND2 cell moved into the keep-out                   check_floorplan: FAIL keep-out cells
An M2 strap drawn across the keep-out                   check_floorplan: FAIL keep-out wires
``ring_frame[0]`` moved to the east edge                check_floorplan: FAIL pin sides
Top routing layer set to M8 in the settings             check_floorplan: FAIL routing, 3 checks
Core margin of 12 um read from the settings             check_floorplan: FAIL utilization (66.49%),
                                                        basis, macro edges
Die widened to 170 um in the DEF                        check_floorplan: FAIL aspect
SLVT limit lowered to 1% in copies of the scripts       synthesis and placement: SLVT above the limit
A cut DEF, and a DEF that is missing                    check_floorplan: unreadable input, exit 2
One AND2x2 turned into an OR2x2 in the netlist          equivalence: inconclusive, exit 2
======================================================  =================================================

A check of ``touch`` on the settings, the SDC and ``rtl/files.f`` reran no
step, and a changed line in ``flow/place.tcl`` reran the placement step alone.

Not checked
-----------

Clock tree, hold at FF, routing, DRC, parasitic extraction and the crossbar
report are later steps. No run came near the SLVT limit of 25%, which was
seen to stop a run only with the limit lowered.

.. _synthesis_derate.rst: synthesis_derate.rst
