# The power-driven 1.1 GHz layout of smd_slice_lp with laypnr

# The layout lays release 1.4's netlist out again with placement and repair
# pricing the power test. PD_PRICING=0 builds the same stages unpriced, in
# a build folder of its own, for comparison. The thread count and the
# pricing switch are part of every stamp.
PD_BUILD_DIR ?= build/pd
PDB := $(PD_BUILD_DIR)
PD_THREADS ?= 4
PD_PRICING ?= 1
PD_TEST := $(if $(filter 0,$(PD_PRICING)),,$(POWER_TEST_VCD) $(POWER_TEST_COMPARED))
PD_SCRIPTS := flow_pd/common.tcl flow_pd/settings.tcl flow_lp/settings.tcl flow_1g2/settings.tcl flow/common.tcl \
	flow/settings.tcl tools/power_pricing.tcl $(SDC)
PD_COMMON := $(PD_SCRIPTS) $(PD_TEST)
PD_ENV := PD_BUILD_DIR=$(PDB) PD_THREADS=$(PD_THREADS) PD_PRICING=$(PD_PRICING) LP_BUILD_DIR=$(LB)
PD_FINAL := $(PDB)/final/smd_slice
PD_VIEWS := $(PDB)/views

.PHONY: pd-floorplan pd-global-place pd-place pd-cts pd-global-route pd-route pd-finish pd-recover pd-hold-eco \
	pd-eco pd-gds pd-layout pd-views

# Layout stages, each from the checkpoint before it
define pd_stage
$(PDB)/stamps/$(1).sha: flow_pd/$(1).tcl $(PD_COMMON) $(2) FORCE
	$$(call stamp,$(PD_ENV) $(PNR) -exit flow_pd/$(1).tcl $$(shell $(PNR) --version))

$(PDB)/$(1)/smd_slice.odb: $(PDB)/stamps/$(1).sha
	@echo "pd: stage $(1)"
	@rm -rf $(PDB)/$(1) && mkdir -p $(PDB)/logs
	$(PD_ENV) $(PNR) -exit flow_pd/$(1).tcl 2>&1 | tee $(PDB)/logs/$(1).log
endef

$(eval $(call pd_stage,floorplan,$(LB)/synth/smd_slice.v flow_pd/pins.tcl))
$(eval $(call pd_stage,scan_swap,$(PDB)/floorplan/smd_slice.odb))
$(eval $(call pd_stage,power_grid,$(PDB)/scan_swap/smd_slice.odb))
$(eval $(call pd_stage,global_place,$(PDB)/power_grid/smd_slice.odb))
$(eval $(call pd_stage,scan_stitch,$(PDB)/global_place/smd_slice.odb))
$(eval $(call pd_stage,repair,$(PDB)/scan_stitch/smd_slice.odb))
$(eval $(call pd_stage,place,$(PDB)/repair/smd_slice.odb))
$(eval $(call pd_stage,cts,$(PDB)/place/smd_slice.odb))
$(eval $(call pd_stage,global_route,$(PDB)/cts/smd_slice.odb))
$(eval $(call pd_stage,detail_route,$(PDB)/global_route/smd_slice.odb))
$(eval $(call pd_stage,finish,$(PDB)/detail_route/smd_slice.odb))
$(eval $(call pd_stage,recover,$(PDB)/finish/smd_slice.odb flow_pd/eco_round.tcl))
$(eval $(call pd_stage,hold_eco,$(PDB)/recover/smd_slice.odb flow_pd/eco_round.tcl))
$(eval $(call pd_stage,eco,$(PDB)/hold_eco/smd_slice.odb flow_pd/eco_round.tcl))

pd-floorplan: $(PDB)/floorplan/smd_slice.odb
pd-global-place: $(PDB)/global_place/smd_slice.odb
pd-place: $(PDB)/place/smd_slice.odb
pd-cts: $(PDB)/cts/smd_slice.odb
pd-global-route: $(PDB)/global_route/smd_slice.odb
pd-route: $(PDB)/detail_route/smd_slice.odb
pd-finish: $(PDB)/finish/smd_slice.odb
pd-recover: $(PDB)/recover/smd_slice.odb
pd-hold-eco: $(PDB)/hold_eco/smd_slice.odb
pd-eco: $(PDB)/eco/smd_slice.odb

# Final layout and its GDS
$(PD_FINAL).gds: $(PDB)/eco/smd_slice.odb scripts/merge_gds.py
	@echo "pd: GDS merge"
	@mkdir -p $(@D) $(PDB)/logs
	cp $(PDB)/eco/smd_slice.def $(PD_FINAL).def
	cp $(PDB)/eco/smd_slice.v $(PD_FINAL).v
	cp $(PDB)/eco/smd_slice.odb $(PD_FINAL).odb
	$(MERGE_GDS) --def $(PD_FINAL).def --out $@ 2>&1 | tee $(PDB)/logs/gds.log

pd-gds: $(PD_FINAL).gds
pd-layout: pd-gds

# Timing models, one corner a session
$(PD_VIEWS)/smd_slice_%.lib: $(PDB)/eco/smd_slice.odb flow_pd/views.tcl constraints/smd_slice_model.sdc $(PD_SCRIPTS)
	@echo "pd: views at $*"
	@mkdir -p $(@D) $(PDB)/logs
	VIEW_CORNER=$* $(PD_ENV) $(PNR) -exit flow_pd/views.tcl 2>&1 | tee $(PDB)/logs/views_$*.log

# The SS session also writes the abstract and the constraints
$(PD_VIEWS)/smd_slice.abstract.lef $(PD_VIEWS)/smd_slice.sdc: $(PD_VIEWS)/smd_slice_ss.lib

$(PD_VIEWS)/smd_slice.lef: $(PD_VIEWS)/smd_slice.abstract.lef $(PD_FINAL).gds scripts/open_keepout_lef.py
	$(PYTHON) scripts/open_keepout_lef.py --lef $< --def $(PD_FINAL).def --tech-lef $(firstword $(CELL_LEFS)) --out $@

pd-views: $(PD_VIEWS)/smd_slice_ss.lib $(PD_VIEWS)/smd_slice_ff.lib $(PD_VIEWS)/smd_slice.lef $(PD_FINAL).gds
	cp $(PD_FINAL).gds $(PD_FINAL).v $(PD_VIEWS)/
	@for file in smd_slice.lef smd_slice.sdc smd_slice_ss.spef smd_slice_ff.spef smd_slice.gds smd_slice.v; do \
		test -s $(PD_VIEWS)/$$file || { echo "pd-views: $(PD_VIEWS)/$$file is missing"; exit 1; }; done
	@echo "pd-views: hand-off files in $(PD_VIEWS)"
