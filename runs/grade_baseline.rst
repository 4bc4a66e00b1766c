Baseline of the 1.2 GHz grade
=============================

Before any layout of its own, the grade's constraints were put on release
1.1's routed layout, to show where the time at 833 ps comes from. The
grade's configuration was pointed at release 1.1's final DEF and GDS::

    signoff run signoff/smd_slice_1g2.toml --only slack,electrical -D grade=build/flow \
        --out build/signoff/grade_baseline -j 4

It passed both groups (36 and 13 items, 229 s)::

    PASS  electrical   13 of 13 items passed, 229 s
    PASS  slack        36 of 36 items passed, 229 s
    figures: period_ns=0.833 setup_slack_ns=0.005967 hold_slack_ns=0.00871

Release 1.1's layout therefore meets 833 ps at SS by 6.0 ps, which is the
+82 ps of 1.1 less the 76 ps by which the period shrinks. Hold does not
depend on the period and stays at +8.7 ps at FF.

Paths by kind
-------------

``make grade-paths GRADE_PATHS_RUN=build/signoff/grade_baseline
GRADE_PATHS_DEF=build/flow/final/smd_slice.def`` timed the same DEF on the
run's SS and FF SPEF, functional mode, with the grade's SDC
(``scripts/grade_paths.tcl``). Setup is at SS with the input drivers, hold
at FF. The crossbar and the grant loop are taken from their registers' D
pins, so that a scan hop between them counts as register to register.

===================================  ==========  ==========  ===================================================
Paths                                SS setup    FF hold     Worst setup path
                                     (ps)        (ps)
===================================  ==========  ==========  ===================================================
Input port to register, driver       +73.0       +15.6       ``ring_valid`` to ``u_input.frame[41]``
Input port to register, no driver    +95.4       +9.9        (hold: ``pwdata[13]`` to ``u_regs.table_data[13]``)
Register to register                 +5.7        +8.7        ``u_input.frame[11]`` to ``u_input.sum_before[88]``
Register to output port              +64.9       +38.4       ``u_rob.value[459]`` to ``scan_out[6]``
Crossbar address                     +124.2      +47.6       ``g_lane[10].u_lane.request_bank[6]`` to
                                                             ``g_bank[6].u_bank.address[6]``
Crossbar read data                   +328.5      +41.9       ``g_bank[0].u_bank.read_data[7]`` to
                                                             ``g_lane[0].u_lane.read_value[7]``
Clock-gate enables                   +78.1       +99.7       ``u_dispatch.load[13]`` to
                                                             ``g_lane[13].u_lane.u_clock_gate.u_icg/ENA``
Grant loop (bank grant to advance)   +76.8       +36.2       ``g_lane[10].u_lane.request_bank[6]`` to
                                                             ``g_lane[9].u_lane.next_address[2]``
===================================  ==========  ==========  ===================================================

The register-to-register figure at FF is the scan hop from
``g_bank[0].u_bank.read_data[41]`` into ``g_lane[14].u_lane.next_address[3]``,
2.7 ps above the 6 ps kept beyond the uncertainty, as at release 1.1.
Sign-off's own output item reads +85.8 ps for the output path above, where
this report reads +64.9 ps.

Every kind meets 833 ps with the release's layout, and the only thin one is
the input stage's prefix sum, whose 6 ps are what the grade's layout must
improve. The crossbar, the grant loop and the clock-gate enables keep more
than 75 ps, so none of them calls for a change of the RTL. The grant loop
runs from a lane's request register through the arbiter and back into the
lanes' next-request registers, and 76.8 ps is left there at 833 ps.

Not checked here
----------------

The run judged slack and the electrical limits only. The grade's own
layout, drop, DRC, LVS and the testbench at 833 ps are in the later
records.
