# The compact derivative smd_slice_compact with laypnr

# The derivative lays release 1.5's netlist out on a smaller die, with
# placement and repair pricing release 1.5's power test. The thread count
# is part of every stamp.
COMPACT_BUILD_DIR ?= build/compact
CB := $(COMPACT_BUILD_DIR)
COMPACT_THREADS ?= 4
COMPACT_SCRIPTS := flow_compact/common.tcl flow_compact/settings.tcl flow_pd/settings.tcl flow_lp/settings.tcl \
	flow_1g2/settings.tcl flow/common.tcl flow/settings.tcl tools/power_pricing.tcl $(SDC)
COMPACT_COMMON := $(COMPACT_SCRIPTS) $(POWER_TEST_VCD) $(POWER_TEST_COMPARED)
COMPACT_ENV := COMPACT_BUILD_DIR=$(CB) COMPACT_THREADS=$(COMPACT_THREADS) PD_BUILD_DIR=$(PDB) LP_BUILD_DIR=$(LB)
COMPACT_FINAL := $(CB)/final/smd_slice
COMPACT_VIEWS := $(CB)/views

.PHONY: compact-floorplan compact-global-place compact-place compact-cts compact-global-route compact-route compact-finish compact-recover compact-hold-eco \
	compact-eco compact-gds compact-layout compact-views

# Layout stages, each from the checkpoint before it
define compact_stage
$(CB)/stamps/$(1).sha: flow_compact/$(1).tcl $(COMPACT_COMMON) $(2) FORCE
	$$(call stamp,$(COMPACT_ENV) $(PNR) -exit flow_compact/$(1).tcl $$(shell $(PNR) --version))

$(CB)/$(1)/smd_slice.odb: $(CB)/stamps/$(1).sha
	@echo "compact: stage $(1)"
	@rm -rf $(CB)/$(1) && mkdir -p $(CB)/logs
	$(COMPACT_ENV) $(PNR) -exit flow_compact/$(1).tcl 2>&1 | tee $(CB)/logs/$(1).log
endef

$(eval $(call compact_stage,floorplan,$(LB)/synth/smd_slice.v flow_compact/pins.tcl))
$(eval $(call compact_stage,scan_swap,$(CB)/floorplan/smd_slice.odb))
$(eval $(call compact_stage,power_grid,$(CB)/scan_swap/smd_slice.odb))
$(eval $(call compact_stage,global_place,$(CB)/power_grid/smd_slice.odb))
$(eval $(call compact_stage,scan_stitch,$(CB)/global_place/smd_slice.odb))
$(eval $(call compact_stage,repair,$(CB)/scan_stitch/smd_slice.odb))
$(eval $(call compact_stage,place,$(CB)/repair/smd_slice.odb))
$(eval $(call compact_stage,cts,$(CB)/place/smd_slice.odb))
$(eval $(call compact_stage,global_route,$(CB)/cts/smd_slice.odb))
$(eval $(call compact_stage,detail_route,$(CB)/global_route/smd_slice.odb))
$(eval $(call compact_stage,finish,$(CB)/detail_route/smd_slice.odb))
$(eval $(call compact_stage,recover,$(CB)/finish/smd_slice.odb flow_compact/eco_round.tcl))
$(eval $(call compact_stage,hold_eco,$(CB)/recover/smd_slice.odb flow_compact/eco_round.tcl))
$(eval $(call compact_stage,eco,$(CB)/hold_eco/smd_slice.odb flow_compact/eco_round.tcl))

compact-floorplan: $(CB)/floorplan/smd_slice.odb
compact-global-place: $(CB)/global_place/smd_slice.odb
compact-place: $(CB)/place/smd_slice.odb
compact-cts: $(CB)/cts/smd_slice.odb
compact-global-route: $(CB)/global_route/smd_slice.odb
compact-route: $(CB)/detail_route/smd_slice.odb
compact-finish: $(CB)/finish/smd_slice.odb
compact-recover: $(CB)/recover/smd_slice.odb
compact-hold-eco: $(CB)/hold_eco/smd_slice.odb
compact-eco: $(CB)/eco/smd_slice.odb

# Final layout and its GDS
$(COMPACT_FINAL).gds: $(CB)/eco/smd_slice.odb scripts/merge_gds.py
	@echo "compact: GDS merge"
	@mkdir -p $(@D) $(CB)/logs
	cp $(CB)/eco/smd_slice.def $(COMPACT_FINAL).def
	cp $(CB)/eco/smd_slice.v $(COMPACT_FINAL).v
	cp $(CB)/eco/smd_slice.odb $(COMPACT_FINAL).odb
	$(MERGE_GDS) --def $(COMPACT_FINAL).def --out $@ 2>&1 | tee $(CB)/logs/gds.log

compact-gds: $(COMPACT_FINAL).gds
compact-layout: compact-gds

# Timing models, one corner a session
$(COMPACT_VIEWS)/smd_slice_%.lib: $(CB)/eco/smd_slice.odb flow_compact/views.tcl constraints/smd_slice_model.sdc $(COMPACT_SCRIPTS)
	@echo "compact: views at $*"
	@mkdir -p $(@D) $(CB)/logs
	VIEW_CORNER=$* $(COMPACT_ENV) $(PNR) -exit flow_compact/views.tcl 2>&1 | tee $(CB)/logs/views_$*.log

# The SS session also writes the abstract and the constraints
$(COMPACT_VIEWS)/smd_slice.abstract.lef $(COMPACT_VIEWS)/smd_slice.sdc: $(COMPACT_VIEWS)/smd_slice_ss.lib

$(COMPACT_VIEWS)/smd_slice.lef: $(COMPACT_VIEWS)/smd_slice.abstract.lef $(COMPACT_FINAL).gds scripts/open_keepout_lef.py
	$(PYTHON) scripts/open_keepout_lef.py --lef $< --def $(COMPACT_FINAL).def --tech-lef $(firstword $(CELL_LEFS)) --out $@

compact-views: $(COMPACT_VIEWS)/smd_slice_ss.lib $(COMPACT_VIEWS)/smd_slice_ff.lib $(COMPACT_VIEWS)/smd_slice.lef $(COMPACT_FINAL).gds
	cp $(COMPACT_FINAL).gds $(COMPACT_FINAL).v $(COMPACT_VIEWS)/
	@for file in smd_slice.lef smd_slice.sdc smd_slice_ss.spef smd_slice_ff.spef smd_slice.gds smd_slice.v; do \
		test -s $(COMPACT_VIEWS)/$$file || { echo "compact-views: $(COMPACT_VIEWS)/$$file is missing"; exit 1; }; done
	@echo "compact-views: hand-off files in $(COMPACT_VIEWS)"
