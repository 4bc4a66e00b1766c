# Own checks and reports of the SRAM clock-gating ECO

ifndef POWER_FINAL
$(error tools/power_checks.mk needs the ECO's variables: include it after tools/power.mk)
endif

POWER_CHECKS_DIR := $(PB)/checks
POWER_REFERENCE_LEF ?= $(VIEWS)/smd_slice.lef
POWER_TOP_BUILD ?= $(PB)/top_trial
POWER_SIGNOFF_REPORT ?= build/signoff/smd_slice_power/report.json

# The reports take the ECO's settings folder, which keeps the release's
# settings but names the ECO's build folder and sram_gate as the final stage.
# With the release's folder the crossbar report would open the window stage.
POWER_REPORT_ENV = POWER_BUILD_DIR=$(POWER_BUILD_DIR) POWER_THREADS=$(POWER_THREADS) REPORT_FLOW=flow_power

.PHONY: power-check-layout power-scan-sim power-check-views power-top-trial power-crossbar-report \
	power-hold-report power-own-checks power-signoff-reports

# Keep-out, threshold voltages, overflow and clock tree of the ECO layout
# The overflow is read from the ECO stage's log, so its incremental route
# must print a congestion table.
power-check-layout: $(POWER_FINAL).gds
	$(PYTHON) scripts/check_layout.py --def $(POWER_FINAL).def $(addprefix --lef ,$(CELL_LEFS)) \
		--global-route-log $(PB)/logs/sram_gate.log --clock-report $(PB)/sram_gate/clock.rpt

# Scan shift through the release's chains
# The ECO adds no scan cell, so the release's chains report holds.
power-scan-sim: $(POWER_FINAL).v $(B)/scan_stitch/chains.rpt tb/scan/scan_tb.sv tb/scan/cell_models.py
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(POWER_CHECKS_DIR)/scan SCAN_NETLIST=$(POWER_FINAL).v \
		SCAN_CHAINS=$(B)/scan_stitch/chains.rpt

# Views of the ECO against its layout and against release 1.1's abstract
POWER_CHECK_VIEWS_DIR := $(POWER_CHECKS_DIR)/check_views
power-check-views: power-views scripts/check_views.tcl scripts/check_views.py
	@test -s $(POWER_REFERENCE_LEF) || { echo "power-check-views: $(POWER_REFERENCE_LEF) is missing, make views first"; exit 1; }
	@rm -rf $(POWER_CHECK_VIEWS_DIR) && mkdir -p $(POWER_CHECK_VIEWS_DIR)
	@for corner in ss ff; do \
		echo "power-check-views: timing the ECO layout at $$corner"; \
		VIEW_CORNER=$$corner CHECK_VIEWS_DB=$(PB)/sram_gate/smd_slice.odb CHECK_VIEWS_SPEF=$(POWER_VIEWS)/smd_slice_$$corner.spef \
			CHECK_VIEWS_SDC=$(POWER_VIEWS)/smd_slice.nodrive.sdc CHECK_VIEWS_MODEL_SDC=constraints/smd_slice_model.sdc \
			CHECK_VIEWS_OUT=$(POWER_CHECK_VIEWS_DIR)/timed_$$corner.tsv \
			$(PNR) -exit scripts/check_views.tcl > $(POWER_CHECK_VIEWS_DIR)/timing_$$corner.log 2>&1 \
			|| { tail -20 $(POWER_CHECK_VIEWS_DIR)/timing_$$corner.log; \
				echo "power-check-views: FAIL: the timing run at $$corner stopped ($(POWER_CHECK_VIEWS_DIR)/timing_$$corner.log)"; exit 1; }; \
		grep '^check_views:' $(POWER_CHECK_VIEWS_DIR)/timing_$$corner.log; \
	done
	@echo "power-check-views: models, LEF, keep-out openings against the GDS, pin reach, pins and supplies against $(POWER_REFERENCE_LEF)"
	$(KLAYOUT_PYTHON) scripts/check_views.py \
		--model ss=$(POWER_VIEWS)/smd_slice_ss.lib --model ff=$(POWER_VIEWS)/smd_slice_ff.lib \
		--timed ss=$(POWER_CHECK_VIEWS_DIR)/timed_ss.tsv --timed ff=$(POWER_CHECK_VIEWS_DIR)/timed_ff.tsv \
		--netlist $(POWER_VIEWS)/smd_slice.v --lef $(POWER_VIEWS)/smd_slice.lef --def $(POWER_FINAL).def \
		--gds $(POWER_FINAL).gds --keepout-def $(POWER_FINAL).def --reference-lef $(POWER_REFERENCE_LEF) \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		2>&1 | tee $(POWER_CHECK_VIEWS_DIR)/check_views.log
	@cmp -s $(POWER_VIEWS)/smd_slice.lef $(POWER_REFERENCE_LEF) \
		|| { echo "power-check-views: FAIL: $(POWER_VIEWS)/smd_slice.lef differs from $(POWER_REFERENCE_LEF)"; exit 1; }
	@echo "power-check-views: $(POWER_VIEWS)/smd_slice.lef equals $(POWER_REFERENCE_LEF) byte for byte"

# Top trial on the ECO's views
# The views are brought up to date here and marked old for the inner make,
# which otherwise would walk the ECO's stages again on its own.
power-top-trial: power-views
	$(MAKE) --no-print-directory top-trial TOP_VIEWS=$(POWER_VIEWS) TOP_BUILD=$(POWER_TOP_BUILD) \
		FLOW_THREADS=$(POWER_THREADS) -o $(POWER_VIEWS)/smd_slice.lef -o $(POWER_VIEWS)/smd_slice_ss.lib

# Sign-off's parasitics of the ECO layout
# Each report takes a corner's SPEF from the run in POWER_SIGNOFF_REPORT,
# but only if that run judged this very DEF.
POWER_SIGNOFF_SPEF = $(PYTHON) scripts/signoff_parasitics.py --report $(POWER_SIGNOFF_REPORT) --def $(POWER_FINAL).def

# Crossbar wires and paths at SS
power-crossbar-report: $(POWER_FINAL).gds
	@mkdir -p $(POWER_CHECKS_DIR)
	CROSSBAR_SPEF=$$($(POWER_SIGNOFF_SPEF) --corner SS) $(POWER_REPORT_ENV) $(PNR) -exit scripts/crossbar_report.tcl \
		2>&1 | tee $(POWER_CHECKS_DIR)/crossbar.log

# Hold and setup by kind of path
POWER_HOLD_DIR := $(POWER_CHECKS_DIR)/hold_report
power-hold-report: $(POWER_FINAL).gds
	@rm -rf $(POWER_HOLD_DIR) && mkdir -p $(POWER_HOLD_DIR)
	@for corner in SS FF; do \
	  spef=$$($(POWER_SIGNOFF_SPEF) --corner $$corner --require) || exit 1; \
	  for mode in func shift; do for drivers in 1 0; do \
	    echo "power-hold-report: $$corner $$mode drivers $$drivers"; \
	    HOLD_CORNER=$$corner HOLD_MODE=$$mode HOLD_DRIVERS=$$drivers HOLD_SPEF=$$spef HOLD_DEF=$(POWER_FINAL).def \
	      HOLD_OUT=$(POWER_HOLD_DIR)/$$corner.$$mode.$$drivers.txt $(POWER_REPORT_ENV) $(PNR) -exit scripts/hold_report.tcl \
	      > $(POWER_HOLD_DIR)/$$corner.$$mode.$$drivers.log 2>&1 || { tail -5 $(POWER_HOLD_DIR)/$$corner.$$mode.$$drivers.log; exit 1; }; \
	  done; done; \
	done
	@echo "Corner Mode Drivers Paths Check Slack(ps) Startpoint Endpoint" | cat - $(POWER_HOLD_DIR)/*.txt | column -t \
		| tee $(POWER_HOLD_DIR)/hold.txt

# Every own check of the ECO
power-own-checks: power-check-layout power-scan-sim power-xcheck power-check-views power-top-trial
	@echo "power-own-checks: every check passed"

# The reports on the parasitics of the ECO's sign-off run
power-signoff-reports: power-crossbar-report power-hold-report
	@echo "power-signoff-reports: every report written"
