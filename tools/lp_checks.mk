# Own checks and reports of the register-gated configuration

ifndef PD_FINAL
$(error tools/lp_checks.mk needs the layouts' variables: include it after tools/lp.mk and tools/pd.mk)
endif

# The checks judge the power-driven layout, or release 1.4's with
# LP_CHECKED=lp.
LP_CHECKED ?= pd
ifeq ($(LP_CHECKED),pd)
CHECK_BUILD := $(PDB)
CHECK_FINAL := $(PD_FINAL)
CHECK_VIEWS := $(PD_VIEWS)
CHECK_VIEWS_TARGET := pd-views
CHECK_ENV := $(PD_ENV)
CHECK_FLOW := flow_pd
else ifeq ($(LP_CHECKED),lp)
CHECK_BUILD := $(LB)
CHECK_FINAL := $(LP_FINAL)
CHECK_VIEWS := $(LP_VIEWS)
CHECK_VIEWS_TARGET := lp-views
CHECK_ENV := $(LP_ENV)
CHECK_FLOW := flow_lp
else
$(error LP_CHECKED is $(LP_CHECKED), neither pd nor lp)
endif

LP_CHECKS_DIR := $(CHECK_BUILD)/checks
LP_REFERENCE_LEF ?= $(VIEWS)/smd_slice.lef
LP_PIN_REFERENCE ?= $(B)/final/smd_slice.def
LP_TOP_BUILD ?= $(CHECK_BUILD)/top_trial
LP_SIGNOFF_RUN ?= build/signoff/smd_slice_lp
LP_SIGNOFF_REPORT ?= $(LP_SIGNOFF_RUN)/report.json
LP_REPORT_ENV = $(CHECK_ENV) REPORT_FLOW=$(CHECK_FLOW)
LP_KEEPOUT_LAYERS := M1 M2 M3 M4 M5 M6 M7

.PHONY: lp-check-floorplan lp-check-layout lp-check-pins lp-scan-sim lp-check-views lp-top-trial \
	lp-crossbar-report lp-hold-report lp-sram-paths lp-gate-enables lp-scan-enable lp-scan-enable-fault \
	lp-own-checks lp-signoff-reports \
	lp-routed-image lp-gate-image

# Floorplan and scan of the placed layout
lp-check-floorplan: $(CHECK_BUILD)/place/smd_slice.odb
	$(PYTHON) scripts/check_floorplan.py $(CHECK_BUILD)/place/smd_slice.def --floorplan $(CHECK_BUILD)/floorplan/smd_slice.def \
		--settings flow/settings.tcl --settings flow_1g2/settings.tcl --settings flow_lp/settings.tcl --fixed-die

# Keep-out on every blocked layer, threshold voltages, overflow and clock tree
lp-check-layout: $(CHECK_FINAL).gds
	$(PYTHON) scripts/check_layout.py --def $(CHECK_FINAL).def $(addprefix --lef ,$(CELL_LEFS)) \
		--global-route-log $(CHECK_BUILD)/logs/global_route.log --clock-report $(CHECK_BUILD)/eco/clock.rpt \
		--keepout-layers $(LP_KEEPOUT_LAYERS)

# Pins against release 1.1's layout
lp-check-pins: $(CHECK_FINAL).gds
	@test -s $(LP_PIN_REFERENCE) || { echo "lp-check-pins: $(LP_PIN_REFERENCE) is missing, make layout first"; exit 1; }
	$(PYTHON) scripts/pin_plan.py --def $(CHECK_FINAL).def --reference $(LP_PIN_REFERENCE)

# Scan shift through the layout's own chains
lp-scan-sim: $(CHECK_FINAL).v $(CHECK_BUILD)/scan_stitch/chains.rpt tb/scan/scan_tb.sv tb/scan/cell_models.py
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(LP_CHECKS_DIR)/scan SCAN_NETLIST=$(CHECK_FINAL).v \
		SCAN_CHAINS=$(CHECK_BUILD)/scan_stitch/chains.rpt

# Views against the layout and against release 1.1's abstract, byte for byte
LP_CHECK_VIEWS_DIR := $(LP_CHECKS_DIR)/check_views
lp-check-views: $(CHECK_VIEWS_TARGET) scripts/check_views.tcl scripts/check_views.py
	@test -s $(LP_REFERENCE_LEF) || { echo "lp-check-views: $(LP_REFERENCE_LEF) is missing, make views first"; exit 1; }
	@rm -rf $(LP_CHECK_VIEWS_DIR) && mkdir -p $(LP_CHECK_VIEWS_DIR)
	@for corner in ss ff; do \
		echo "lp-check-views: timing the routed layout at $$corner"; \
		VIEW_CORNER=$$corner CHECK_VIEWS_DB=$(CHECK_BUILD)/eco/smd_slice.odb CHECK_VIEWS_SPEF=$(CHECK_VIEWS)/smd_slice_$$corner.spef \
			CHECK_VIEWS_SDC=$(CHECK_VIEWS)/smd_slice.nodrive.sdc CHECK_VIEWS_MODEL_SDC=constraints/smd_slice_model.sdc \
			CHECK_VIEWS_OUT=$(LP_CHECK_VIEWS_DIR)/timed_$$corner.tsv \
			$(PNR) -exit scripts/check_views.tcl > $(LP_CHECK_VIEWS_DIR)/timing_$$corner.log 2>&1 \
			|| { tail -20 $(LP_CHECK_VIEWS_DIR)/timing_$$corner.log; \
				echo "lp-check-views: FAIL: the timing run at $$corner stopped ($(LP_CHECK_VIEWS_DIR)/timing_$$corner.log)"; exit 1; }; \
		grep '^check_views:' $(LP_CHECK_VIEWS_DIR)/timing_$$corner.log; \
	done
	@echo "lp-check-views: models, LEF, keep-out openings against the GDS, pin reach, pins and supplies against $(LP_REFERENCE_LEF)"
	$(KLAYOUT_PYTHON) scripts/check_views.py \
		--model ss=$(CHECK_VIEWS)/smd_slice_ss.lib --model ff=$(CHECK_VIEWS)/smd_slice_ff.lib \
		--timed ss=$(LP_CHECK_VIEWS_DIR)/timed_ss.tsv --timed ff=$(LP_CHECK_VIEWS_DIR)/timed_ff.tsv \
		--netlist $(CHECK_VIEWS)/smd_slice.v --lef $(CHECK_VIEWS)/smd_slice.lef --def $(CHECK_FINAL).def \
		--gds $(CHECK_FINAL).gds --keepout-def $(CHECK_FINAL).def --reference-lef $(LP_REFERENCE_LEF) \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		2>&1 | tee $(LP_CHECK_VIEWS_DIR)/check_views.log
	@cmp -s $(CHECK_VIEWS)/smd_slice.lef $(LP_REFERENCE_LEF) \
		|| { echo "lp-check-views: FAIL: $(CHECK_VIEWS)/smd_slice.lef differs from $(LP_REFERENCE_LEF)"; exit 1; }
	@echo "lp-check-views: $(CHECK_VIEWS)/smd_slice.lef equals $(LP_REFERENCE_LEF) byte for byte"

# Top trial on the layout's views
# The views are brought up to date here and marked old for the inner make,
# which otherwise would walk the layout's stages again on its own.
lp-top-trial: $(CHECK_VIEWS_TARGET)
	$(MAKE) --no-print-directory top-trial TOP_VIEWS=$(CHECK_VIEWS) TOP_BUILD=$(LP_TOP_BUILD) \
		FLOW_THREADS=$(LP_THREADS) -o $(CHECK_VIEWS)/smd_slice.lef -o $(CHECK_VIEWS)/smd_slice_ss.lib

# Sign-off's parasitics of the final layout
# Each report takes a corner's SPEF from the run in LP_SIGNOFF_REPORT, but
# only if that run judged this very DEF.
LP_SIGNOFF_SPEF = $(PYTHON) scripts/signoff_parasitics.py --report $(LP_SIGNOFF_REPORT) --def $(CHECK_FINAL).def

# Crossbar wires and paths at SS
lp-crossbar-report: $(CHECK_FINAL).gds
	@mkdir -p $(LP_CHECKS_DIR)
	CROSSBAR_SPEF=$$($(LP_SIGNOFF_SPEF) --corner SS) $(LP_REPORT_ENV) $(PNR) -exit scripts/crossbar_report.tcl \
		2>&1 | tee $(LP_CHECKS_DIR)/crossbar.log

# Hold and setup by kind of path
LP_HOLD_DIR := $(LP_CHECKS_DIR)/hold_report
lp-hold-report: $(CHECK_FINAL).gds
	@rm -rf $(LP_HOLD_DIR) && mkdir -p $(LP_HOLD_DIR)
	@for corner in SS FF; do \
	  spef=$$($(LP_SIGNOFF_SPEF) --corner $$corner --require) || exit 1; \
	  for mode in func shift; do for drivers in 1 0; do \
	    echo "lp-hold-report: $$corner $$mode drivers $$drivers"; \
	    HOLD_CORNER=$$corner HOLD_MODE=$$mode HOLD_DRIVERS=$$drivers HOLD_SPEF=$$spef HOLD_DEF=$(CHECK_FINAL).def \
	      HOLD_OUT=$(LP_HOLD_DIR)/$$corner.$$mode.$$drivers.txt $(LP_REPORT_ENV) $(PNR) -exit scripts/hold_report.tcl \
	      > $(LP_HOLD_DIR)/$$corner.$$mode.$$drivers.log 2>&1 || { tail -5 $(LP_HOLD_DIR)/$$corner.$$mode.$$drivers.log; exit 1; }; \
	  done; done; \
	done
	@echo "Corner Mode Drivers Paths Check Slack(ps) Startpoint Endpoint" | cat - $(LP_HOLD_DIR)/*.txt | column -t \
		| tee $(LP_HOLD_DIR)/hold.txt

# SRAM paths and every gate's enable checks on the sign-off run's parasitics
lp-sram-paths: $(CHECK_FINAL).gds
	$(MAKE) --no-print-directory sram-paths SRAM_PATHS_DEF=$(CHECK_FINAL).def SRAM_PATHS_RUN=$(LP_SIGNOFF_RUN) \
		SRAM_PATHS_OUT=$(LP_CHECKS_DIR)/sram_paths

lp-gate-enables: $(CHECK_FINAL).gds
	$(MAKE) --no-print-directory gate-enables GATE_ENABLES_DEF=$(CHECK_FINAL).def GATE_ENABLES_RUN=$(LP_SIGNOFF_RUN) \
		GATE_ENABLES_OUT=$(LP_CHECKS_DIR)/gate_enables GATE_ENABLES_FLOW=$(CHECK_FLOW)

# Scan enable to every SE pin at the shift period, and the same report at a
# period that it cannot meet
LP_SCAN_ENABLE_ARGS = SCAN_ENABLE_DEF=$(CHECK_FINAL).def SCAN_ENABLE_RUN=$(LP_SIGNOFF_RUN) \
	SCAN_ENABLE_OUT=$(LP_CHECKS_DIR)/scan_enable SCAN_ENABLE_FLOW=$(CHECK_FLOW)
lp-scan-enable: $(CHECK_FINAL).gds
	$(MAKE) --no-print-directory scan-enable $(LP_SCAN_ENABLE_ARGS)

lp-scan-enable-fault: $(CHECK_FINAL).gds
	$(MAKE) --no-print-directory scan-enable-fault $(LP_SCAN_ENABLE_ARGS)

# Every own check of the layout
lp-own-checks: lp-check-floorplan lp-check-layout lp-check-pins lp-scan-sim lp-xcheck lp-xcheck-fault-assertion \
	lp-check-views lp-top-trial
	@echo "lp-own-checks: every check passed"

# The reports on the parasitics of the layout's sign-off run
lp-signoff-reports: lp-crossbar-report lp-hold-report lp-sram-paths lp-gate-enables lp-scan-enable lp-scan-enable-fault
	@echo "lp-signoff-reports: every report written"

# Pictures of the routed layout and of its clock gates
lp-routed-image: $(CHECK_FINAL).gds
	$(KLAYOUT_PYTHON) scripts/layout_image.py --def $(CHECK_FINAL).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(CELL_LEFS)) --width 800 --out doc/images/routed_lp.png

lp-gate-image: $(CHECK_FINAL).gds
	$(KLAYOUT_PYTHON) scripts/gate_image.py --def $(CHECK_FINAL).def $(addprefix --lef ,$(CELL_LEFS)) \
		--width 800 --out doc/images/clock_gates_lp.png
