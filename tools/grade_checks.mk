# Own checks and reports of the 1.2 GHz grade

ifndef GRADE_FINAL
$(error tools/grade_checks.mk needs the grade's variables: include it after tools/grade.mk)
endif

GRADE_CHECKS_DIR := $(GB)/checks
GRADE_REFERENCE_LEF ?= $(VIEWS)/smd_slice.lef
GRADE_TOP_BUILD ?= $(GB)/top_trial
GRADE_SIGNOFF_REPORT ?= build/signoff/smd_slice_1g2/report.json
GRADE_REPORT_ENV = $(GRADE_ENV) REPORT_FLOW=flow_1g2

.PHONY: grade-check-floorplan grade-scan-sim grade-check-views grade-top-trial grade-crossbar-report \
	grade-hold-report grade-own-checks grade-signoff-reports

# Floorplan and scan of the placed grade
# The grade's settings are read over the release's, as its layout scripts
# read them.
grade-check-floorplan: $(GB)/place/smd_slice.odb
	$(PYTHON) scripts/check_floorplan.py $(GB)/place/smd_slice.def --floorplan $(GB)/floorplan/smd_slice.def \
		--settings flow/settings.tcl --settings flow_1g2/settings.tcl

# Scan shift through the grade's chains
# The release's recipe runs in a make of its own, with its folder and inputs
# given on the command line, so nothing of the release is written.
grade-scan-sim: $(GRADE_FINAL).v $(GB)/scan_stitch/chains.rpt tb/scan/scan_tb.sv tb/scan/cell_models.py
	$(MAKE) --no-print-directory scan-sim SCAN_DIR=$(GRADE_CHECKS_DIR)/scan SCAN_NETLIST=$(GRADE_FINAL).v \
		SCAN_CHAINS=$(GB)/scan_stitch/chains.rpt

# Views of the grade against its layout and against release 1.1's abstract
# The ECO stage's database is the grade's final one. The reference abstract
# is not made here: the release's views must exist.
GRADE_CHECK_VIEWS_DIR := $(GRADE_CHECKS_DIR)/check_views
grade-check-views: grade-views scripts/check_views.tcl scripts/check_views.py
	@test -s $(GRADE_REFERENCE_LEF) || { echo "grade-check-views: $(GRADE_REFERENCE_LEF) is missing, make views first"; exit 1; }
	@rm -rf $(GRADE_CHECK_VIEWS_DIR) && mkdir -p $(GRADE_CHECK_VIEWS_DIR)
	@for corner in ss ff; do \
		echo "grade-check-views: timing the routed grade at $$corner"; \
		VIEW_CORNER=$$corner CHECK_VIEWS_DB=$(GB)/eco/smd_slice.odb CHECK_VIEWS_SPEF=$(GRADE_VIEWS)/smd_slice_$$corner.spef \
			CHECK_VIEWS_SDC=$(GRADE_VIEWS)/smd_slice.nodrive.sdc CHECK_VIEWS_MODEL_SDC=constraints/smd_slice_model.sdc \
			CHECK_VIEWS_OUT=$(GRADE_CHECK_VIEWS_DIR)/timed_$$corner.tsv \
			$(PNR) -exit scripts/check_views.tcl > $(GRADE_CHECK_VIEWS_DIR)/timing_$$corner.log 2>&1 \
			|| { tail -20 $(GRADE_CHECK_VIEWS_DIR)/timing_$$corner.log; \
				echo "grade-check-views: FAIL: the timing run at $$corner stopped ($(GRADE_CHECK_VIEWS_DIR)/timing_$$corner.log)"; exit 1; }; \
		grep '^check_views:' $(GRADE_CHECK_VIEWS_DIR)/timing_$$corner.log; \
	done
	@echo "grade-check-views: models, LEF, keep-out openings against the GDS, pin reach, pins and supplies against $(GRADE_REFERENCE_LEF)"
	$(KLAYOUT_PYTHON) scripts/check_views.py \
		--model ss=$(GRADE_VIEWS)/smd_slice_ss.lib --model ff=$(GRADE_VIEWS)/smd_slice_ff.lib \
		--timed ss=$(GRADE_CHECK_VIEWS_DIR)/timed_ss.tsv --timed ff=$(GRADE_CHECK_VIEWS_DIR)/timed_ff.tsv \
		--netlist $(GRADE_VIEWS)/smd_slice.v --lef $(GRADE_VIEWS)/smd_slice.lef --def $(GRADE_FINAL).def \
		--gds $(GRADE_FINAL).gds --keepout-def $(GRADE_FINAL).def --reference-lef $(GRADE_REFERENCE_LEF) \
		--tech-lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		2>&1 | tee $(GRADE_CHECK_VIEWS_DIR)/check_views.log

# Top trial on the grade's views
# The views are brought up to date here and marked old for the inner make,
# which otherwise would walk the grade's stages again on its own.
grade-top-trial: grade-views
	$(MAKE) --no-print-directory top-trial TOP_VIEWS=$(GRADE_VIEWS) TOP_BUILD=$(GRADE_TOP_BUILD) \
		FLOW_THREADS=$(GRADE_THREADS) -o $(GRADE_VIEWS)/smd_slice.lef -o $(GRADE_VIEWS)/smd_slice_ss.lib

# Sign-off's parasitics of the grade's final layout
# Each report takes a corner's SPEF from the run in GRADE_SIGNOFF_REPORT,
# but only if that run judged this very DEF.
GRADE_SIGNOFF_SPEF = $(PYTHON) scripts/signoff_parasitics.py --report $(GRADE_SIGNOFF_REPORT) --def $(GRADE_FINAL).def

# Crossbar wires and paths at SS
grade-crossbar-report: $(GRADE_FINAL).gds
	@mkdir -p $(GRADE_CHECKS_DIR)
	CROSSBAR_SPEF=$$($(GRADE_SIGNOFF_SPEF) --corner SS) $(GRADE_REPORT_ENV) $(PNR) -exit scripts/crossbar_report.tcl \
		2>&1 | tee $(GRADE_CHECKS_DIR)/crossbar.log

# Hold and setup by kind of path
GRADE_HOLD_DIR := $(GRADE_CHECKS_DIR)/hold_report
grade-hold-report: $(GRADE_FINAL).gds
	@rm -rf $(GRADE_HOLD_DIR) && mkdir -p $(GRADE_HOLD_DIR)
	@for corner in SS FF; do \
	  spef=$$($(GRADE_SIGNOFF_SPEF) --corner $$corner --require) || exit 1; \
	  for mode in func shift; do for drivers in 1 0; do \
	    echo "grade-hold-report: $$corner $$mode drivers $$drivers"; \
	    HOLD_CORNER=$$corner HOLD_MODE=$$mode HOLD_DRIVERS=$$drivers HOLD_SPEF=$$spef HOLD_DEF=$(GRADE_FINAL).def \
	      HOLD_OUT=$(GRADE_HOLD_DIR)/$$corner.$$mode.$$drivers.txt $(GRADE_REPORT_ENV) $(PNR) -exit scripts/hold_report.tcl \
	      > $(GRADE_HOLD_DIR)/$$corner.$$mode.$$drivers.log 2>&1 || { tail -5 $(GRADE_HOLD_DIR)/$$corner.$$mode.$$drivers.log; exit 1; }; \
	  done; done; \
	done
	@echo "Corner Mode Drivers Paths Check Slack(ps) Startpoint Endpoint" | cat - $(GRADE_HOLD_DIR)/*.txt | column -t \
		| tee $(GRADE_HOLD_DIR)/hold.txt

# Every own check of the grade
# The four-state run (xcheck) is on the RTL, which the grade shares with the
# release.
grade-own-checks: grade-check-floorplan grade-check-layout grade-check-pins grade-scan-sim xcheck grade-check-views \
	grade-top-trial
	@echo "grade-own-checks: every check passed"

# The reports on the parasitics of the grade's sign-off run
grade-signoff-reports: grade-crossbar-report grade-hold-report
	@echo "grade-signoff-reports: every report written"
