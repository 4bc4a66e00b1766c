# Sequential equivalence of the lane mutant with eqcheck, run by hand

FORMAL_EQ_DIR := build/formal/lane_advance/eqcheck
FORMAL_EQ_BUDGET_S ?= 600
FORMAL_EQ_LIB := $(PLATFORM_LIB)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
FORMAL_LANE_FILES = $(addprefix $(LB)/rtl/,smd_lane.sv smd_clock_gate.sv smd_ring_search.sv) \
	formal/lane_advance/lane_view.sv
FORMAL_MUTANT_FILES = $(addprefix $(FORMAL_EQ_DIR)/mutant/,smd_lane.sv smd_clock_gate.sv smd_ring_search.sv \
	lane_view.sv)

.PHONY: formal-lane-advance-eqcheck

# The reference is the lane as the arbiter and crossbar see it. eqcheck takes
# no word-level candidate, so the mutated copy is written as Yosys gate cells.
formal-lane-advance-eqcheck: $(LB)/rtl/files.f
	@rm -rf $(FORMAL_EQ_DIR) && mkdir -p $(FORMAL_EQ_DIR)/in
	$(PYTHON) formal/mutate.py lane_advance --source $(LB)/rtl --with formal/lane_advance/lane_view.sv \
		--out $(FORMAL_EQ_DIR)/mutant
	$(SYNTH) ref --top lane_view --lib $(FORMAL_EQ_LIB) --findings $(FORMAL_EQ_DIR)/in/ref.findings \
		-o $(FORMAL_EQ_DIR)/in/ref.v $(FORMAL_LANE_FILES)
	yosys -q -p "read_liberty -lib $(FORMAL_EQ_LIB); read_slang -DSYNTHESIS $(FORMAL_MUTANT_FILES) --top lane_view_mutant; \
		hierarchy -top lane_view_mutant; proc; chformal -remove; flatten; opt; techmap; opt; setundef -zero; opt_clean; \
		select lane_view_mutant; write_verilog -noattr -noexpr -selected $(FORMAL_EQ_DIR)/in/net.v"
	sed -e "s|@LIBERTY@|$(FORMAL_EQ_LIB)|" -e "s|@BUDGET@|$(FORMAL_EQ_BUDGET_S)|" tools/eqcheck_lane.yaml.in \
		> $(FORMAL_EQ_DIR)/job.yaml
	cd $$(realpath $(FORMAL_EQ_DIR)) && $(EQCHECK) --config job.yaml
