# The 1.2 GHz grade smd_slice_1g2 with gatesyn and laypnr

# The release's FLOW_BUILD_DIR and FLOW_THREADS are exported to every recipe,
# so the grade's scripts read GRADE_BUILD_DIR and GRADE_THREADS instead. The
# thread count is part of every stamp, so another count reruns the grade.
GRADE_BUILD_DIR ?= build/grade
GRADE_THREADS ?= 4
GRADE_PIN_REFERENCE ?= $(B)/final/smd_slice.def

GB := $(GRADE_BUILD_DIR)
GRADE_SDC := constraints/smd_slice_1g2.sdc
GRADE_COMMON := flow_1g2/common.tcl flow_1g2/settings.tcl flow/common.tcl flow/settings.tcl $(GRADE_SDC)
GRADE_ENV := GRADE_BUILD_DIR=$(GRADE_BUILD_DIR) GRADE_THREADS=$(GRADE_THREADS)
GRADE_FINAL := $(GB)/final/smd_slice
GRADE_VIEWS := $(GB)/views

.PHONY: grade-synth grade-floorplan grade-place grade-cts grade-global-route grade-route grade-finish \
	grade-hold-eco grade-eco grade-gds grade-layout grade-views grade-check-layout grade-check-pins grade-paths \
	grade-routed-image

# Synthesis of the same RTL against the grade's SDC
# At medium effort the estimate missed 833 ps by 5 ps in the input stage's
# prefix sums (FLOW-044). High effort met it with 4 ps to spare, for 8% more
# cells and the same area.
GRADE_SYNTH_COMMAND = $(SYNTH) tools/synth.tcl -files $(RTL_LIST) -out $(GB)/synth -threads $(GRADE_THREADS) \
	-sdc $(GRADE_SDC) -effort high -stages $(GB)/synth/stages

$(GB)/stamps/synth.sha: tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(GRADE_SDC) FORCE
	$(call stamp,$(GRADE_SYNTH_COMMAND) $(shell $(SYNTH) --version))

$(GB)/synth/smd_slice.v: $(GB)/stamps/synth.sha
	@echo "grade: synthesis"
	@rm -f $@ && mkdir -p $(GB)/logs
	$(GRADE_SYNTH_COMMAND) 2>&1 | tee $(GB)/logs/synth.log

grade-synth: $(GB)/synth/smd_slice.v

# Layout stages, each from the checkpoint before it
# A stage that the grade shares with the release is a link in flow_1g2/ to
# the release's script, which then reads the grade's settings.
define grade_stage
$(GB)/stamps/$(1).sha: flow_1g2/$(1).tcl $(GRADE_COMMON) $(2) FORCE
	$$(call stamp,$(GRADE_ENV) $(PNR) -exit flow_1g2/$(1).tcl $$(shell $(PNR) --version))

$(GB)/$(1)/smd_slice.odb: $(GB)/stamps/$(1).sha
	@echo "grade: stage $(1)"
	@rm -rf $(GB)/$(1) && mkdir -p $(GB)/logs
	$(GRADE_ENV) $(PNR) -exit flow_1g2/$(1).tcl 2>&1 | tee $(GB)/logs/$(1).log
endef

$(eval $(call grade_stage,floorplan,$(GB)/synth/smd_slice.v flow_1g2/pins.tcl))
$(eval $(call grade_stage,scan_swap,$(GB)/floorplan/smd_slice.odb))
$(eval $(call grade_stage,power_grid,$(GB)/scan_swap/smd_slice.odb))
$(eval $(call grade_stage,global_place,$(GB)/power_grid/smd_slice.odb))
$(eval $(call grade_stage,scan_stitch,$(GB)/global_place/smd_slice.odb))
$(eval $(call grade_stage,repair,$(GB)/scan_stitch/smd_slice.odb))
$(eval $(call grade_stage,place,$(GB)/repair/smd_slice.odb))
$(eval $(call grade_stage,cts,$(GB)/place/smd_slice.odb))
$(eval $(call grade_stage,global_route,$(GB)/cts/smd_slice.odb))
$(eval $(call grade_stage,detail_route,$(GB)/global_route/smd_slice.odb))
$(eval $(call grade_stage,finish,$(GB)/detail_route/smd_slice.odb))
$(eval $(call grade_stage,hold_eco,$(GB)/finish/smd_slice.odb flow_1g2/eco_round.tcl))
$(eval $(call grade_stage,eco,$(GB)/hold_eco/smd_slice.odb flow_1g2/eco_round.tcl))

grade-floorplan: $(GB)/floorplan/smd_slice.odb
grade-place: $(GB)/place/smd_slice.odb
grade-cts: $(GB)/cts/smd_slice.odb
grade-global-route: $(GB)/global_route/smd_slice.odb
grade-route: $(GB)/detail_route/smd_slice.odb
grade-finish: $(GB)/finish/smd_slice.odb
grade-hold-eco: $(GB)/hold_eco/smd_slice.odb
grade-eco: $(GB)/eco/smd_slice.odb

# Final layout and its GDS
# The ECO stage's database is the grade's final layout. The monitor window
# is in it from the floorplan on, so no window stage follows.
$(GRADE_FINAL).gds: $(GB)/eco/smd_slice.odb scripts/merge_gds.py
	@echo "grade: GDS merge"
	@mkdir -p $(@D) $(GB)/logs
	cp $(GB)/eco/smd_slice.def $(GRADE_FINAL).def
	cp $(GB)/eco/smd_slice.v $(GRADE_FINAL).v
	cp $(GB)/eco/smd_slice.odb $(GRADE_FINAL).odb
	$(MERGE_GDS) --def $(GRADE_FINAL).def --out $@ 2>&1 | tee $(GB)/logs/gds.log

grade-gds: $(GRADE_FINAL).gds
grade-layout: grade-gds

# Timing models, one corner a session
$(GRADE_VIEWS)/smd_slice_%.lib: $(GB)/eco/smd_slice.odb flow_1g2/views.tcl constraints/smd_slice_model.sdc $(GRADE_COMMON)
	@echo "grade: views at $*"
	@mkdir -p $(@D) $(GB)/logs
	VIEW_CORNER=$* $(GRADE_ENV) $(PNR) -exit flow_1g2/views.tcl 2>&1 | tee $(GB)/logs/views_$*.log

# The SS session also writes the abstract and the constraints
$(GRADE_VIEWS)/smd_slice.abstract.lef $(GRADE_VIEWS)/smd_slice.sdc: $(GRADE_VIEWS)/smd_slice_ss.lib

$(GRADE_VIEWS)/smd_slice.lef: $(GRADE_VIEWS)/smd_slice.abstract.lef $(GRADE_FINAL).gds scripts/open_keepout_lef.py
	$(PYTHON) scripts/open_keepout_lef.py --lef $< --def $(GRADE_FINAL).def --tech-lef $(firstword $(CELL_LEFS)) --out $@

grade-views: $(GRADE_VIEWS)/smd_slice_ss.lib $(GRADE_VIEWS)/smd_slice_ff.lib $(GRADE_VIEWS)/smd_slice.lef $(GRADE_FINAL).gds
	cp $(GRADE_FINAL).gds $(GRADE_FINAL).v $(GRADE_VIEWS)/
	@for file in smd_slice.lef smd_slice.sdc smd_slice_ss.spef smd_slice_ff.spef smd_slice.gds smd_slice.v; do \
		test -s $(GRADE_VIEWS)/$$file || { echo "grade-views: $(GRADE_VIEWS)/$$file is missing"; exit 1; }; done
	@echo "grade-views: hand-off files in $(GRADE_VIEWS)"

# Targets that sign-off does not measure
grade-check-layout: $(GRADE_FINAL).gds
	$(PYTHON) scripts/check_layout.py --def $(GRADE_FINAL).def $(addprefix --lef ,$(CELL_LEFS)) \
		--global-route-log $(GB)/logs/global_route.log --clock-report $(GB)/eco/clock.rpt

# Pins against release 1.1's layout
grade-check-pins: $(GRADE_FINAL).gds
	@test -s $(GRADE_PIN_REFERENCE) || { echo "grade-check-pins: $(GRADE_PIN_REFERENCE) is missing, make layout first"; exit 1; }
	$(PYTHON) scripts/pin_plan.py --def $(GRADE_FINAL).def --reference $(GRADE_PIN_REFERENCE)

# Worst paths by kind on a sign-off run's parasitics
# GRADE_PATHS_RUN names the run folder and GRADE_PATHS_DEF the DEF that it
# judged; release 1.1's layout can be timed so under the grade's SDC.
GRADE_PATHS_RUN ?= build/signoff/smd_slice_1g2
GRADE_PATHS_DEF ?= $(GRADE_FINAL).def
grade-paths:
	@mkdir -p $(GRADE_PATHS_RUN)/paths
	@for corner in SS FF; do for mode in func shift; do for drivers in 1 0; do \
	  $(GRADE_ENV) PATHS_CORNER=$$corner PATHS_MODE=$$mode PATHS_DRIVERS=$$drivers \
	    PATHS_SPEF=$(GRADE_PATHS_RUN)/parasitics/$$corner.spef PATHS_DEF=$(GRADE_PATHS_DEF) \
	    PATHS_OUT=$(GRADE_PATHS_RUN)/paths/$$corner.$$mode.$$drivers.txt \
	    $(PNR) -exit scripts/grade_paths.tcl > $(GRADE_PATHS_RUN)/paths/$$corner.$$mode.$$drivers.log 2>&1 \
	    || { tail -5 $(GRADE_PATHS_RUN)/paths/$$corner.$$mode.$$drivers.log; exit 1; }; \
	done; done; done
	@echo "Corner Mode Drivers Kind Check Slack(ps) Startpoint Endpoint" | cat - $(GRADE_PATHS_RUN)/paths/*.txt \
		| column -t | tee $(GRADE_PATHS_RUN)/paths/paths.txt

# Picture of the grade's routed layout
grade-routed-image: $(GRADE_FINAL).gds
	$(KLAYOUT_PYTHON) scripts/layout_image.py --def $(GRADE_FINAL).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(CELL_LEFS)) --width 800 --out doc/images/routed_1g2.png
