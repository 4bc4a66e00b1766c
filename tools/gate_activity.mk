# Clock gate activity on the doubly patched RTL, in poppy

GATE_ACTIVITY_DIR ?= build/gate_activity
GATE_ACTIVITY_RTL ?= $(LB)/rtl/files.f
GATE_ACTIVITY_SIM_ARGS ?=
GATE_ACTIVITY_SEED ?= 1
GATE_ACTIVITY_PERIOD_NS ?= 0.909
GATE_ACTIVITY_TESTS := tests/gate_activity
GATE_ACTIVITY_MODELS := tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv
GATE_ACTIVITY_FAULT_LANE := 3
GATE_ACTIVITY_FAULT_BANK := 5
GA := $(GATE_ACTIVITY_DIR)
GA_POPPY = poppy sim --seed $(GATE_ACTIVITY_SEED) --threads 2 $(GATE_ACTIVITY_SIM_ARGS)

.PHONY: gate-activity gate-activity-fault

# Each run's exit code goes to a .status file beside its log, which the
# check reads, so that a failed run still leaves its counts to report
gate-activity: lp-rtl
	@echo "gate-activity: $(GATE_ACTIVITY_RTL) in $(GA)"
	@mkdir -p $(GA) && rm -f $(GA)/power_test.* $(GA)/workload.* $(GA)/report.txt
	$(PYTHON) scripts/power_test_vcd.py --out $(GA)/power_test.vcd
	$(PYTHON) $(GATE_ACTIVITY_TESTS)/gate_activity.py events --vcd $(GA)/power_test.vcd --out $(GA)/power_test.events

	cat $(GATE_ACTIVITY_RTL) > $(GA)/power_test.f
	printf '%s\n' $(GATE_ACTIVITY_MODELS) $(GATE_ACTIVITY_TESTS)/gate_activity_monitor.sv \
		$(GATE_ACTIVITY_TESTS)/gate_activity_tb.sv >> $(GA)/power_test.f
	@echo "gate-activity: power test, log in $(GA)/power_test.log"
	$(GA_POPPY) -f $(GA)/power_test.f --top gate_activity_tb +events=$(GA)/power_test.events \
		> $(GA)/power_test.log 2>&1; echo $$? > $(GA)/power_test.status

	cat $(GATE_ACTIVITY_RTL) > $(GA)/workload.f
	printf '%s\n' $(GATE_ACTIVITY_MODELS) tb/smd_tb_pkg.sv tb/smd_slice_tb.sv \
		$(GATE_ACTIVITY_TESTS)/gate_activity_monitor.sv >> $(GA)/workload.f
	@echo "gate-activity: the testbench's workload run, monitor bound into its dut, log in $(GA)/workload.log"
	$(GA_POPPY) -f $(GA)/workload.f --top smd_slice_tb +test=workload +period_ns=$(GATE_ACTIVITY_PERIOD_NS) \
		> $(GA)/workload.log 2>&1; echo $$? > $(GA)/workload.status

	$(PYTHON) $(GATE_ACTIVITY_TESTS)/gate_activity.py check --groups $(GATE_ACTIVITY_TESTS)/gate_groups.tsv \
		--spec doc/spec.rst --run power_test=$(GA)/power_test.log --run workload=$(GA)/workload.log \
		2>&1 | tee $(GA)/report.txt

# With one lane's read marker stuck at 1 the check must fail on that lane's
# read gate in both runs. The RTL's assertions are dropped, as in the
# mutants check, because lane_read_while_busy would fail the runs as well.
GA_FAULT := $(GA)/fault
GA_FAULT_GATE := g_lane\[$(GATE_ACTIVITY_FAULT_LANE)\]\.u_lane\.u_read_gate \(lane_read\) opened [0-9]+ times with nothing to load

gate-activity-fault: lp-rtl
	bash $(GATE_ACTIVITY_TESTS)/stuck_read_hit.sh $(LB)/rtl $(GA_FAULT) $(GATE_ACTIVITY_FAULT_LANE) \
		$(GATE_ACTIVITY_FAULT_BANK)
	if $(MAKE) --no-print-directory gate-activity GATE_ACTIVITY_RTL=$(GA_FAULT)/files.f GATE_ACTIVITY_DIR=$(GA_FAULT)/run \
		GATE_ACTIVITY_SIM_ARGS=--no-assert > $(GA_FAULT)/run.log 2>&1; then \
	  echo "gate-activity-fault: the check passed with lane $(GATE_ACTIVITY_FAULT_LANE)'s read marker stuck at 1"; exit 1; \
	fi
	grep -q -E 'FAIL power_test: $(GA_FAULT_GATE)' $(GA_FAULT)/run.log
	grep -q -E 'FAIL workload: $(GA_FAULT_GATE)' $(GA_FAULT)/run.log
	@if grep -q -E 'exited with|did not|no count line|not in the elaborated' $(GA_FAULT)/run.log; then \
	  echo "gate-activity-fault: the check failed for another reason as well"; exit 1; \
	fi
	grep -E 'gate_activity: FAIL|GATE ACTIVITY FAIL' $(GA_FAULT)/run.log
	@echo "gate-activity-fault: the check failed on lane $(GATE_ACTIVITY_FAULT_LANE)'s read gate, as it must"

# Gate enables held open or turned over, as mutants of other draws do, in
# every instance of the module. Each case must fail on its own group.
GA_OPEN := $(GA)/open
GA_OPEN_CASES := $(GATE_ACTIVITY_TESTS)/open_cases.tsv

.PHONY: gate-activity-open
gate-activity-open: lp-rtl
	@test -s $(GA_OPEN_CASES) || { echo "gate-activity-open: $(GA_OPEN_CASES) is missing"; exit 1; }
	@cases=0; \
	while IFS=$$'\t' read -r name file old new group; do \
	  case "$$name" in ''|'#'*) continue ;; esac; \
	  test -n "$$group" || { echo "gate-activity-open: case $$name has no group"; exit 1; }; \
	  cases=$$((cases + 1)); \
	  bash $(GATE_ACTIVITY_TESTS)/open_enable.sh $(LB)/rtl $(GA_OPEN)/$$name $$file "$$old" "$$new" || exit 1; \
	  if $(MAKE) --no-print-directory gate-activity GATE_ACTIVITY_RTL=$(GA_OPEN)/$$name/files.f \
	      GATE_ACTIVITY_DIR=$(GA_OPEN)/$$name/run GATE_ACTIVITY_SIM_ARGS=--no-assert > $(GA_OPEN)/$$name/run.log 2>&1; then \
	    echo "gate-activity-open: $$name passed the check"; exit 1; \
	  fi; \
	  grep -q -E "FAIL (power_test|workload): [^ ]+ \($$group\) opened [0-9]+ times with nothing to load" \
	    $(GA_OPEN)/$$name/run.log || { tail -5 $(GA_OPEN)/$$name/run.log; echo "gate-activity-open: $$name failed, but not on $$group"; exit 1; }; \
	  echo "gate-activity-open: $$name: $$(grep -c "($$group) opened" $(GA_OPEN)/$$name/run.log) $$group lines over their figure"; \
	done < $(GA_OPEN_CASES); \
	test $$cases -gt 0 || { echo "gate-activity-open: no case in $(GA_OPEN_CASES)"; exit 1; }; \
	echo "gate-activity-open: all $$cases cases failed on their groups"
