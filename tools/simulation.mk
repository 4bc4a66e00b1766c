# Four-state run in Poppy: no control output unknown after reset

XCHECK_DIR := build/xcheck
XCHECK_RTL ?= rtl/files.f
XCHECK_SEED ?= 1

.PHONY: xcheck xcheck-fault

xcheck:
	@mkdir -p $(XCHECK_DIR)
	cat $(XCHECK_RTL) > $(XCHECK_DIR)/xcheck.f
	printf '%s\n' tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv tb/smd_xcheck_tb.sv >> $(XCHECK_DIR)/xcheck.f
	poppy sim -f $(XCHECK_DIR)/xcheck.f --top smd_xcheck_tb --seed $(XCHECK_SEED) 2>&1 | tee $(XCHECK_DIR)/xcheck.log
	grep -q '^XCHECK PASS' $(XCHECK_DIR)/xcheck.log

# The same run with rst_core_n cut off from the core must fail on unknown
# outputs, or the check proves nothing
xcheck-fault:
	bash tools/xcheck/cut_core_reset.sh $(XCHECK_DIR)/fault
	if $(MAKE) --no-print-directory xcheck XCHECK_RTL=$(XCHECK_DIR)/fault/files.f XCHECK_DIR=$(XCHECK_DIR)/fault > $(XCHECK_DIR)/fault.log 2>&1; then \
	  echo "xcheck-fault: the run passed with rst_core_n cut off"; exit 1; \
	fi
	grep -q 'cycles with an unknown control output' $(XCHECK_DIR)/fault.log
	grep -m 4 -E 'XCHECK FAIL|edge [0-9]+:' $(XCHECK_DIR)/fault.log
	@echo "xcheck-fault: the run failed on unknown outputs, as it must"
