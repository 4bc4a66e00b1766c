# Own checks and reports of the compact derivative

ifndef COMPACT_FINAL
$(error tools/compact_checks.mk needs the derivative's variables: include it after tools/compact.mk)
endif

COMPACT_CHECKS_DIR := $(CB)/checks
COMPACT_PIN_REFERENCE ?= $(B)/final/smd_slice.def
COMPACT_TOP_BUILD ?= $(CB)/top_trial
COMPACT_SIGNOFF_RUN ?= build/signoff/smd_slice_compact
COMPACT_SIGNOFF_REPORT ?= $(COMPACT_SIGNOFF_RUN)/report.json
COMPACT_REPORT_ENV = $(COMPACT_ENV) REPORT_FLOW=flow_compact
COMPACT_SETTINGS ?= flow/settings.tcl flow_1g2/settings.tcl flow_lp/settings.tcl flow_pd/settings.tcl \
	flow_compact/settings.tcl
COMPACT_KEEPOUT_LAYERS := M1 M2 M3 M4 M5 M6 M7
# Keep-out in block coordinates (um), from the integration notes' section
# on the compact derivative
COMPACT_KEEPOUT := 36.936 60.480 51.936 75.480

.PHONY: compact-check-floorplan compact-check-layout compact-check-pins compact-scan-sim compact-check-views \
	compact-top-trial compact-crossbar-report compact-hold-report compact-sram-paths compact-gate-enables \
	compact-scan-enable compact-scan-enable-fault compact-power-test compact-spare-list compact-own-checks \
	compact-signoff-reports compact-units-image compact-routed-image

# Floorplan and scan of the placed layout, against the derivative's own
# utilization goals
compact-check-floorplan: $(CB)/place/smd_slice.odb
	$(PYTHON) scripts/check_floorplan.py $(CB)/place/smd_slice.def --floorplan $(CB)/floorplan/smd_slice.def \
		$(addprefix --settings ,$(COMPACT_SETTINGS))

# Keep-out on every blocked layer, threshold voltages, overflow, clock tree
# and spare cells, whose cluster count is the one that the placement logged
compact-check-layout: $(COMPACT_FINAL).gds
	$(PYTHON) scripts/check_layout.py --def $(COMPACT_FINAL).def $(addprefix --lef ,$(CELL_LEFS)) \
		--global-route-log $(CB)/logs/global_route.log --clock-report $(CB)/eco/clock.rpt \
		--keepout-layers $(COMPACT_KEEPOUT_LAYERS)
	@clusters=$$(sed -n 's/^global_place: \([0-9][0-9]*\) spare clusters.*/\1/p' $(CB)/logs/global_place.log); \
	test -n "$$clusters" || { echo "compact-check-layout: no spare cluster count in $(CB)/logs/global_place.log"; exit 1; }; \
	$(PYTHON) scripts/spare_list.py check --def $(COMPACT_FINAL).def --clusters $$clusters

# Pins on release 1.1's edges and in its order
compact-check-pins: $(COMPACT_FINAL).gds
	@test -s $(COMPACT_PIN_REFERENCE) || { echo "compact-check-pins: $(COMPACT_PIN_REFERENCE) is missing, make layout first"; exit 1; }
	$(PYTHON) scripts/pin_order.py check --def $(COMPACT_FINAL).def --reference $(COMPACT_PIN_REFERENCE)

# Spare list for the integration notes
compact-spare-list: $(COMPACT_FINAL).gds
	$(PYTHON) scripts/spare_list.py list --def $(COMPACT_FINAL).def --out $(CB)/spares.tsv --rst doc/spare_cells.rst

# Scan shift through the layout's own chains, spare flops included
compact-scan-sim: $(COMPACT_FINAL).v $(CB)/scan_stitch/chains.rpt tb/scan/scan_tb.sv tb/scan/cell_models.py
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(COMPACT_CHECKS_DIR)/scan SCAN_NETLIST=$(COMPACT_FINAL).v \
		SCAN_CHAINS=$(CB)/scan_stitch/chains.rpt

# Views against the layout
# The derivative has pins of its own, so its abstract is not held to
# release 1.1's.
COMPACT_CHECK_VIEWS_DIR := $(COMPACT_CHECKS_DIR)/check_views
compact-check-views: compact-views scripts/check_views.tcl scripts/check_views.py
	@rm -rf $(COMPACT_CHECK_VIEWS_DIR) && mkdir -p $(COMPACT_CHECK_VIEWS_DIR)
	@for corner in ss ff; do \
		echo "compact-check-views: timing the routed layout at $$corner"; \
		VIEW_CORNER=$$corner CHECK_VIEWS_DB=$(CB)/eco/smd_slice.odb CHECK_VIEWS_SPEF=$(COMPACT_VIEWS)/smd_slice_$$corner.spef \
			CHECK_VIEWS_SDC=$(COMPACT_VIEWS)/smd_slice.nodrive.sdc CHECK_VIEWS_MODEL_SDC=constraints/smd_slice_model.sdc \
			CHECK_VIEWS_OUT=$(COMPACT_CHECK_VIEWS_DIR)/timed_$$corner.tsv \
			$(PNR) -exit scripts/check_views.tcl > $(COMPACT_CHECK_VIEWS_DIR)/timing_$$corner.log 2>&1 \
			|| { tail -20 $(COMPACT_CHECK_VIEWS_DIR)/timing_$$corner.log; \
				echo "compact-check-views: FAIL: the timing run at $$corner stopped ($(COMPACT_CHECK_VIEWS_DIR)/timing_$$corner.log)"; exit 1; }; \
		grep '^check_views:' $(COMPACT_CHECK_VIEWS_DIR)/timing_$$corner.log; \
	done
	@echo "compact-check-views: models, LEF, keep-out openings against the GDS, pin reach"
	$(KLAYOUT_PYTHON) scripts/check_views.py \
		--model ss=$(COMPACT_VIEWS)/smd_slice_ss.lib --model ff=$(COMPACT_VIEWS)/smd_slice_ff.lib \
		--timed ss=$(COMPACT_CHECK_VIEWS_DIR)/timed_ss.tsv --timed ff=$(COMPACT_CHECK_VIEWS_DIR)/timed_ff.tsv \
		--netlist $(COMPACT_VIEWS)/smd_slice.v --lef $(COMPACT_VIEWS)/smd_slice.lef --def $(COMPACT_FINAL).def \
		--gds $(COMPACT_FINAL).gds --keepout-def $(COMPACT_FINAL).def \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		2>&1 | tee $(COMPACT_CHECK_VIEWS_DIR)/check_views.log

# Top trial on the derivative's views, with its own keep-out
compact-top-trial: compact-views
	$(MAKE) --no-print-directory top-trial TOP_VIEWS=$(COMPACT_VIEWS) TOP_BUILD=$(COMPACT_TOP_BUILD) \
		TOP_KEEPOUT="$(COMPACT_KEEPOUT)" FLOW_THREADS=$(COMPACT_THREADS) \
		-o $(COMPACT_VIEWS)/smd_slice.lef -o $(COMPACT_VIEWS)/smd_slice_ss.lib

# Sign-off's parasitics of the final layout
COMPACT_SIGNOFF_SPEF = $(PYTHON) scripts/signoff_parasitics.py --report $(COMPACT_SIGNOFF_REPORT) --def $(COMPACT_FINAL).def

compact-crossbar-report: $(COMPACT_FINAL).gds
	@mkdir -p $(COMPACT_CHECKS_DIR)
	CROSSBAR_SPEF=$$($(COMPACT_SIGNOFF_SPEF) --corner SS) $(COMPACT_REPORT_ENV) $(PNR) -exit scripts/crossbar_report.tcl \
		2>&1 | tee $(COMPACT_CHECKS_DIR)/crossbar.log

COMPACT_HOLD_DIR := $(COMPACT_CHECKS_DIR)/hold_report
compact-hold-report: $(COMPACT_FINAL).gds
	@rm -rf $(COMPACT_HOLD_DIR) && mkdir -p $(COMPACT_HOLD_DIR)
	@for corner in SS FF; do \
	  spef=$$($(COMPACT_SIGNOFF_SPEF) --corner $$corner --require) || exit 1; \
	  for mode in func shift; do for drivers in 1 0; do \
	    echo "compact-hold-report: $$corner $$mode drivers $$drivers"; \
	    HOLD_CORNER=$$corner HOLD_MODE=$$mode HOLD_DRIVERS=$$drivers HOLD_SPEF=$$spef HOLD_DEF=$(COMPACT_FINAL).def \
	      HOLD_OUT=$(COMPACT_HOLD_DIR)/$$corner.$$mode.$$drivers.txt $(COMPACT_REPORT_ENV) $(PNR) -exit scripts/hold_report.tcl \
	      > $(COMPACT_HOLD_DIR)/$$corner.$$mode.$$drivers.log 2>&1 || { tail -5 $(COMPACT_HOLD_DIR)/$$corner.$$mode.$$drivers.log; exit 1; }; \
	  done; done; \
	done
	@echo "Corner Mode Drivers Paths Check Slack(ps) Startpoint Endpoint" | cat - $(COMPACT_HOLD_DIR)/*.txt | column -t \
		| tee $(COMPACT_HOLD_DIR)/hold.txt

compact-sram-paths: $(COMPACT_FINAL).gds
	$(MAKE) --no-print-directory sram-paths SRAM_PATHS_DEF=$(COMPACT_FINAL).def SRAM_PATHS_RUN=$(COMPACT_SIGNOFF_RUN) \
		SRAM_PATHS_OUT=$(COMPACT_CHECKS_DIR)/sram_paths

compact-gate-enables: $(COMPACT_FINAL).gds
	$(MAKE) --no-print-directory gate-enables GATE_ENABLES_DEF=$(COMPACT_FINAL).def GATE_ENABLES_RUN=$(COMPACT_SIGNOFF_RUN) \
		GATE_ENABLES_OUT=$(COMPACT_CHECKS_DIR)/gate_enables GATE_ENABLES_FLOW=flow_compact

COMPACT_SCAN_ENABLE_ARGS = SCAN_ENABLE_DEF=$(COMPACT_FINAL).def SCAN_ENABLE_RUN=$(COMPACT_SIGNOFF_RUN) \
	SCAN_ENABLE_OUT=$(COMPACT_CHECKS_DIR)/scan_enable SCAN_ENABLE_FLOW=flow_compact
compact-scan-enable: $(COMPACT_FINAL).gds
	$(MAKE) --no-print-directory scan-enable $(COMPACT_SCAN_ENABLE_ARGS)

compact-scan-enable-fault: $(COMPACT_FINAL).gds
	$(MAKE) --no-print-directory scan-enable-fault $(COMPACT_SCAN_ENABLE_ARGS)

# Power test on the derivative against its own line rate
# The test is played on the final layout and compared by group with the
# figures that sign-off gave for the same DEF.
compact-power-test: $(COMPACT_FINAL).gds
	$(MAKE) --no-print-directory power-test-compare POWER_PROFILE_LAYOUT=$(COMPACT_FINAL) \
		POWER_TEST_PROFILE=$(CB)/power_test/profile POWER_TEST_RUN=$(COMPACT_SIGNOFF_RUN)

# Every own check of the layout
compact-own-checks: compact-check-floorplan compact-check-layout compact-check-pins compact-scan-sim lp-xcheck \
	lp-xcheck-fault-assertion compact-check-views compact-top-trial
	@echo "compact-own-checks: every check passed"

# The reports on the parasitics of the layout's sign-off run
compact-signoff-reports: compact-crossbar-report compact-hold-report compact-sram-paths compact-gate-enables \
	compact-scan-enable compact-scan-enable-fault compact-power-test
	@echo "compact-signoff-reports: every report written"

# Pictures of the placed cells by unit and of the routed layout
compact-units-image: $(CB)/place/smd_slice.odb scripts/unit_image.py
	$(KLAYOUT_PYTHON) scripts/unit_image.py $(CB)/place/smd_slice.def --out doc/images/units_compact.png

compact-routed-image: $(COMPACT_FINAL).gds
	$(KLAYOUT_PYTHON) scripts/layout_image.py --def $(COMPACT_FINAL).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(CELL_LEFS)) --width 800 --out doc/images/routed_compact.png
