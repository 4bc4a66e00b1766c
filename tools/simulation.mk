# Four-state run in Poppy: no control output unknown after reset

XCHECK_DIR := build/xcheck
XCHECK_RTL ?= rtl/files.f
XCHECK_SEED ?= 1
XCHECK_FLAGS ?=
XCHECK_FAULTS := build/xcheck/faults
XCHECK_EXPECT := MAKE="$(MAKE)" bash tools/xcheck/expect_failure.sh

.PHONY: xcheck xcheck-fault xcheck-faults xcheck-fault-assertion xcheck-fault-unanswered xcheck-fault-unknown \
	lp-xcheck-fault-assertion

# Poppy goes on after an error unless told to stop, and the bench cannot see
# an RTL assertion fail, so the run stops on the first error of any kind
# before the bench can reach its pass line. Verilator stops there as well.
xcheck:
	@mkdir -p $(XCHECK_DIR)
	cat $(XCHECK_RTL) > $(XCHECK_DIR)/xcheck.f
	printf '%s\n' tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/smd_xcheck_tb.sv >> $(XCHECK_DIR)/xcheck.f
	poppy sim -f $(XCHECK_DIR)/xcheck.f --top smd_xcheck_tb --seed $(XCHECK_SEED) --stop-after-errors 1 $(XCHECK_FLAGS) \
		2>&1 | tee $(XCHECK_DIR)/xcheck.log
	bash tools/xcheck/check_log.sh $(XCHECK_DIR)/xcheck.log

# Planted faults
# Each run must fail with its own message and without the pass line.
xcheck-fault-assertion:
	bash tools/xcheck/plant.sh tests/xcheck/dispatch_same_lane.patch $(XCHECK_FAULTS)/assertion
	$(XCHECK_EXPECT) $@ $(XCHECK_FAULTS)/assertion 'immediate assertion failed' 'u_lane\.lane_idle_at_dispatch'

xcheck-fault-unanswered:
	bash tools/xcheck/plant.sh tests/xcheck/table_never_answered.patch $(XCHECK_FAULTS)/unanswered
	$(XCHECK_EXPECT) $@ $(XCHECK_FAULTS)/unanswered 'transfer to 018 not answered' 'XCHECK FAIL: .*1 transfers not answered'

# The reorder buffer's assertion catches the cut reset before any output is
# checked, so this run drops the RTL assertions to test the bench's own check.
xcheck-fault-unknown:
	bash tools/xcheck/cut_core_reset.sh $(XCHECK_FAULTS)/unknown
	XCHECK_FLAGS=--no-assert $(XCHECK_EXPECT) $@ $(XCHECK_FAULTS)/unknown 'unknown control output at clk_core edge' \
		'XCHECK FAIL: .*cycles with an unknown control output'

xcheck-fault: xcheck-fault-unknown

xcheck-faults: xcheck-fault-assertion xcheck-fault-unanswered xcheck-fault-unknown
	@echo "xcheck-faults: every planted fault failed without a pass line"

# Assertion of the register gates on the doubly patched copy
lp-xcheck-fault-assertion:
	$(MAKE) --no-print-directory lp-rtl
	bash tools/xcheck/plant.sh tests/xcheck/lp_output_gate.patch $(XCHECK_FAULTS)/lp_assertion $(LB)/rtl/files.f
	$(XCHECK_EXPECT) $@ $(XCHECK_FAULTS)/lp_assertion 'immediate assertion failed' 'u_rob\.idle_output_zero'
