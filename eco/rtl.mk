# SRAM clock-gating ECO on a copy of the RTL

POWER_BUILD_DIR ?= build/power
PB := $(POWER_BUILD_DIR)
POWER_PATCH := eco/sram_clock_gate.patch
POWER_RTL_FILES = $(patsubst rtl/%,$(PB)/rtl/%,$(RTL_FILES))
POWER_PATCH_COMMAND := patch -p1 -d $(PB) --batch --forward --fuzz=0 --no-backup-if-mismatch --reject-file=-

.PHONY: power-rtl power-xcheck power-bench power-function

# Patched copy
$(PB)/stamps/rtl.sha: $(RTL_LIST) $(RTL_FILES) $(POWER_PATCH) FORCE
	$(call stamp,$(POWER_PATCH_COMMAND) < $(POWER_PATCH))

# An offset is refused as well as fuzz, because the patch was written against
# the frozen RTL and must land on exactly the lines it names.
$(PB)/rtl/files.f: $(PB)/stamps/rtl.sha
	@echo "power-rtl: patching a copy of the RTL in $(PB)/rtl"
	@rm -rf $(PB)/rtl && mkdir -p $(PB)/rtl
	@test -n "$(RTL_FILES)" || { echo "power-rtl: $(RTL_LIST) lists no file"; exit 1; }
	cp $(RTL_FILES) $(PB)/rtl/
	$(POWER_PATCH_COMMAND) < $(POWER_PATCH) > $(PB)/patch.log 2>&1 || \
		{ cat $(PB)/patch.log; echo "power-rtl: $(POWER_PATCH) does not apply"; exit 1; }
	@cat $(PB)/patch.log
	@if grep -q -E 'offset|fuzz|FAILED|reject|Reversed' $(PB)/patch.log; then \
	  echo "power-rtl: $(POWER_PATCH) does not apply cleanly"; exit 1; \
	fi
	@if [ -n "$$(find $(PB)/rtl -name '*.orig' -o -name '*.rej')" ]; then \
	  echo "power-rtl: patch left backup or reject files"; exit 1; \
	fi
	printf '%s\n' $(POWER_RTL_FILES) > $@.new
	@mv $@.new $@
	@echo "power-rtl: $@ lists $$(wc -l < $@) files"

power-rtl: $(PB)/rtl/files.f

# Four-state run on the patched copy
power-xcheck: $(PB)/rtl/files.f
	$(MAKE) --no-print-directory xcheck XCHECK_RTL=$(PB)/rtl/files.f XCHECK_DIR=$(PB)/xcheck

# Testbench on the patched copy
power-bench: $(PB)/rtl/files.f
	bash tb/run_bench.sh $(PB)/bench $(PB)/rtl/files.f

# Function checks of the power configuration, for CI
power-function: $(PB)/rtl/files.f
	$(SIGNOFF) run signoff/smd_slice_power.toml --only lock,design,bench,coverage,mutants -j 4 \
		--out build/signoff/power_function
