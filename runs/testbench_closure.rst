Testbench closure of release 1.5.1
==================================

Release 1.5.1 changes no RTL, netlist or layout. It mends the gaps that
release 1.5 left in its verification: the four-state run printed its pass
line when an assertion fired, five mutants survived across the
configurations, no check showed that a clock gate opens only when its
group loads, and nothing timed a change of ``scan_en``.

Baseline
--------

The survivors below come from sign-off's mutants check on commit
``f1ee543`` (release 1.5 with its records), run by hand once per
configuration in an empty build folder::

    signoff run signoff/smd_slice.toml --only mutants -j 4 --out build/signoff/base_mutants_smd_slice
    signoff run signoff/smd_slice_lp.toml --only mutants -j 4 --out build/signoff/base_mutants_smd_slice_lp
    signoff run signoff/smd_slice_power.toml --only mutants -j 4 --out build/signoff/base_mutants_smd_slice_power

==========================  ======  ========  ==========  ======================
Configuration               Caught  Survived  Set aside   Time
==========================  ======  ========  ==========  ======================
``smd_slice``               49      1         0           1 min 45 s
``smd_slice_lp``            46      4         2, and one  3 min 6 s
                                              proved
                                              equivalent
``smd_slice_power``         48      2         0           1 min 54 s
==========================  ======  ========  ==========  ======================

Five distinct mutants survive:

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Mutant (configurations, number)
     - Place and change
     - Why release 1.5's testbench misses it
   * - ``step[0]`` stuck at 1 (``smd_slice`` 8, ``smd_slice_lp`` 7,
       ``smd_slice_power`` 8)
     - ``smd_table_port.sv:105``, in ``step == STEP_TAKE`` of the
       answer register's read load
     - The answer register also loads in the wait step, one edge before
       the take step, and the take step loads the right word again. The
       ``pclk`` side samples the answer only after the acknowledge has
       crossed, so no port shows the early load.
   * - ``lane_read_hit`` stuck at 1 (``smd_slice_lp`` 13)
     - ``smd_slice.sv:193`` of the doubly patched copy, one lane's read
       marker from one bank (``bank_select[62]``)
     - The lane's read and accumulator gates open on every edge. The
       registers behind them load only what they would load anyway, so
       power changes and no port does.
   * - ``~|request_bank`` stuck at 1 (``smd_slice_lp`` 97)
     - ``smd_lane.sv:111`` of the doubly patched copy, in lane 8's
       ``advance``
     - ``advance`` is read only on edges where the request gate opens,
       and on those edges it has the same value with or without the
       mutant.
   * - ``answer_error`` stuck at 0 (``smd_slice_lp`` 110)
     - ``smd_table_port.sv:63``, the table port's error answer
     - The register file refuses a table command itself while it sees the
       run bit or no ``held``, so the table port's error answer is reached
       only if the ``pclk`` side's view of ``held`` is stale. No run of the
       testbench drives that sequence.
   * - ``table_write`` stuck at 1 (``smd_slice_power`` 98)
     - ``smd_bank.sv:51`` of the SRAM-gated copy, ``table_enable &
       table_write`` in bank 7's write enable
     - A table read also writes the table data register into the word that
       it reads. The read itself returns the old word, and no run reads that
       word again before a table load rewrites it.

Four-state run
--------------

Release 1.5's four-state run (``smd_xcheck_tb``) printed ``XCHECK PASS``
after an RTL assertion had fired, because the simulator goes on after an
error and the testbench cannot see an assertion. Only the simulator's exit
code failed such a run. The run now stops on its first error of any kind,
so it never reaches its verdict, and a ``final`` block prints a failure
line instead. The testbench counts its own errors (unknown control
outputs and transfers not answered in 100 ``pclk`` periods) and prints the
pass line only with neither. The make rule then fails unless the log ends
with ``XCHECK PASS`` and holds no error, fatal or assertion line. Every
copy of the run (``xcheck``, ``lp-xcheck``, ``power-xcheck`` and the
grade's, which is ``xcheck``) goes through that rule.

Each kind of failure is planted once, and each target passes only if the
run fails with its own message and without the pass line:

=============================  ===================================  =================================================
Target                         Planted input                        First failure line
=============================  ===================================  =================================================
``xcheck-fault-assertion``     the dispatcher's pointer never       ``immediate assertion failed``, scope
                               moves                                ``g_lane[0].u_lane.lane_idle_at_dispatch``
``xcheck-fault-unanswered``    the register file never ends its     ``transfer to 018 not answered in 100 pclk
                               first table handshake                periods``
``xcheck-fault-unknown``       ``rst_core_n`` cut off from the      ``unknown control output at clk_core edge 3:
                               core, run with the RTL's assertions  idx_valid x``
                               off
``lp-xcheck-fault-assertion``  the doubly patched copy's output     ``immediate assertion failed``, scope
                               gate opens only on a read            ``u_rob.idle_output_zero``
=============================  ===================================  =================================================

With the assertions on, the reorder buffer's ``entry_read_before_write``
fires first on the cut reset, so the unknown-output target drops them to
test the testbench's own check. Sign-off's fault ``unreset_output`` still
fails on ``cycles with an unknown control output`` with the assertions on
(checked with ``signoff run signoff/smd_slice.toml --only faults``). The
clean runs and the planted runs each take under half a second. A run now
reports only its first error.

Port-level tests
----------------

Two survivors can be shown at the ports, and the testbench now shows them.

``table_write`` stuck at 1. The ``apb`` run loads all 2,048 table words
with random values, each different from the word before it, and then reads
every word in two passes. Before each read the table data register holds
another word's value (it is rewritten when it happens to match), so a read
that also wrote its word returns a different value in the second pass.
Both reads must equal what was loaded. On a copy of the SRAM-gated RTL with
bank 7's write enable tied as the mutant ties it, the run fails with
``apb: bank 7 word 0 read 33ba156ace1, then 124e56dcbc6``.

``answer_error`` stuck at 0. The register file admits a table command when
its synchronized views show ``held`` high and the core out of reset, and
these come through two separate synchronizers. When ``rst_core_n`` rises
with ``CTRL.run`` set, ``held`` stays high for one core cycle after the
core leaves reset, so a ``pclk`` edge in that cycle records the core as out
of reset and held. The command is then admitted although the core is
already draining frames, and only the table port's own error answer
refuses it. The ``core_reset`` run drives that sequence 40 times, moving
the reset's release back by 1/40 of a ``pclk`` period each time, with a
table write and a table read after each release. Every access must end
with ``PSLVERR``, and the word, ``TABLE_ADDR`` and the data registers must
read back unchanged. The run fails if no access of the sweep was refused
by the core, so that the sweep cannot silently miss its window; at 909 ps
8 of the 80 accesses reach the core. With ``answer_error`` stuck at 0 the
run fails with ``write of 00000001 to 018 completed, but must end with
PSLVERR``.

The mutants check, run by hand with the new testbench, now catches both:

==========================  ====================  ===================  ============================
Configuration               Whole draw            Control draw         Run
==========================  ====================  ===================  ============================
``smd_slice``               29 of 30              20 of 20             ``bench_dev/mutants``
``smd_slice_lp``            28 of 30 (one set     19 of 20 (one        ``bench_dev/lp_mutants``
                            aside)                proved, one set
                                                  aside)
``smd_slice_power``         29 of 30              20 of 20 (was 19)    ``bench_dev/power_mutants``
==========================  ====================  ===================  ============================

Number 98 of ``smd_slice_power`` and number 110 of ``smd_slice_lp`` are
caught by ``test=core_reset`` (the first run to fail). The bench's runs
take 4.5 s in all on ``smd_slice``, 6.0 s on ``smd_slice_power`` and
10.4 s on ``smd_slice_lp``, against 2.1, 2.0 and 3.9 s before. The ``apb``
run grew most, from 21 us to 574 us of simulated time. Sign-off's gate-level
check with the new testbench passed on release 1.5's netlists of
``smd_slice_lp`` in 9 min 11 s with 4 jobs (run ``gatesim_lp``).

Proofs
------

Two survivors change nothing that a port shows, so each has a proof, run by
hand (``formal/formal.mk``). Each proof elaborates the original modules and
a copy with the mutant, every module renamed, side by side, and must end in
a PASS of the formal tool. A counterexample, a time-out or an unknown result
fails the target, and each proof has a planted change that shows at its
compared outputs and must fail. The equivalence checker was tried first on
the lane (``make formal-lane-advance-eqcheck``). It refuses the mutated RTL
as its candidate, so the candidate is a gate netlist of it. With every
output compared it reports a difference in ``request_address``, and with
the address compared only while the lane requests it ended inconclusive at
its budget of 600 s, with no relation found between the registers. Its job
file cannot state a clock ratio or a minimum reset length, so the two-clock
proof was not tried with it, and both proofs run on the open formal tools.
Each clock is a free input that may rise, fall or stay in any step, and the
clock gate latches are the project's model of the kit cell.

``step[0]`` stuck at 1 (``make formal-step-take``). The proof takes the
table port, the register file and both reset synchronizers of each copy,
with ``held``, ``rate_err``, the APB inputs and the bank data free. It
compares ``prdata``, ``pready``, ``pslverr``, the run bit, the bound, the
rate clear and the bank enables in every step, and the SRAM write data and
word on edges where a bank is written. The clocks are free in phase, with
at least 7 ``clk_core`` edges in every ``pclk`` period (the specified clocks
give 11, and the grade's 12), every reset is held for at least 8 edges of
both clocks, and the comparison starts once both copies have taken their
resets. A lemma on the original copy is first proved by PDR: the register
file never takes a read answer, and no bank is written, while the two
copies' data registers differ. The outputs are then proved equal by
k-induction at depth 4 with the lemma assumed. The lemma mentions only the
original copy, so assuming it removes no trace of the pair. At 6 core edges
per period the lemma fails, because the handshake then answers a read with
the acknowledge of the access before. The planted change, ``step[0]``
stuck at 0 in the same expression, fails on ``data_equal``.

``~|request_bank`` stuck at 1 in ``advance`` (``make formal-lane-advance``).
The proof takes one lane of the doubly patched copy, with its clock gates
and the kit clock gate's model, every input free except that a grant goes
only to a lane that requests a bank, as the arbiter gives it. It compares
the requested bank, ``busy`` and the result in every step, and the request
address while the lane requests a bank, because the arbiter and the address
select read it only then. With the address compared in every step the
proof fails at a reset edge that meets a waiting request
(``make formal-lane-advance-strict``): the request gate is open for the
reset, the mutant loads the next address and the original does not, and
the two stay apart while ``request_bank`` is 0. That the crossbar and the
address select read a lane's address only while it requests rests on
reading ``smd_xbar`` and ``smd_arbiter``, and no proof covers it. The lanes are one module with the
same connections, so the proof holds for any lane. The planted change,
``advance`` stuck at 0, fails in the first step.

The runs on commit ``aef2b13``, each on one core:

===============================  ==============================================  ======
Target                           Result                                          Time
===============================  ==============================================  ======
``formal-step-take``             lemma PASS (PDR), then every assertion proved   43 s
                                 by k-induction
``formal-step-take-planted``     counterexample on ``data_equal``, as required   3 s
``formal-lane-advance``          every assertion proved (PDR)                    142 s
``formal-lane-advance-planted``  counterexample in the first step, as required   3 s
``formal-lane-advance-eqcheck``  inconclusive at the 600 s budget                 363 s
``formal-answer-error``          port sequence found, ``PSLVERR`` differs        199 s
``formal-answer-error-planted``  port sequence found for the planted change      203 s
===============================  ==============================================  ======

The runs of ``formal-step-take`` and ``formal-answer-error`` are on commit
``6629d36``, the lane's on ``aef2b13``. The ``answer_error`` search takes
the register file, the table port and the input stage, a compliant APB
master, exactly 11 core periods per ``pclk`` period and a free downstream
busy bounded to 64 core cycles after a frame leaves the input stage. It
finds the case that the ``core_reset`` run drives: ``CTRL.run`` pulsed
twice, so that the core leaves the held state after the register file has
sampled ``held``, then a table read, which ends with ``PSLVERR`` in the
design and without it in the mutant. The proofs model the clocks as free edges with the rules
above, so they cover every phase, but they leave out the scan mode
(``scan_en`` is 0) and, for the lane, the arbiter's fairness.

Gate activity
-------------

``make gate-activity`` binds a monitor into the doubly patched RTL and
counts, for each of the 158 clock gates, the edges of its own clock on
which it opens while its group loads nothing. The load conditions, the
groups and the allowed figures are in the specification's section "Clock
gating and scan", and every figure is zero. It plays the power test's
stimulus, made by ``scripts/power_test_vcd.py`` at run time, and the
testbench's ``workload`` run, compiled unchanged with the monitor bound
into its ``dut``. Both runs together take about 2 s. On commit ``c5ef1fe``
it printed::

    gate_activity: power_test: 158 clock gates elaborated, 158 counted, 2045 clk_core edges
    gate_activity: workload: 158 clock gates elaborated, 158 counted, 7537 clk_core edges
      group            gates     edges     loads     opens    idle  worst  allowed
      lane_read           20     20915     13800     13800       0      0        0
      lane_sum            20     20915     14400     14400       0      0        0
      table_port           1      7537       336       336       0      0        0
    GATE ACTIVITY PASS: 158 gates in 16 groups, none over its figure in 2 runs (power_test, workload)

``make gate-activity-fault`` ties ``lane_read_hit`` to 1 for lane 3 and
bank 5 in a copy of the RTL, as the surviving mutant does for one lane and
bank, and runs the check with the RTL's assertions off, as the mutants
check runs:

.. code-block:: text

    gate_activity: FAIL power_test: g_lane[3].u_lane.u_read_gate (lane_read) opened 288 times with nothing to load, 0 allowed
    gate_activity: FAIL power_test: g_lane[3].u_lane.u_sum_gate (lane_sum) opened 169 times with nothing to load, 0 allowed
    gate_activity: FAIL workload: g_lane[3].u_lane.u_read_gate (lane_read) opened 359 times with nothing to load, 0 allowed
    gate_activity: FAIL workload: g_lane[3].u_lane.u_sum_gate (lane_sum) opened 223 times with nothing to load, 0 allowed
    GATE ACTIVITY FAIL: 4 problems

With the assertions on, the same change also fires the lane's
``lane_read_while_busy`` assertion, so the mutant survives only because the
mutants check drops assertions. Both targets run in ``make ci``.

The check has these weaknesses:

* In 9 of the 16 groups (sram, bank_tag, lane, lane_offsets, rob_entry,
  the three input groups and dispatch_frame) the load condition is the
  same net as the enable, and bank_request's is the same function through
  another net. There the check catches a gate wired to another net or a
  stuck gate pin, not a wrong choice of enable. Only lane_read, lane_sum,
  bank_read, lane_request and table_port are judged against conditions
  built apart from their enables.
* Neither stimulus makes a table read, a reset in mid-traffic or a scan
  shift, so bank_read's table-read term and the table port's read path
  are not exercised.
* It counts openings with nothing to load, not loads with the gate shut.
  The function of a gate shut too often is left to the testbench.
* It runs in the four-state simulator only.

Scan enable timing
------------------

``make lp-scan-enable`` times ``scan_en`` on sign-off's parasitics of the
judged layout, from its port to every scan flop's ``SE`` pin and every
clock gate's ``SE`` pin, against the clock of that flop or gate at the
10 ns shift period, with constraints of its own
(``constraints/scan_enable.sdc``). These keep the sign-off SDC's
uncertainty (27 ps setup, 8 ps hold), derates, input driver and load, give
``scan_en`` the layout flow's budget of 364 ps late and 0 ps early against
the mean ``clk_core`` arrival, and hold no exception between the clocks.
The script first reads the sign-off SDC in shift mode and stops if these
differ. Setup is timed at SS and hold at FF, each corner in a session of
its own. On release 1.5's layout (DEF ``2cd69453``) and the parasitics of
run ``release_1_5``:

==========  ===========  =====  ============  ===========  ==========  ===========  =========
Clock       Kind         Pins   Latest (SS)   Slew (SS)    Setup (SS)  Earliest     Hold (FF)
                                                                       (FF)
==========  ===========  =====  ============  ===========  ==========  ===========  =========
clk_core    clock gate   158    893.8 ps      175.3 ps     +9153.9 ps  174.1 ps     +66.5 ps
clk_core    scan flop    8,488  914.2 ps      182.8 ps     +9224.0 ps  188.4 ps     +27.1 ps
pclk        scan flop    108    829.0 ps      136.4 ps     +9160.8 ps  185.4 ps     +128.3 ps
==========  ===========  =====  ============  ===========  ==========  ===========  =========

All 8,754 ``SE`` pins are reached from ``scan_en`` through 121 buffers and
168 inverters, none inverted, and each has a setup and a hold slack. The
count by cell type equals the DEF's. The report fails on a negative
slack, on a pin without a slack, on a count that differs from the DEF's and
on a missing section or unreadable line. At a shift period of 0.5 ns
(``make lp-scan-enable-fault``) it fails as it must::

    scan-enable: negative setup slack at SS: clk_core clock_gate, -346.1 ps at g_lane[9].u_lane.u_clock_gate.u_icg/SE, 158 pins failing
    scan-enable: FAIL, 6 problems in the report

The tightest figure is the hold of +27.1 ps at the first stage of the input
stage's run synchronizer. The budget is the layout flow's, because the
specification's timing budgets give none for ``scan_en``, and the ``pclk``
chain is timed from the ``clk_core`` launch, which holds where the tester
aligns ``scan_en`` with ``clk_core``. A launch from ``pclk`` is not timed.
The SS and FF parasitics are the
same file, because the kit has one RC set.

A second draw
-------------

After the four-state run and the port-level tests above had landed, the
mutants check was run once by hand on commit ``e6b8220`` with seeds 2 and 3
on ``smd_slice`` and ``smd_slice_lp``, before any test was changed for
them::

    signoff run signoff/smd_slice.toml --only mutants --seed 2 -j 3 --out build/signoff/seed2_smd_slice

The four draws, as found:

===========================  ===========  ============  ===========  ========
Run                          Whole draw   Control draw  Survivors    Time
===========================  ===========  ============  ===========  ========
``seed2_smd_slice``          29 of 30     16 of 20      5            4 min 31 s
``seed3_smd_slice``          28 of 30     19 of 20      3            3 min 24 s
``seed2_smd_slice_lp``       27 of 30     17 of 20      6            7 min 17 s
``seed3_smd_slice_lp``       27 of 30     17 of 20      6            5 min 31 s
===========================  ===========  ============  ===========  ========

Every draw passes the bars (26 of 30 and 14 of 20). The 20 survivors are of
12 kinds, each answered as follows:

.. list-table::
   :header-rows: 1
   :widths: 30 18 52

   * - Survivor (run: number)
     - Verdict
     - Evidence
   * - Bit 6 of a lane's ring offset stuck at 0, ``smd_lane.sv:85``
       (``seed3_smd_slice``: 23, ``seed3_smd_slice_lp``: 21)
     - caught
     - The ``random`` run now sends, at bound 23 and to every lane, frames
       whose offsets of 64 to 71 come from the lane's own offset register,
       with the word 64 below each loaded apart. The draw with seed 3 on
       the new testbench catches 23 (run ``bench_dev2/seed3_smd_slice``,
       29 of 30 and 19 of 20) and 21 (run ``seed3_smd_slice_lp_after``,
       28 of 30 and 17 of 20), and the change made by hand in lane 2 of the
       doubly patched copy fails the ``random`` run.
   * - ``sum_valid`` without its core reset, ``smd_input.sv:134``
       (``seed2_smd_slice``: 92, ``seed2_smd_slice_lp``: 92)
     - proved
     - ``formal-draw-sum-valid-reset``: ``smd_input`` behind the core reset
       synchronizer, every output equal (PASS, 435 s); its planted change,
       a reset to 1, fails.
   * - ``advance`` stuck at 1, ``smd_lane.sv:111`` of the doubly patched
       copy (``seed3_smd_slice_lp``: 91)
     - proved
     - ``formal-draw-lane-advance-high`` on the lane harness (PASS, 174 s);
       ``advance`` stuck at 0 fails.
   * - ``~|request_bank`` stuck at 1 in ``advance``, lane 15
       (``seed3_smd_slice_lp``: 95)
     - proved
     - The same change as the default draw's, in another instance of the
       same module: ``formal-draw-lane-request-free`` (PASS, 266 s).
   * - The lane gate's ``~rst_n`` stuck at 1 or turned over
       (``seed2_smd_slice``: 104 and 109)
     - gate activity
     - The gate opens on every edge and the lane's registers load only what
       they would load anyway, so no port changes. ``make
       gate-activity-open`` makes each change in every lane of the doubly
       patched copy, and the check fails on the lane group.
   * - The lane's request gate enable held open (``seed2_smd_slice_lp``: 23,
       and 93, which holds ``~rst_n`` at 1 there)
     - gate activity
     - As above, case ``request_open``: fails on the lane_request group.
   * - The bank read gate's ``sram_read_last`` stuck at 1
       (``seed2_smd_slice_lp``: 8, ``seed3_smd_slice_lp``: 1)
     - gate activity
     - As above, case ``bank_read_open``: fails on the bank_read group.
   * - ``ack_seen`` stuck at 1 in ``~ack_seen``, ``smd_regs.sv:159``
       (``seed2_smd_slice``: 105, ``seed2_smd_slice_lp``: 108)
     - listed, latency only
     - The request rises one ``pclk`` edge after the start of a table
       transfer instead of at it. ``formal-draw-request-latency``, with 11
       core periods in each ``pclk`` period and a scripted master, gives
       5 ``pclk`` cycles for a table write and a read in the design and 6
       with the mutant. Both hold ``pready`` low within the three to six
       cycles that the interface gives, so no test of the specification
       tells them apart.
   * - ``command_core == COMMAND_READ`` stuck at 1, ``smd_table_port.sv:105``
       (``seed2_smd_slice``: 27, ``seed2_smd_slice_lp``: 26)
     - listed, not decided
     - The answer register also loads the bank word in the take step of a
       write or a clear. ``formal-draw-take-read`` with at least 3 core
       edges per ``pclk`` period found a counterexample (step 140, 521 s)
       that runs through a slip of the handshake in the design itself:
       ``presetn`` released first, a refused ``rate_err`` clear still taken
       by the core, and its acknowledge answering the next table command.
       At the specified ratio (at least 10 core edges per period,
       ``formal-draw-take-read-ten``) the proof timed out after 20 minutes.
   * - ``u_regs.u_ack_sync`` without its ``presetn`` reset, ``smd_sync.sv:16``
       (``seed3_smd_slice``: 10, ``seed3_smd_slice_lp``: 12)
     - listed, not decided
     - ``formal-draw-ack-sync-reset`` was stopped undecided at PDR frame 82
       after 11 minutes, and ``formal-draw-ack-sync-reset-ten`` timed out
       after 20 minutes.
   * - ``issue & table_access`` stuck at 1 in the bank enable,
       ``smd_table_port.sv:118`` (``seed3_smd_slice``: 97,
       ``seed3_smd_slice_lp``: 100)
     - listed, not settled
     - While held, the bank of the last table access stays enabled and a
       write repeats. ``formal-draw-issue-enable``, with one tracked table
       word, found only writes of power-up data (step 46, 319 s). A table
       write cut off by a core reset at its capture edge is expected to
       write the word with the mutant and not without it, with ``PSLVERR``
       in both, which the interface allows. No trace of that was made.

The proofs of this table are in ``formal/second_draw/``, whose guide gives
the harnesses, their assumptions and each run's log line. Of the four
draws, only those with seed 3 were run again on the final testbench (runs
``bench_dev2/seed3_smd_slice`` and ``seed3_smd_slice_lp_after``), and each
left the survivors above except the offset bit.
