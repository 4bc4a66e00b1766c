# Power test played on a routed layout with laypnr

ifndef POWER_TEST_VCD
$(error tools/power_test.mk needs the test's variables: include it after scripts/power_test.mk)
endif

POWER_TEST_THREADS := 4
POWER_TEST_SCOPE := power_test/dut

# Layout to play, without its suffix, and a SPEF to read in place of the
# layout's own extraction
POWER_PROFILE_LAYOUT ?= $(LP_FINAL)
POWER_PROFILE_SPEF ?=
POWER_PROFILE_STAMP := $(POWER_TEST_DIR)/stamps/$(notdir $(POWER_TEST_PROFILE)).sha
POWER_PROFILE_BUILD = $(if $(filter $(LP_FINAL),$(POWER_PROFILE_LAYOUT)),make lp-layout first,build that layout first)
POWER_PROFILE_COMMAND = POWER_PROFILE_VCD=$(POWER_TEST_VCD) POWER_PROFILE_DB=$(POWER_PROFILE_LAYOUT).odb \
	POWER_PROFILE_SPEF=$(POWER_PROFILE_SPEF) POWER_PROFILE_SCOPE=$(POWER_TEST_SCOPE) \
	POWER_PROFILE_OUT=$(POWER_TEST_PROFILE) LP_BUILD_DIR=$(LP_BUILD_DIR) LP_THREADS=$(POWER_TEST_THREADS) \
	$(PNR) -exit tools/power_profile.tcl

# Stamp the layout by its digest
# The layout is never a prerequisite, so that this rule cannot start the
# layout's stages. A missing layout stops here with the target that builds it.
$(POWER_PROFILE_STAMP): tools/power_profile.tcl $(LP_COMMON) $(POWER_PROFILE_SPEF) FORCE
	@for file in $(POWER_PROFILE_LAYOUT).odb $(POWER_PROFILE_LAYOUT).def; do \
		test -s $$file || { echo "power-test: $$file is missing, $(POWER_PROFILE_BUILD)"; exit 1; }; \
	done
	@mkdir -p $(@D)
	@{ echo '$(POWER_PROFILE_COMMAND) $(shell $(PNR) --version)'; \
		sha256sum $(filter-out FORCE,$^) $(POWER_PROFILE_LAYOUT).odb $(POWER_PROFILE_LAYOUT).def; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; echo "power-test: inputs of the profile changed"; fi

# Each instance's power over the test, on the layout's own extraction
$(POWER_TEST_PROFILE)/instances.tsv: $(POWER_PROFILE_STAMP) $(POWER_TEST_VCD)
	@echo "power-test: playing $(POWER_TEST_VCD) on $(POWER_PROFILE_LAYOUT).odb"
	@rm -rf $(@D) && mkdir -p $(@D)
	sha256sum $(POWER_PROFILE_LAYOUT).def > $(@D)/layout.sha256
	$(POWER_PROFILE_COMMAND) > $(@D)/profile.log 2>&1 || { tail -5 $(@D)/profile.log; rm -f $@; exit 1; }
	@grep -E '^(power_profile:|Energy:|Toggle coverage:|Outputs with no function:)' $(@D)/profile.log
	@for file in kinds.tsv clock_roots.tsv; do \
		test -s $(@D)/$$file || { echo "power-test: no $$file in $(@D)"; rm -f $@; exit 1; }; done
