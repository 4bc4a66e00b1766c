# Power test of the power-driven layout

PD_BUILD_DIR ?= build/pd
POWER_TEST_DIR ?= $(PD_BUILD_DIR)/power_test
POWER_TEST_VCD := $(POWER_TEST_DIR)/power_test.vcd
POWER_TEST_PROFILE ?= $(POWER_TEST_DIR)/profile
POWER_TEST_REFERENCE ?= runs/lp_attempt3_halo_groups.tsv
POWER_TEST_RUN ?=
POWER_TEST_ARGS ?=
POWER_TEST_COMMAND = $(PYTHON) scripts/power_test_vcd.py --out $(POWER_TEST_VCD) $(POWER_TEST_ARGS)

.PHONY: power-test power-test-compare power-test-profile

# Stimulus of the ports, written again when the options change
$(POWER_TEST_DIR)/stamps/power_test.sha: scripts/power_test_vcd.py FORCE
	$(call stamp,$(POWER_TEST_COMMAND))

$(POWER_TEST_VCD): $(POWER_TEST_DIR)/stamps/power_test.sha
	@rm -f $@
	$(POWER_TEST_COMMAND)

power-test: $(POWER_TEST_VCD)

# Groups of the test against the line rate of release 1.4's layout
# The line rate is read from the groups kept in runs/, or from a sign-off
# run folder on the same DEF if POWER_TEST_RUN names one.
# The layout stages that price the test wait for this comparison to pass.
POWER_TEST_COMPARED := $(POWER_TEST_PROFILE)/compare.txt

$(POWER_TEST_COMPARED): $(POWER_TEST_PROFILE)/instances.tsv scripts/power_test_compare.py scripts/power_groups.py \
		$(POWER_TEST_REFERENCE)
	@rm -f $@
	$(PYTHON) scripts/power_test_compare.py --test $(POWER_TEST_PROFILE) \
		$(if $(POWER_TEST_RUN),--signoff $(POWER_TEST_RUN),--reference $(POWER_TEST_REFERENCE)) \
		2>&1 | tee $@.new
	@mv $@.new $@

power-test-compare: $(POWER_TEST_COMPARED)

# Groups of the test on any routed layout, with no reference
power-test-profile: $(POWER_TEST_PROFILE)/instances.tsv scripts/power_test_compare.py scripts/power_groups.py
	$(PYTHON) scripts/power_test_compare.py --test $(POWER_TEST_PROFILE) --groups \
		2>&1 | tee $(POWER_TEST_PROFILE)/groups.txt
