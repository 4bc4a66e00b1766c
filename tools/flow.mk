# Synthesis, layout and equivalence with gatesyn, laypnr and eqcheck

FLOW_BUILD_DIR ?= build/flow
FLOW_THREADS ?= 8
EQCHECK_BUDGET_S ?= 1800
LANES ?=
SYNTH ?= gatesyn
PNR ?= laypnr
EQCHECK ?= eqcheck
SIGNOFF ?= signoff
PYTHON ?= python3
export FLOW_BUILD_DIR FLOW_THREADS

B := $(FLOW_BUILD_DIR)
RTL_LIST := rtl/files.f
RTL_FILES = $(shell sed -e 's/\#.*//' $(RTL_LIST) 2>/dev/null)
SDC := constraints/smd_slice.sdc
FLOW_COMMON := flow/common.tcl flow/settings.tcl $(SDC)
SYNTH_NETLIST := $(B)/synth/smd_slice.v
PLACED := $(B)/place/smd_slice
PLATFORM_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS := $(foreach vt,LVT SLVT,$(addprefix $(PLATFORM_LIB)/asap7sc7p5t_, \
	AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
	SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(PLATFORM_LIB)/fakeram_256x64.lib

.PHONY: synth floorplan place check-floorplan eqcheck early ci-flow lane-counts placed-image FORCE
FORCE:

# Content stamps
# A stamp holds the hash of its target's inputs and command, and is rewritten
# only when that hash changes, so a stage reruns on new content, not new dates.
define stamp
@mkdir -p $(@D)
@{ echo '$(1)'; sha256sum $(filter-out FORCE,$^); } | sha256sum > $@.new
@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "flow: inputs of $(basename $(@F)) changed"; fi
endef

# Synthesis
SYNTH_COMMAND = $(SYNTH) tools/synth.tcl -files $(RTL_LIST) -out $(B)/synth -threads $(FLOW_THREADS) \
	-stages $(B)/synth/stages $(if $(LANES),-lanes $(LANES))

$(B)/stamps/synth.sha: tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(SDC) FORCE
	$(call stamp,$(SYNTH_COMMAND) $(shell $(SYNTH) --version))

$(SYNTH_NETLIST): $(B)/stamps/synth.sha
	@test -s $(RTL_LIST) || { echo "flow: $(RTL_LIST) is missing or empty"; exit 1; }
	@echo "flow: synthesis"
	@rm -f $@ && mkdir -p $(B)/logs
	$(SYNTH_COMMAND) 2>&1 | tee $(B)/logs/synth.log

synth: $(SYNTH_NETLIST)

# Layout stages, each from the checkpoint before it
define layout_stage
$(B)/stamps/$(1).sha: flow/$(1).tcl $(FLOW_COMMON) $(2) FORCE
	$$(call stamp,$(PNR) -exit flow/$(1).tcl $$(shell $(PNR) --version))

$(B)/$(1)/smd_slice.odb: $(B)/stamps/$(1).sha
	@echo "flow: stage $(1)"
	@rm -rf $(B)/$(1) && mkdir -p $(B)/logs
	$(PNR) -exit flow/$(1).tcl 2>&1 | tee $(B)/logs/$(1).log
endef

$(eval $(call layout_stage,floorplan,$(SYNTH_NETLIST)))
$(eval $(call layout_stage,scan_swap,$(B)/floorplan/smd_slice.odb))
$(eval $(call layout_stage,power_grid,$(B)/scan_swap/smd_slice.odb))
$(eval $(call layout_stage,global_place,$(B)/power_grid/smd_slice.odb))
$(eval $(call layout_stage,scan_stitch,$(B)/global_place/smd_slice.odb))
$(eval $(call layout_stage,repair,$(B)/scan_stitch/smd_slice.odb))
$(eval $(call layout_stage,place,$(B)/repair/smd_slice.odb))

floorplan: $(B)/floorplan/smd_slice.odb
place: $(PLACED).odb

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACED).odb
	$(PYTHON) scripts/check_floorplan.py $(PLACED).def --floorplan $(B)/floorplan/smd_slice.def

# Equivalence of the placed netlist with the RTL
# eqcheck refuses inputs in its working folder and paths through links, so it
# runs in the real folder with its inputs one level down. scan_out comes off
# both designs and scan_en is held at 0.
EQ_DIR := $(B)/eqcheck
eqcheck: $(PLACED).odb
	@rm -rf $(EQ_DIR) && mkdir -p $(EQ_DIR)/in
	$(SYNTH) ref --top smd_slice $(addprefix --lib ,$(SLOW_LIBS)) --remove-port scan_out \
		$(if $(LANES),-G LANES=$(LANES)) --findings $(EQ_DIR)/in/ref.findings -o $(EQ_DIR)/in/ref.v $(RTL_FILES)
	$(PYTHON) tools/eqcheck_netlist.py $(PLACED).v scan_out $(EQ_DIR)/in/net.v
	cp -r $(B)/synth/stages $(EQ_DIR)/in/stages
	sed -e "s|@LIBERTY@|$(subst $(space),$(comma) ,$(foreach lib,$(SLOW_LIBS),'$(lib)'))|" \
		-e "s|@THREADS@|$(FLOW_THREADS)|" -e "s|@BUDGET@|$(EQCHECK_BUDGET_S)|" tools/eqcheck.yaml.in > $(EQ_DIR)/job.yaml
	cd $$(realpath $(EQ_DIR)) && $(EQCHECK) --config job.yaml

# Constraints and taps of the placed design
early: $(PLACED).odb
	$(SIGNOFF) run signoff/smd_slice.toml --early $(PLACED).def

ci-flow: synth place check-floorplan eqcheck early

# Cell counts at 12, 16 and 20 lanes, from copies of the RTL
LANE_COUNTS := 12 16 20
lane-counts: $(foreach lanes,$(LANE_COUNTS),$(B)/lanes/$(lanes)/smd_slice.counts)
	@for lanes in $(LANE_COUNTS); do echo "LANES $$lanes:" $$(tr '\n' ' ' < $(B)/lanes/$$lanes/smd_slice.counts); done \
		| tee $(B)/lanes/counts.txt

$(B)/lanes/%/smd_slice.counts: tools/synth.tcl $(RTL_LIST) $(RTL_FILES) $(SDC)
	@rm -rf $(B)/lanes/$* && mkdir -p $(B)/lanes/$*/rtl
	cp $(RTL_LIST) $(RTL_FILES) $(B)/lanes/$*/rtl/
	sed -i -E 's/(parameter int LANES = )[0-9]+/\1$*/' $(B)/lanes/$*/rtl/*.sv
	grep -q "parameter int LANES = $*" $(B)/lanes/$*/rtl/smd_slice.sv
	$(SYNTH) tools/synth.tcl -files $(B)/lanes/$*/rtl/files.f -out $(B)/lanes/$* -threads $(FLOW_THREADS) \
		2>&1 | tee $(B)/lanes/$*/synth.log

# Picture of the placed design
placed-image: $(PLACED).odb
	QT_QPA_PLATFORM=offscreen openroad -no_splash -exit flow/image.tcl 2>&1 | tee $(B)/logs/image.log
	test -s doc/images/placed.png

comma := ,
space := $(subst x,,x x)
