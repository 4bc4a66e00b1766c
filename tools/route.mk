# Clock tree, routing, ECO and hand-off views with laypnr

PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
FINAL := $(B)/final/smd_slice
VIEWS := $(B)/views
CELL_LEFS := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef
CELL_GDS := $(PLATFORM_DIR)/gds/asap7sc7p5t_28_L_220121a.gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_SL_220121a.gds

.PHONY: cts global-route route finish hold-eco eco window gds views layout crossbar-report hold-report check-layout routed-image

# Stages after placement, each from the checkpoint before it
$(eval $(call layout_stage,cts,$(PLACED).odb))
$(eval $(call layout_stage,global_route,$(B)/cts/smd_slice.odb))
$(eval $(call layout_stage,detail_route,$(B)/global_route/smd_slice.odb))
$(eval $(call layout_stage,finish,$(B)/detail_route/smd_slice.odb))
$(eval $(call layout_stage,hold_eco,$(B)/finish/smd_slice.odb flow/eco_round.tcl))
$(eval $(call layout_stage,eco,$(B)/hold_eco/smd_slice.odb flow/eco_round.tcl))
$(eval $(call layout_stage,window,$(B)/eco/smd_slice.odb flow/eco_round.tcl))

cts: $(B)/cts/smd_slice.odb
global-route: $(B)/global_route/smd_slice.odb
route: $(B)/detail_route/smd_slice.odb
finish: $(B)/finish/smd_slice.odb
hold-eco: $(B)/hold_eco/smd_slice.odb
eco: $(B)/eco/smd_slice.odb
window: $(B)/window/smd_slice.odb

# GDS merge of a stage's DEF
MERGE_GDS = $(KLAYOUT_PYTHON) scripts/merge_gds.py --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
	$(addprefix --lef ,$(CELL_LEFS)) $(addprefix --gds ,$(CELL_GDS)) --allow-empty 'fakeram_.*'

# Final layout and its GDS
# The window stage's database is the final layout. The ECO stage's, before
# it, is release 1.0's.
$(FINAL).gds: $(B)/window/smd_slice.odb scripts/merge_gds.py
	@echo "flow: GDS merge"
	@mkdir -p $(@D) $(B)/logs
	cp $(B)/window/smd_slice.def $(FINAL).def
	cp $(B)/window/smd_slice.v $(FINAL).v
	cp $(B)/window/smd_slice.odb $(FINAL).odb
	$(MERGE_GDS) --def $(FINAL).def --out $@ 2>&1 | tee $(B)/logs/gds.log

# GDS of release 1.0's layout, which the frozen design's sign-off reads
$(B)/eco/smd_slice.gds: $(B)/eco/smd_slice.odb scripts/merge_gds.py
	@mkdir -p $(B)/logs
	$(MERGE_GDS) --def $(B)/eco/smd_slice.def --out $@ 2>&1 | tee $(B)/logs/gds_eco.log

gds: $(FINAL).gds
layout: gds

# Timing models, one corner a session
$(VIEWS)/smd_slice_%.lib: $(B)/window/smd_slice.odb flow/views.tcl constraints/smd_slice_model.sdc $(FLOW_COMMON)
	@echo "flow: views at $*"
	@mkdir -p $(@D) $(B)/logs
	VIEW_CORNER=$* $(PNR) -exit flow/views.tcl 2>&1 | tee $(B)/logs/views_$*.log

# The SS session also writes the abstract and the constraints
$(VIEWS)/smd_slice.abstract.lef $(VIEWS)/smd_slice.sdc: $(VIEWS)/smd_slice_ss.lib

$(VIEWS)/smd_slice.lef: $(VIEWS)/smd_slice.abstract.lef $(FINAL).gds scripts/open_keepout_lef.py
	$(PYTHON) scripts/open_keepout_lef.py --lef $< --def $(FINAL).def --tech-lef $(firstword $(CELL_LEFS)) --out $@

views: $(VIEWS)/smd_slice_ss.lib $(VIEWS)/smd_slice_ff.lib $(VIEWS)/smd_slice.lef $(FINAL).gds
	cp $(FINAL).gds $(FINAL).v $(VIEWS)/
	@for file in smd_slice.lef smd_slice.sdc smd_slice_ss.spef smd_slice_ff.spef smd_slice.gds smd_slice.v; do \
		test -s $(VIEWS)/$$file || { echo "views: $(VIEWS)/$$file is missing"; exit 1; }; done
	@echo "views: hand-off files in $(VIEWS)"

# Sign-off's parasitics of the final layout
# Each report takes a corner's SPEF from the last sign-off run, but only if
# that run judged this very DEF.
SIGNOFF_REPORT := build/signoff/smd_slice_window/report.json
SIGNOFF_SPEF = $(PYTHON) scripts/signoff_parasitics.py --report $(SIGNOFF_REPORT) --def $(FINAL).def

# Crossbar wires and paths at SS
crossbar-report: $(FINAL).gds
	@mkdir -p $(B)/logs
	CROSSBAR_SPEF=$$($(SIGNOFF_SPEF) --corner SS) $(PNR) -exit scripts/crossbar_report.tcl 2>&1 | tee $(B)/logs/crossbar.log

# Hold and setup by kind of path on sign-off's parasitics
HOLD_DIR := $(B)/hold_report
hold-report: $(FINAL).gds
	@rm -rf $(HOLD_DIR) && mkdir -p $(HOLD_DIR)
	@for corner in SS FF; do \
	  spef=$$($(SIGNOFF_SPEF) --corner $$corner --require) || exit 1; \
	  for mode in func shift; do for drivers in 1 0; do \
	    HOLD_CORNER=$$corner HOLD_MODE=$$mode HOLD_DRIVERS=$$drivers HOLD_SPEF=$$spef HOLD_DEF=$(FINAL).def \
	      HOLD_OUT=$(HOLD_DIR)/$$corner.$$mode.$$drivers.txt $(PNR) -exit scripts/hold_report.tcl \
	      > $(HOLD_DIR)/$$corner.$$mode.$$drivers.log 2>&1 || { tail -5 $(HOLD_DIR)/$$corner.$$mode.$$drivers.log; exit 1; }; \
	  done; done; \
	done
	@echo "Corner Mode Drivers Paths Check Slack(ps) Startpoint Endpoint" | cat - $(HOLD_DIR)/*.txt | column -t | tee $(HOLD_DIR)/hold.txt

# Targets that sign-off does not measure
check-layout: $(FINAL).gds
	$(PYTHON) scripts/check_layout.py --def $(FINAL).def $(addprefix --lef ,$(CELL_LEFS)) \
		--global-route-log $(B)/logs/global_route.log --clock-report $(B)/window/clock.rpt

# Picture of the routed layout
routed-image: $(FINAL).gds
	$(KLAYOUT_PYTHON) scripts/layout_image.py --def $(FINAL).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(CELL_LEFS)) --width 800 --out doc/images/routed.png

include scripts/scan.mk
