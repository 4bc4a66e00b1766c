# Grus-SMD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include tools/flow.mk
-include tb/bench.mk model/model.mk tools/simulation.mk tools/route.mk
include scripts/views.mk scripts/sram_paths.mk scripts/gate_enables.mk scripts/scan_enable.mk
include eco/rtl.mk eco/lp_rtl.mk tools/gate_activity.mk
include formal/formal.mk formal/second_draw/second_draw.mk tools/formal.mk

# Sign-off of the function checks, in a folder of its own
SIGNOFF_CORES ?= 4
SIGNOFF_FUNCTION_CHECKS ?= lock,design,bench,coverage,mutants
signoff-function:
	$(SIGNOFF) run signoff/smd_slice.toml --only $(SIGNOFF_FUNCTION_CHECKS) -j $(SIGNOFF_CORES) \
		--out build/signoff/function

# Continuous integration: model, function checks, flow through placement
.PHONY: ci signoff-function
ci: model-test signoff-function ci-flow xcheck xcheck-faults power-xcheck power-function lp-xcheck lp-xcheck-fault-assertion \
		gate-activity gate-activity-fault gate-activity-open lp-function
	@echo "ci: every step passed"

# Whole sign-off: every layout, the project's own checks, the command on the
# frozen design, the window stage, the 1.2 GHz grade, the power-driven
# layout and the compact derivative, then the reports that read their
# parasitics
# The layouts of releases 1.3 and 1.4 are rebuilt and held to their digests,
# but they are not judged again: release 1.5 supersedes them.
# smd_slice_power can be run by hand, and the own checks of release 1.4's
# layout with LP_CHECKED=lp.
SIGNOFF_FULL_CORES ?= 8
SIGNOFF_ARGS ?=
SIGNOFF_CONFIGS := smd_slice smd_slice_window smd_slice_1g2 smd_slice_lp smd_slice_compact
.PHONY: signoff own-checks signoff-reports check-releases
own-checks: check-floorplan check-layout scan-sim xcheck xcheck-faults check-views top-trial
	@echo "own-checks: every check passed"

# Rebuilt layouts of the releases, by digest
check-releases:
	$(PYTHON) scripts/check_releases.py --digests signoff/released_layouts.txt --folder flow=$(B) --folder grade=$(GB) --folder power=$(PB) \
		--folder lp=$(LB) --folder pd=$(PDB) --folder compact=$(CB)

signoff: layout $(B)/eco/smd_slice.gds views grade-layout grade-views power-layout lp-synth lp-layout pd-layout \
		pd-views compact-layout compact-views
	$(MAKE) --no-print-directory check-releases own-checks grade-own-checks lp-own-checks compact-own-checks
	@status=0; for config in $(SIGNOFF_CONFIGS); do \
	  $(SIGNOFF) run signoff/$$config.toml -j $(SIGNOFF_FULL_CORES) $(SIGNOFF_ARGS) || status=1; \
	done; exit $$status
	$(MAKE) --no-print-directory signoff-reports grade-signoff-reports lp-signoff-reports compact-signoff-reports

signoff-reports: crossbar-report hold-report
	@echo "signoff-reports: every report written"

# Picture of the placed cells by unit
.PHONY: units-image
units-image: $(PLACED).odb scripts/unit_image.py
	$(KLAYOUT_PYTHON) scripts/unit_image.py $(PLACED).def --out doc/images/units.png

# Release 1.0's views, built from its own commit
# The top trial runs on them to show what 1.1 changed.
RELEASE_1_0 := 364f072
RELEASE_1_0_DIR := $(B)/release_1_0
.PHONY: release-1.0-views
release-1.0-views:
	@rm -rf $(RELEASE_1_0_DIR) && mkdir -p $(RELEASE_1_0_DIR)/src
	git archive $(RELEASE_1_0) | tar -x -C $(RELEASE_1_0_DIR)/src
	$(MAKE) -C $(RELEASE_1_0_DIR)/src views FLOW_BUILD_DIR=build/flow 2>&1 | tail -5
	@echo "release-1.0-views: $(RELEASE_1_0_DIR)/src/build/flow/views"
include top/top.mk

# The 1.2 GHz grade, in a build folder of its own
include tools/grade.mk tools/grade_checks.mk

# The SRAM clock-gating ECO, in a build folder of its own
include tools/power.mk tools/power_checks.mk

# The register-gated 1.1 GHz layout of release 1.4, in a build folder of its own
include tools/lp.mk

# The power-driven 1.1 GHz layout, in a build folder of its own, and the own
# checks of the register-gated configuration, which judge it
include scripts/power_test.mk tools/power_test.mk
include tools/pd.mk tools/lp_checks.mk

# The compact derivative, in a build folder of its own, and its own checks
include tools/compact.mk tools/compact_checks.mk

# SRAM paths before and after the gates, each on its own run's parasitics
.PHONY: power-sram-paths
power-sram-paths:
	$(MAKE) --no-print-directory sram-paths SRAM_PATHS_DEF=$(FINAL).def SRAM_PATHS_RUN=build/signoff/smd_slice_window \
		SRAM_PATHS_OUT=$(PB)/sram_paths/before
	$(MAKE) --no-print-directory sram-paths SRAM_PATHS_DEF=$(POWER_FINAL).def SRAM_PATHS_RUN=build/signoff/smd_slice_power \
		SRAM_PATHS_OUT=$(PB)/sram_paths/after
