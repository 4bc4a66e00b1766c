# SRAM paths on sign-off's parasitics

# SRAM_PATHS_RUN is a sign-off run folder, and SRAM_PATHS_DEF the DEF that
# it judged, named as its configuration names it.
SRAM_PATHS_DEF ?= $(FINAL).def
SRAM_PATHS_RUN ?= build/signoff/smd_slice_window
SRAM_PATHS_OUT ?= $(B)/sram_paths
SRAM_PATHS_CORNERS := FF SS TT

.PHONY: sram-paths

# Time each corner in a session of its own, then join the tables
sram-paths:
	@test -s $(SRAM_PATHS_DEF) || { echo "sram-paths: $(SRAM_PATHS_DEF) is missing"; exit 1; }
	@mkdir -p $(SRAM_PATHS_OUT) && cd $(SRAM_PATHS_OUT) && rm -f sram_paths.txt $(foreach corner,$(SRAM_PATHS_CORNERS),$(corner).txt $(corner).log $(corner).sdc)
	@for corner in $(SRAM_PATHS_CORNERS); do \
	  spef=$$($(PYTHON) scripts/signoff_parasitics.py --report $(SRAM_PATHS_RUN)/report.json \
	    --def $(SRAM_PATHS_DEF) --corner $$corner --require) || exit 1; \
	  echo "sram-paths: $$corner on $$spef"; \
	  SRAM_PATHS_CORNER=$$corner SRAM_PATHS_DEF=$(SRAM_PATHS_DEF) SRAM_PATHS_SPEF=$$spef \
	    SRAM_PATHS_OUT=$(SRAM_PATHS_OUT)/$$corner.txt $(PNR) -exit scripts/sram_paths.tcl \
	    > $(SRAM_PATHS_OUT)/$$corner.log 2>&1 || { tail -5 $(SRAM_PATHS_OUT)/$$corner.log; exit 1; }; \
	  grep '^sram_paths:' $(SRAM_PATHS_OUT)/$$corner.log; \
	done
	@{ echo "SRAM paths of $(SRAM_PATHS_DEF), SHA-256 $$(sha256sum $(SRAM_PATHS_DEF) | cut -c1-8)," \
	    "on the parasitics of $(SRAM_PATHS_RUN)"; \
	  for corner in $(SRAM_PATHS_CORNERS); do echo; cat $(SRAM_PATHS_OUT)/$$corner.txt; done; } \
	  > $(SRAM_PATHS_OUT)/sram_paths.txt
	@echo "sram-paths: wrote $(SRAM_PATHS_OUT)/sram_paths.txt"
