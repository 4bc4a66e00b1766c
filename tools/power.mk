# The SRAM clock-gating ECO smd_slice_power with gatesyn and laypnr

# The release's FLOW_BUILD_DIR and FLOW_THREADS are exported to every recipe,
# so the ECO's scripts read POWER_BUILD_DIR and POWER_THREADS instead. The
# thread count is part of every stamp, so another count reruns the ECO.
POWER_BUILD_DIR ?= build/power
POWER_THREADS ?= 4
PB := $(POWER_BUILD_DIR)
POWER_COMMON := flow_power/common.tcl flow_power/settings.tcl flow_power/eco_round.tcl \
	flow/common.tcl flow/settings.tcl flow/eco_round.tcl $(SDC)
POWER_ENV := POWER_BUILD_DIR=$(POWER_BUILD_DIR) POWER_THREADS=$(POWER_THREADS)
POWER_FINAL := $(PB)/final/smd_slice
POWER_VIEWS := $(PB)/views

.PHONY: power-synth power-sram-gate power-layout power-views power-routed-image

# Synthesis of the patched RTL, the reference for equivalence
# The list names the copies from the build folder, as the synthesis script
# reads a path from the list's folder.
$(PB)/synth.f: $(PB)/rtl/files.f
	sed 's#^$(PB)/##' $< > $@

POWER_SYNTH_COMMAND = $(SYNTH) tools/synth.tcl -files $(PB)/synth.f -out $(PB)/synth -threads $(POWER_THREADS) \
	-stages $(PB)/synth/stages

$(PB)/stamps/synth.sha: tools/synth.tcl $(PB)/synth.f $(RTL_FILES) $(POWER_PATCH) $(SDC) FORCE
	$(call stamp,$(POWER_SYNTH_COMMAND) $(shell $(SYNTH) --version))

$(PB)/synth/smd_slice.v: $(PB)/stamps/synth.sha
	@echo "power: synthesis of the patched RTL"
	@rm -f $@ && mkdir -p $(PB)/logs
	$(POWER_SYNTH_COMMAND) 2>&1 | tee $(PB)/logs/synth.log

power-synth: $(PB)/synth/smd_slice.v

# ECO stage on the release's window stage
$(PB)/stamps/sram_gate.sha: flow_power/sram_gate.tcl $(POWER_COMMON) $(B)/window/smd_slice.odb FORCE
	$(call stamp,$(POWER_ENV) $(PNR) -exit flow_power/sram_gate.tcl $(shell $(PNR) --version))

$(PB)/sram_gate/smd_slice.odb: $(PB)/stamps/sram_gate.sha
	@echo "power: stage sram_gate"
	@rm -rf $(PB)/sram_gate && mkdir -p $(PB)/logs
	$(POWER_ENV) $(PNR) -exit flow_power/sram_gate.tcl 2>&1 | tee $(PB)/logs/sram_gate.log

power-sram-gate: $(PB)/sram_gate/smd_slice.odb

# Final layout and its GDS
$(POWER_FINAL).gds: $(PB)/sram_gate/smd_slice.odb scripts/merge_gds.py
	@echo "power: GDS merge"
	@mkdir -p $(@D) $(PB)/logs
	cp $(PB)/sram_gate/smd_slice.def $(POWER_FINAL).def
	cp $(PB)/sram_gate/smd_slice.v $(POWER_FINAL).v
	cp $(PB)/sram_gate/smd_slice.odb $(POWER_FINAL).odb
	$(MERGE_GDS) --def $(POWER_FINAL).def --out $@ 2>&1 | tee $(PB)/logs/gds.log

power-layout: $(POWER_FINAL).gds

# Timing models, one corner a session
$(POWER_VIEWS)/smd_slice_%.lib: $(PB)/sram_gate/smd_slice.odb flow_power/views.tcl constraints/smd_slice_model.sdc \
		$(POWER_COMMON)
	@echo "power: views at $*"
	@mkdir -p $(@D) $(PB)/logs
	VIEW_CORNER=$* $(POWER_ENV) $(PNR) -exit flow_power/views.tcl 2>&1 | tee $(PB)/logs/views_$*.log

# The SS session also writes the abstract and the constraints
$(POWER_VIEWS)/smd_slice.abstract.lef $(POWER_VIEWS)/smd_slice.sdc: $(POWER_VIEWS)/smd_slice_ss.lib

$(POWER_VIEWS)/smd_slice.lef: $(POWER_VIEWS)/smd_slice.abstract.lef $(POWER_FINAL).gds scripts/open_keepout_lef.py
	$(PYTHON) scripts/open_keepout_lef.py --lef $< --def $(POWER_FINAL).def --tech-lef $(firstword $(CELL_LEFS)) --out $@

power-views: $(POWER_VIEWS)/smd_slice_ss.lib $(POWER_VIEWS)/smd_slice_ff.lib $(POWER_VIEWS)/smd_slice.lef $(POWER_FINAL).gds
	cp $(POWER_FINAL).gds $(POWER_FINAL).v $(POWER_VIEWS)/
	@for file in smd_slice.lef smd_slice.sdc smd_slice_ss.spef smd_slice_ff.spef smd_slice.gds smd_slice.v; do \
		test -s $(POWER_VIEWS)/$$file || { echo "power-views: $(POWER_VIEWS)/$$file is missing"; exit 1; }; done
	@echo "power-views: hand-off files in $(POWER_VIEWS)"

# Picture of the ECO's routed layout
power-routed-image: $(POWER_FINAL).gds
	$(KLAYOUT_PYTHON) scripts/layout_image.py --def $(POWER_FINAL).def --lyt $(PLATFORM_DIR)/KLayout/asap7.lyt \
		$(addprefix --lef ,$(CELL_LEFS)) --width 800 --out doc/images/routed_power.png
