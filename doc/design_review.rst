Design review of smd_slice
==========================

Before design work the plan was worked through with concrete cases: area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. Only
faults shown by a failing case were kept. Each was fixed in the plan, and
each has a test or run that covers it. Later changes to the architecture
are reviewed the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - From a random power-up state with ``rst_core_n`` low, the lane enables
       clear and every lane clock gate closes before a reset edge reaches the
       lane. The lane keeps random request and result-valid bits, so it can
       request a bank and ``idx_valid`` can rise with no frame sent.
     - High
     - The synchronized core reset is ORed into every clock gate's enable.
       The minimum reset length covers the synchronizer, the gate's latch and
       one reset edge with every gate open.
     - Four-state run after reset from X (xcheck), ``both_reset`` from a
       random start state
   * - 2
     - With ``CTRL.run`` 1 and ``BOUND`` 15, ``presetn`` alone sets ``BOUND``
       to 23 while the core, not yet seeing run low, still samples it without
       a synchronizer. Mixed bits read 7 or 31, and r = 31 addresses word 95,
       past the slot's last word 71.
     - High
     - The core keeps its own copy of ``BOUND``, loaded only while held, and
       frames complete with the bound they were accepted with. The ``pclk``
       view of the held state resets to not held.
     - ``apb_reset``
   * - 3
     - A ``BOUND`` or table write in the transfer right after ``CTRL.run``
       rises passes while the held synchronizer still reads 1, and lands
       about 19 core cycles into traffic. Separately, with held counting only
       lanes and the reorder buffer, an all-zero frame at cycle 0 and a
       23-ring frame at cycle 4 with run seen low at cycle 5 let held pulse
       at cycle 7 while the second frame is still in the input stage.
     - Medium
     - The core is held only when run is seen low and every stage from the
       input stage to the output register is empty, and stays held until run
       is seen high. ``BOUND`` and table accesses need run 0, held 1 and the
       core out of reset, and the core side refuses a table access unless
       held.
     - ``runstop``
   * - 4
     - A dropped frame is a single 909 ps event, which a two-flop ``pclk``
       synchronizer catches about 9% of the time. A sticky bit kept in the
       core instead could not be cleared from ``pclk``.
     - Low
     - ``rate_err`` is sticky in the core and crosses as a level. Its clear
       travels on the four-phase table handshake.
     - ``rate``
   * - 5
     - The lane margin was taken from dense streams alone (at most 7
       conflicts). At bound 23 with every non-zero ring of value 1 and frames
       4 cycles apart, the masks 0xdfffff, 0x7d55bb, 0xfffddb, 0xfdd5f8,
       0xff9f55 and 0xaa9110 make the sixth frame lose 17 arbitrations, which
       added to the dense frame's 29 cycles would leave 1 cycle at 12 lanes.
     - Low
     - The plan bounds lane occupancy, not conflicts. The occupancy search
       over dense, sparse and mixed streams found 37 cycles at worst at 12,
       16 and 20 lanes, 11 cycles inside the 48 at 12 lanes.
     - ``witness``, the occupancy search and its worst stream, model unit
       tests
   * - 6
     - An outline of 165 x 175 um (28,875 um2) gives 43.7% with 7,000 um2 of
       cells and 5,618 um2 of SRAM, and 38% to 43% with the kit's real cell
       sizes, so zero overflow would be shown at the wrong utilization.
     - Low
     - The core area is derived from the synthesized area as
       (cells + 5,618 um2) / 0.46, keep-out included, at height over width
       1.0 to 1.2, about 161 x 170 um on the first estimate.
     - The floorplan check of the placed design
   * - 7
     - After ``presetn`` alone, firmware writes ``CTRL.run`` 1 again before
       the core has drained. The core sees run low and then high, never
       becomes held, never copies ``BOUND``, and keeps computing with the old
       bound while ``BOUND`` reads its new value.
     - High
     - A draining core ignores run until it is held, and it copies ``BOUND``
       on every edge while held, so it always takes the current ``BOUND``
       before its next frame. The core is held after a core reset and copies
       ``BOUND`` before the first frame.
     - ``runstop``: run written 0 and at once 1 with frames of 22 or more
       rings in flight, and a check that no frame is taken while an older one
       is still in flight once the core has seen run low. At the minimum
       ``presetn`` length the core drains before firmware can write run
       again, so ``apb_reset`` cannot show this case.
   * - 8
     - A core reset of about 4 core cycles ends before the ``pclk`` side has
       seen it and withdrawn a pending table request. The core leaves reset,
       sees the request and writes the word, while the ``pclk`` side has
       already ended the transfer with ``PSLVERR``.
     - Medium
     - Each reset must stay low for at least 8 ``pclk`` periods and 8
       ``clk_core`` periods. The interface states that a table write cut off
       by a core reset may already have changed its word.
     - ``core_reset``: an access still waiting when the core enters reset
       must end with ``PSLVERR`` within 5 ``pclk`` periods of the later of
       the pin's fall and the access's setup edge
   * - 9
     - Read as the top's owner reads release 1.0's views, the monitor cannot
       be connected. 72 signal nets and one M7 and two M6 strap pairs cross
       the keep-out, so the abstract obstructs M6 and M7 above it, M1 to M5
       around it, and the Vt layers over the whole outline. A stand-in
       monitor placed there got no supply from the top's grid, and the
       router drove ``pclk`` to it on M5 through the block.
     - High
     - A metal-only window stage on release 1.0's layout reroutes the nets
       around the keep-out and cuts the straps 0.1 um clear of it, the drop
       being 0.42% before and after. The abstract opens the keep-out on M1
       to M7 and the Vt layers. The monitor takes its supply from the top's
       M8 and M9.
     - ``window_eco``, ``check-metal-only`` (``metal_only``),
       ``check-views`` keep-out openings (``abstract_keepout``),
       ``top-trial`` on the views of both releases (``top_trial``)
   * - 10
     - No router had reached the block through its abstract, in which every
       pin and M7 strap lies under an obstruction of its own layer. With
       only the spacing of a pin's own width cleared around each pin, the
       top trial's router read 100 violations at the pins, because it takes
       the obstruction beside the ring as a wide wire.
     - Medium
     - The abstract clears a ring of the layer's widest spacing (0.072 um on
       M4 to M7) around every pin, and ``check-views`` fails a pin that an
       obstruction of its own layer keeps a router from.
     - ``check-views`` pin reach (``abstract_keepout``), ``top-trial``: no
       violation, no open net and V7 on all 418 same-net crossings of the
       top's M8 with the block's M7 straps (``top_trial``)

The index arithmetic (N(24, 23) = 3,034,687,817,460 fits in 42 bits, the
largest entry is 2,744,179,156,984, and the index is an exact lexicographic
rank), the word range 3 to 215, the 34-edge latency, the one-cycle grant
loop, in-order output, the pin counts and pitches on each edge, the SRAM pin
access on M4 and the register-to-register budgets at SS were recomputed and
found sound. The index output is the tightest port path, because the clock
enters on the west and the output register sits on the east, and it is
watched from the first placement.

Plans for releases 1.1.1 and 1.2
--------------------------------

The plans to sign the window stage off as an ECO and to add the 1.2 GHz
grade ``smd_slice_1g2`` were worked through against the limits and the
released figures in the same way. Their period, port, throughput, latency,
power, drop, SLVT and cell sums agreed. The rows keep that review's
numbers.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 7
     - An RTL change for the grade would have changed release 1.1's layout
       too. The stages up to the ECO stage would no longer give release
       1.0's DEF (``ef32452f...``), ``smd_slice`` would judge a layout that
       was never released, and the window configuration's frozen start
       would move. Switches for the grade in the floorplan and grid scripts
       would edit frozen scripts the same way.
     - High
     - The RTL and every stage script of releases 1.0 and 1.1 stay as they
       are. The grade has its own settings, floorplan and grid scripts in
       ``flow_1g2/`` and links to the release's other stages, and needed no
       RTL change. ``make signoff`` compares the rebuilt 1.0 and 1.1 DEF
       and GDS with the releases' digests.
     - ``check-releases`` in the whole run ``signoff_1_2`` from a clean
       clone after the grade landed, and the planted fault
       ``released_layout_changed``
   * - 8
     - Clean latency is 34 cycles against 36. A register between the bank
       grant and the lane's advance makes every grant after the first take
       two cycles, so a dense frame takes 56 cycles and holds its lane for
       51, past the 48 that 12 lanes give.
     - Medium
     - No register was added. The loop is closed in the layout at 833 ps
       with +108.1 ps of setup at SS (+76.8 ps on release 1.1's layout),
       so no cycle was added anywhere.
     - The locked testbench at 833 ps at 12 and 20 lanes (7.2029 rings/ns,
       34 cycles, ``grade_bench_lanes``), the grant loop in
       ``grade_layout``, and the grade's sign-off in ``signoff_1_2``
   * - 9
     - The window configuration's frozen table was planned to compare every
       pin's shapes, which the cut ``VDD`` and ``VSS`` M7 pins (14 to 15
       rectangles each) would fail, with a layer list of M6 and M7 alone,
       which the cut M5 straps, the removed supply vias and the rerouted
       nets would fail. The name ``smd_slice_window`` had no limits of its
       own.
     - Medium
     - The limits are locked under the window stage's name. The frozen
       check proved to compare signal pins only, so the supply cut needs no
       exception, and its layer list names the layers that must not change.
       The two databases differ on M1 to M7 and V1 to V6 (counts in
       ``frozen_window``), so the list holds V0, V7 to V9, M8 and M9. Goals
       bound the cells added, removed, resized and moved at 0 and the nets
       rerouted at 84.
     - The whole run of ``smd_slice_window`` in ``signoff_1_1_1``, with the
       frozen check's items quoted in its record; ``frozen_window``

Plan for release 1.3
--------------------

The plan to gate each SRAM's clock as a power ECO on release 1.1's
hand-off layout was worked through against the kit's Liberty, LEF and
models. Its power sums agreed with the plan's (2.96 mW of clock power per
SRAM at 1.1 GHz, about 6.6 mW saved on the dense workload). The rows keep
that review's numbers.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 10
     - A gate driving the SRAM's 25 fF ``clk`` pin itself gives 202 ps of
       rise slew at TT in ICGx1 (54 ps in ICGx4) against the 60 ps clock
       pin limit, and 314 ps at SS against the macro's 227 ps.
     - High
     - The gate goes on the input of the signed-off leaf buffer
       ``sram_clock_buffer_N``, which keeps driving the pin, so the pins'
       slew does not change.
     - ``clocks`` and ``electrical`` in the whole run of ``smd_slice_power``
       in ``signoff_1_3``, and the slews at SS and TT before and after in
       ``power_eco``
   * - 11
     - The macro's hold is 50 ps at every corner and SRAM inputs driven from
       nearby registers sit near the 6 ps margin, so added clock delay needs
       hold buffers in crowded strips, and "the hold buffers that the run
       needs" cannot be written as a goal.
     - High
     - Gating at the leaf's input adds only the gate's delay. The stage
       places each new cell on a run of fill beside it and removes fill only
       there, and pads each SRAM input under 10 ps at FF with one buffer. The
       goals were fixed beforehand: cells moved and removed 0, added at most
       32 (8 gates and 24 hold buffers), resized 0, nets rerouted at
       most 96. The frozen check counts no filler, so the removed fill is
       listed in the stage's fill report and the run record instead of
       under ``except``, where an entry that matches no change fails.
     - The frozen check of ``smd_slice_power`` in ``signoff_1_3``, and the
       hold at every SRAM pin before and after in ``power_eco``
   * - 12
     - The kit's behavioural SRAM model makes ``rd_out`` unknown on every
       edge with ``ce_in`` low, where the project's model holds it, and the
       plan said every gate ORs the core reset into its enable, which the
       SRAM gates do not.
     - Medium
     - The specification and the interface state both models' behaviour and
       the exception for the SRAM gates. The patched RTL asserts that read
       data is taken only in the cycle after a read
       (``read_data_after_read``) and that the gate's enable is known after
       reset (``sram_enable_known``).
     - The locked testbench on the patched copy (``bench`` of
       ``smd_slice_power``, and ``power-bench`` in CI), the four-state run
       ``power-xcheck``, and the planted faults ``power_read_early`` and
       ``power_enable_unknown``
   * - 13
     - The plan said the read data's +404 ps absorbs the delay, but that is
       the crossbar read path from the bank read register, which the gate
       does not touch.
     - Low
     - The paths that move are SRAM ``clk`` to the bank read register and
       the gate's enable check. The stage takes the enable from the chip
       enable's net ahead of any buffer on it.
     - Both paths before and after in ``power_eco``, with the baseline in
       ``power_baseline``
   * - 14
     - Nothing kept M1 to M7 over the keep-out clear while the ECO router
       rerouted neighbours around gates on all four sides of the die.
     - Medium
     - The stage checks that M1 to M7 are blocked over the keep-out before
       routing (all seven blockages of release 1.1 were found), takes each
       gate's test enable from the nearest ``scan_en`` branch, and fails if
       any signal wire lies over the keep-out.
     - ``power-check-layout`` and the top trial on the ECO's views
       (``power-top-trial``) in ``make signoff``, run ``signoff_1_3``

Plan for release 1.4
--------------------

The plan to measure power at line rate and to gate the clocks of the
register groups that hold a value for many cycles was worked through with
the released RTL and the per-instance power of release 1.3's layout at line
rate. Its group totals agreed with the plan's (SRAMs 18.19 mW, registers
7.43, clock network 3.56, other logic 3.18, 32.35 mW in all), as did the
SRAM sums and the first three savings.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 15
     - The lane's accumulator adds ``read_value`` on every lane clock edge
       and relies on the crossbar giving zero on every cycle without a
       read. With ``read_value`` and the accumulator both enabled in the
       cycle that a word arrives, the accumulator adds the word of the
       lane's previous read; with only ``read_value`` gated, the held word
       is added on every cycle until the next read.
     - High
     - ``read_value`` is enabled by a new lane input ``read_hit``, the OR of
       the banks' ``read_select`` bits for the lane, and the accumulator by
       ``read_hit`` one cycle later (``read_taken``, a reset flop). The RTL
       asserts that a lane's read data is zero whenever ``read_hit`` is low
       (``lane_data_only_on_read``).
     - The locked testbench on the doubly patched copy (``bench`` of
       ``smd_slice_lp``, and ``lp-bench`` in CI), and the planted faults
       ``review_row15`` and ``lp_read_hit_bank``
   * - 16
     - The accumulator clears only on ``load``, on which no word arrives.
       Enabled on read cycles alone, every frame carries the lane's
       previous index, so an all-zero frame leaves non-zero.
     - High
     - The accumulator's enable is ``load | read_taken``.
     - The locked testbench's runs on the doubly patched copy, and the
       planted fault ``review_row16``
   * - 17
     - A table read passes through the bank read register, whose only read
       marker, ``sram_valid``, is low while the datapath is held. Enabled by
       it, a table read-back returns the last word that a lane read there.
       Gating ``read_select`` the same way would keep its bit set after a
       read.
     - Medium
     - ``read_data`` is enabled by ``sram_read_last``, a reset flop that
       holds the SRAM's read edge (``sram_enable & ~sram_write`` on the edge
       before), and ``read_select`` stays clocked on every edge.
     - The locked testbench's ``apb`` run on the doubly patched copy, and
       the planted fault ``review_row17``
   * - 18
     - The plan's own savings brought 32.35 mW to 27.2 to 27.7 mW, above
       the goal at every point, and the read path saves only the clock
       part of a flop's power.
     - High
     - The change also gates the input stage's and the dispatcher's other
       per-frame registers and the banks' request registers, the figure is
       measured on each routed attempt, and a miss after three attempts is
       listed with its best figure and cause.
     - ``power_mw`` at line rate of ``smd_slice_lp``, and the power by group
       of each attempt in ``runs/lp_layout.rst``
   * - 19
     - ``make signoff`` rebuilds release 1.3 byte for byte, so at line rate
       it fails its 27.0 mW goal on every run, and no run could give SIGNOFF
       PASS for every configuration.
     - Medium
     - Release 1.3 is judged once at line rate and its miss recorded. With
       release 1.4 as the 1.1 GHz hand-off, ``smd_slice_power`` leaves the
       configurations that ``make signoff`` judges. Its layout is still
       rebuilt and held to its digests, and its configuration stays, with
       its row in ``tb/pending``, for a run by hand.
     - ``runs/power_line_rate.rst`` (run ``line_smd_slice_power``), and
       ``make check-releases`` in the release run

Plan for release 1.5
--------------------

The plan to lay release 1.4's netlist out again with power priced in
placement and repair was worked through with release 1.4's layout record,
flow scripts, make includes and patches, and with the layout tool's help
for its power test, its price of power and its power recovery. The plan's
figures agreed with the record (27.48 mW by group, 1.57 mW of data-path
buffers, 929 tree buffers, +68.5 ps of setup at SS).

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 20
     - The bound, the run bit and the tables are written long before the
       workload's steady window, and the layout tool plays at most 2,048
       cycles of a port VCD from its start, with no start state. A VCD of
       the window leaves the core held, so placement prices an idle block;
       a VCD from time 0 ends inside reset and table loading.
     - High
     - The power test is a stimulus of its own (``scripts/power_test_vcd.py``,
       2,048 cycles): reset, the bound (23) and the run bit over APB, then
       dense frames every 4 cycles. The tables are not loaded, so read data
       is not representative. Before any stage prices it, its power on
       release 1.4's layout is held group by group to release 1.4's line
       rate (``make power-test-compare``, within 15% on the SRAMs, gates and
       gated registers and 30% elsewhere).
     - ``make power-test-compare`` on release 1.4's layout (every group
       within its tolerance, ``runs/lp_power_driven.rst``), and the planted
       fault ``pd_power_test_no_run``
   * - 21
     - Release 1.4's synthesis and stages hash the doubly patched copy, so a
       gate added to ``eco/register_clock_gate.patch`` changes its netlist
       and its final DEF no longer matches its digest.
     - Medium
     - Release 1.5 keeps release 1.4's RTL and netlist unchanged
       (``build/lp/synth``); a further gate is a later release with its own
       patch, copy and synthesis.
     - ``make check-releases`` in the whole run of release 1.5
   * - 22
     - Most of ``flow_lp/``'s stages link to release 1.0's frozen scripts,
       so a pricing switch in the stages that place or repair, the scan
       order or a stage before the hold ECO would edit files that releases
       1.0 to 1.4 rebuild from.
     - Medium
     - Release 1.5 has a flow folder of its own (``flow_pd/``) with links to
       the stages that do not change and its own scripts for those that do,
       and a build folder of its own (``build/pd``).
     - ``git diff`` of ``flow/`` and ``flow_lp/`` since release 1.4 is empty,
       and ``make check-releases`` passes for releases 1.0 to 1.4
   * - 23
     - ``repair_timing -recover_power`` gives away all slack above about
       10 ps and skips setup repair, and the flow's extraction reads 10 to
       12 ps worse than sign-off's, so the layout would land near +20 ps at
       sign-off, under the +25 ps kept.
     - Medium
     - The recovery stage runs with the setup uncertainty raised by the kept
       25 ps, and the last ECO repairs setup up to the kept margin and fails
       below it.
     - Setup at SS in the whole run of ``smd_slice_lp``, setup before and
       after the recovery stage in ``runs/lp_power_driven.rst``, and the
       planted fault ``pd_kept_setup_margin``
   * - 24
     - The power test prices glitches, which sign-off does not count, and on
       global routes the priced setup repair may hold early inputs back with
       delay cells, whose power sign-off charges without crediting the
       glitches that they remove.
     - Low
     - Each priced stage is judged against the same layout with pricing
       off, and the delay cells that the priced repair adds are counted;
       pricing stays only where it gains at sign-off.
     - The routed pairs judged with ``--only power,ir,slack``, with power by
       group, in ``runs/lp_power_driven.rst``

Plan for release 1.5.1
----------------------

The plan to close the testbench's gaps without changing the RTL or a layout
was worked through with the sign-off command's rules for the testbench and
the mutants check, the testbench, the RTL, both patches, the configurations
and the make includes.

.. list-table::
   :header-rows: 1
   :widths: 4 40 8 30 18

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 25
     - Sign-off's testbench may not reach inside the design, and a second
       bench of the same top is held to the same rule, while the mutants
       check simulates a flattened netlist. A check that counts gate
       enables inside sign-off's bench either fails the design check or
       never sees ``lane_read_hit`` stuck at 1, which changes no port.
     - High
     - The gates are checked by a simulation of the project's own on the
       doubly patched RTL, outside sign-off's bench, with a monitor bound
       into the design. ``lane_read_hit`` stuck at 1 stays a listed
       survivor.
     - ``make gate-activity`` in CI, ``make gate-activity-fault`` (lane 3,
       bank 5 stuck at 1) and ``make gate-activity-open``
   * - 26
     - The lane's request gate opens on the request load, not on
       ``advance``, and ``advance`` is read only on edges where that gate
       opens, where it has the same value with ``~|request_bank`` stuck at
       1 or without. No register or enable changes, so a gate check counts
       nothing.
     - Medium
     - A proof on the lane that the mutant changes no output.
     - ``make formal-lane-advance`` and its planted change, and
       ``formal-draw-lane-request-free`` for the same change in another
       lane (``runs/testbench_closure.rst``)
   * - 27
     - The register file refuses a table command while it sees the run bit
       or no ``held``, so the planned test with the run bit set never
       reaches the table port's error answer, and ``answer_error`` stuck at
       0 survived it.
     - High
     - The ``core_reset`` run releases ``rst_core_n`` with ``CTRL.run``
       set, sends frames, clears the run bit and issues a table command at
       once, with the release swept over one ``pclk`` period. The register
       file's views of ``held`` and of the core reset come through separate
       synchronizers, so in some steps only the table port refuses the
       command, and ``PSLVERR`` with the word unchanged is required.
     - The ``core_reset`` run, which catches the mutant (number 110 of
       ``smd_slice_lp``'s draw)
   * - 28
     - With ``step[0]`` stuck at 1 the table port's answer register loads
       one edge early on a read, so a proof on the port alone finds a
       difference in ``answer_data`` and ``bank_write_data`` a few cycles
       from reset, although the register file never samples the answer
       then.
     - Medium
     - The proof takes the table port with the register file and the reset
       synchronizers, bank data free, and compares ``prdata``, ``pready``
       and ``pslverr`` in every step, and the SRAM write data only on edges
       where it is written.
     - ``make formal-step-take`` and its planted change
       (``runs/testbench_closure.rst``)
   * - 29
     - The sign-off SDC gives ``scan_en`` a budget against ``clk_core``
       alone, its paths to ``pclk`` flops fall under the 909 ps crossing
       bound, and hold is false between the clocks. A report under those
       constraints has no hold figure for the ``pclk`` chain and judges its
       setup against 909 ps.
     - Medium
     - The scan enable report has constraints of its own: each ``SE`` pin is
       timed to its own flop's or gate's clock at the 10 ns shift period,
       with the shift mode's uncertainty and no exception between the
       clocks, setup at SS and hold at FF.
     - ``make lp-scan-enable`` in ``make signoff``, failing on an untimed
       pin, and ``make lp-scan-enable-fault`` at a 0.5 ns period
   * - 30
     - Every configuration includes the shared sign-off include, which held
       release 1.1's die width and height as goals with the minimum equal
       to the maximum. Included files add up, so a derivative on a smaller
       die fails both goals, and leaving the include out drops the scan,
       crossing and SRAM entries.
     - High
     - The two outline goals move from the shared include into the five
       configurations that keep release 1.1's die, and
       ``smd_slice_compact`` holds its own width and height.
     - The goals check of every judged configuration in the whole sign-off
       run, each on its own die
   * - 31
     - The floorplan check held every layout to a placed utilization of 46
       to 54% and a synthesized basis of 46 +/- 0.5%, which the derivative's
       outline fails at about 63% and 69%.
     - Medium
     - The check reads the starting utilization (``target_utilization``)
       and the placed band (``placed_utilization_band``) from the layout's
       settings. The hand-off's 46% stays the default and stands for
       releases 1.0 to 1.5.
     - ``make compact-check-floorplan`` in ``make signoff``, and the fault
       ``compact_handoff_utilization``, which runs the check on the
       hand-off's settings and fails
   * - 32
     - No kit library has a multiplexer, so a spare set that asks for one
       finds no cell. Sign-off does not trace the scan chains, so a spare
       flop that no chain visits would break full scan unseen, and a
       ``dont_touch`` flop keeps the tree builder from clocking it.
     - Medium
     - The spare set names the kit's cells (``INVx2``, ``BUFx2``,
       ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1``,
       ``TIEHIx1``, ``TIELOx1``). Each cluster has one ``SDFHx1`` on
       ``clk_core`` with its data tied low and without ``dont_touch``,
       stitched into a chain by location.
     - ``make compact-check-layout`` (count per cluster, fault
       ``compact_missing_spare``), the scan shift simulation through the
       chains with the spare flops, the floorplan check's chain count, and
       equivalence in the whole sign-off run
   * - 33
     - The half-density box of release 1.5 is given in release 1.1's die
       coordinates. On the compact die it would cover part of the north
       channel and the read-data pins of bank 3, away from the corner that
       it was meant to relieve.
     - Low
     - Every setting that carries release 1.1's die coordinates (core, pin
       plan, relief box, keep-out place) is set again for the new outline,
       and a box of reduced density stands only where the derivative's own
       global route overflowed.
     - The global route of ``make compact-layout``, which stops on any
       overflow, and the congestion record of each attempt
       (``runs/compact_layout.rst``)
   * - 34
     - Release 1.5's floorplan, pin and grid stages are links through
       ``flow_lp/`` to ``flow_1g2/``, and release 1.5 reads
       ``tools/power_pricing.tcl`` and ``scripts/power_test_vcd.py``. A
       change made for the derivative in any of them would change the
       layouts of releases 1.2, 1.4 and 1.5.
     - Low
     - The derivative has its own floorplan, pin, grid, placement, repair
       and global route scripts in ``flow_compact/``, and no file that a
       released layout reads changes.
     - ``make check-releases`` (12 of 12 for releases 1.0 to 1.5) in the
       whole sign-off run
