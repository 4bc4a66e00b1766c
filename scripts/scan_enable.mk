# Scan enable timing in shift on sign-off's parasitics

# SCAN_ENABLE_RUN is a sign-off run folder, and SCAN_ENABLE_DEF the DEF that
# it judged, named as its configuration names it. SCAN_ENABLE_FLOW is the
# folder whose settings give the libraries, LEFs and sign-off SDC.
SCAN_ENABLE_DEF ?= build/pd/final/smd_slice.def
SCAN_ENABLE_RUN ?= build/signoff/smd_slice_lp
SCAN_ENABLE_OUT ?= build/scan_enable
SCAN_ENABLE_FLOW ?= flow_pd
SCAN_ENABLE_PERIOD_NS ?= 10
SCAN_ENABLE_THREADS ?= 2
SCAN_ENABLE_CORNERS := SS FF

# A shift period that no SE pin can meet, for the planted fault
SCAN_ENABLE_FAULT_PERIOD_NS ?= 0.5
SCAN_ENABLE_FAULT_OUT ?= $(SCAN_ENABLE_OUT)/fault

.PHONY: scan-enable scan-enable-fault

# Time each corner in a session of its own, count the SE cells of the DEF,
# join the tables, then judge the report
scan-enable:
	@test -n "$(PNR)" || { echo "scan-enable: PNR is not set, so the router's make include is missing"; exit 1; }
	@test -s $(SCAN_ENABLE_DEF) || { echo "scan-enable: $(SCAN_ENABLE_DEF) is missing"; exit 1; }
	@mkdir -p $(SCAN_ENABLE_OUT) && cd $(SCAN_ENABLE_OUT) && rm -f scan_enable.txt summary.txt netlist.txt \
	  $(foreach corner,$(SCAN_ENABLE_CORNERS),$(corner).txt $(corner).log)
	@for corner in $(SCAN_ENABLE_CORNERS); do \
	  spef=$$($(PYTHON) scripts/signoff_parasitics.py --report $(SCAN_ENABLE_RUN)/report.json \
	    --def $(SCAN_ENABLE_DEF) --corner $$corner --require) || exit 1; \
	  echo "scan-enable: $$corner on $$spef, shift period $(SCAN_ENABLE_PERIOD_NS) ns"; \
	  start=$$(date +%s); \
	  SCAN_ENABLE_CORNER=$$corner SCAN_ENABLE_DEF=$(SCAN_ENABLE_DEF) SCAN_ENABLE_SPEF=$$spef \
	    SCAN_ENABLE_OUT=$(SCAN_ENABLE_OUT)/$$corner.txt SCAN_ENABLE_FLOW=$(SCAN_ENABLE_FLOW) \
	    SCAN_ENABLE_PERIOD_NS=$(SCAN_ENABLE_PERIOD_NS) SCAN_ENABLE_THREADS=$(SCAN_ENABLE_THREADS) \
	    $(PNR) -exit scripts/scan_enable.tcl > $(SCAN_ENABLE_OUT)/$$corner.log 2>&1 \
	    || { log=$(SCAN_ENABLE_OUT)/$$corner.log; \
	         if grep -q '^Error' $$log; then sed -n '/^Error/,$$p' $$log | head -8; else tail -5 $$log; fi; \
	         echo "scan-enable: the $$corner session stopped ($$log)"; exit 1; }; \
	  test -s $(SCAN_ENABLE_OUT)/$$corner.txt || { echo "scan-enable: no $$corner table"; exit 1; }; \
	  grep '^scan_enable:' $(SCAN_ENABLE_OUT)/$$corner.log; \
	  echo "scan-enable: $$corner took $$(( $$(date +%s) - start )) s"; \
	done
	@awk '/^COMPONENTS / { inside = 1; next } /^END COMPONENTS/ { inside = 0 } \
	  inside && /^ *- / { count[$$3]++ } END { for (master in count) print master, count[master] }' \
	  $(SCAN_ENABLE_DEF) > $(SCAN_ENABLE_OUT)/netlist.txt
	@test -s $(SCAN_ENABLE_OUT)/netlist.txt || { echo "scan-enable: no component in $(SCAN_ENABLE_DEF)"; exit 1; }
	@{ echo "Scan enable timing of $(SCAN_ENABLE_DEF), SHA-256 $$(sha256sum $(SCAN_ENABLE_DEF) | cut -c1-8)," \
	    "on the parasitics of $(SCAN_ENABLE_RUN)"; \
	  for corner in $(SCAN_ENABLE_CORNERS); do echo; cat $(SCAN_ENABLE_OUT)/$$corner.txt; done; } \
	  > $(SCAN_ENABLE_OUT)/scan_enable.txt
	@status=0; \
	awk -v corners="$(SCAN_ENABLE_CORNERS)" -v summary=$(SCAN_ENABLE_OUT)/summary.txt ' \
	  function fail(message) { if (++failed <= 20) print "scan-enable: " message } \
	  function number(text) { return text ~ /^[-+]?[0-9]+(\.[0-9]+)?$$/ } \
	  FNR == NR { def[$$1] = $$2; next } \
	  FNR == 1 { if ($$0 !~ /^Scan enable timing of [^ ]+, SHA-256 [0-9a-f]+, on the parasitics of [^ ]+$$/) \
	               fail("the heading is not one of this report: " $$0); next } \
	  /^$$/ { next } \
	  /^== [A-Z]+: / { corner = substr($$2, 1, length($$2) - 1); sections[corner]++; table = ""; next } \
	  corner == "" { fail("line " FNR " stands before any corner: " $$0); next } \
	  $$0 == "SE pins by cell type, in the netlist and timed" { table = "pins"; next } \
	  $$0 == "Worst by clock and kind" { table = "worst"; next } \
	  table == "pins" && $$0 ~ /^Cell +Pin +Kind +Netlist +Pins +Setup +Hold +Clocks$$/ { next } \
	  table == "worst" && $$0 ~ /^Clock +Kind +Pins +Failing +Latest +Earliest +Slew +Setup +Hold +Setup_at +Hold_at$$/ { next } \
	  table == "pins" && NF == 8 && $$4 ~ /^[0-9]+$$/ && $$5 ~ /^[0-9]+$$/ && $$6 ~ /^[0-9]+$$/ && $$7 ~ /^[0-9]+$$/ \
	    && $$8 ~ /^[A-Za-z0-9_+]+=[0-9]+(,[A-Za-z0-9_+]+=[0-9]+)*$$/ { \
	    types[corner]++; listed[corner, $$1] += $$4; found[corner] += $$5; \
	    if ($$3 != "scan_flop" && $$3 != "clock_gate") fail(corner ": " $$1 "/" $$2 " is neither a scan flop nor a clock gate"); \
	    if ($$4 != $$5 || $$5 != $$6 || $$5 != $$7) \
	      fail(corner ": " $$1 "/" $$2 ": " $$4 " in the netlist, " $$5 " found, " $$6 " with a setup slack, " $$7 " with a hold slack"); \
	    if ($$8 ~ /none|[+]/) fail(corner ": " $$1 "/" $$2 " has pins clocked by no clock or by several: " $$8); \
	    next } \
	  /^Tree: scan_en reaches [0-9]+ of [0-9]+ SE pins through [0-9]+ buffers and [0-9]+ inverters, at most [0-9]+ cells deep, [0-9]+ inverted, [0-9]+ other loads$$/ { \
	    trees[corner]++; \
	    if ($$4 != $$6) fail(corner ": scan_en reaches only " $$4 " of " $$6 " SE pins through buffers and inverters"); \
	    if ($$20 != 0) fail(corner ": " $$20 " SE pins see scan_en inverted"); \
	    next } \
	  table == "worst" && NF == 11 && $$3 ~ /^[0-9]+$$/ && $$4 ~ /^[0-9]+$$/ && number($$5) && number($$6) && number($$7) \
	    && $$8 ~ /^[-+]/ && number($$8) && $$9 ~ /^[-+]/ && number($$9) { \
	    key = $$1 " " $$2; \
	    if (!((corner, key) in pins)) { groups[corner]++; order[corner, groups[corner]] = key } \
	    pins[corner, key] = $$3; latest[corner, key] = $$5; earliest[corner, key] = $$6; slew[corner, key] = $$7; \
	    setup[corner, key] = $$8; hold[corner, key] = $$9; \
	    if ($$8 < 0) fail("negative setup slack at " corner ": " key ", " $$8 " ps at " $$10 ", " $$4 " pins failing"); \
	    if ($$9 < 0) fail("negative hold slack at " corner ": " key ", " $$9 " ps at " $$11 ", " $$4 " pins failing"); \
	    if ($$4 > 0 && $$8 >= 0 && $$9 >= 0) fail(corner ": " key " counts " $$4 " failing pins with no negative worst slack"); \
	    next } \
	  /^Untimed: [^ ]+ (setup|hold)$$/ { fail(corner ": no " $$3 " check reaches " $$2); next } \
	  /^Other load: [^ ]+$$/ { next } \
	  /^Total: [0-9]+ SE pins at [A-Z]+, / { totals[corner] = $$2; next } \
	  { fail("cannot parse line " FNR ": " $$0) } \
	  END { \
	    count = split(corners, list, " "); \
	    for (i = 1; i <= count; i++) { \
	      c = list[i]; \
	      if (!(c in sections)) { fail("no " c " section"); continue } \
	      if (sections[c] > 1) fail(sections[c] " sections for " c); \
	      if (!types[c]) fail("no pin table at " c); \
	      if (!trees[c]) fail("no scan_en tree at " c); \
	      if (!groups[c]) fail("no worst slack at " c); \
	      if (!(c in totals)) fail("no total at " c); \
	      else if (totals[c] != found[c]) fail(c ": the total names " totals[c] " SE pins, the table " found[c]); \
	      if (found[c] != found[list[1]]) fail(c " finds " found[c] " SE pins, " list[1] " " found[list[1]]); \
	      for (master in def) if (master ~ /^(SDF|ICG)/ && listed[c, master] != def[master]) \
	        fail(c ": the DEF has " def[master] " " master ", the table " listed[c, master] + 0); \
	      for (pair in listed) { split(pair, part, SUBSEP); \
	        in_def = (part[2] in def) ? def[part[2]] : 0; \
	        if (part[1] == c && in_def != listed[pair]) fail(c ": the table has " listed[pair] " " part[2] ", the DEF " in_def) } \
	    } \
	    first = list[1]; last = list[count]; \
	    printf "Summary: setup at %s, hold at %s, times in ps\n", first, last > summary; \
	    printf "%-9s %-11s %6s %10s %8s %10s %11s %9s\n", "Clock", "Kind", "Pins", "Latest_" first, "Slew_" first, \
	      "Setup_" first, "Earliest_" last, "Hold_" last > summary; \
	    for (g = 1; g <= groups[first]; g++) { key = order[first, g]; split(key, part, " "); \
	      printf "%-9s %-11s %6d %10.1f %8.1f %+10.1f %11.1f %+9.1f\n", part[1], part[2], pins[first, key], latest[first, key], \
	        slew[first, key], setup[first, key], earliest[last, key], hold[last, key] > summary } \
	    if (failed) { print "scan-enable: FAIL, " failed (failed == 1 ? " problem" : " problems") " in the report"; exit 1 } \
	    print "scan-enable: " found[first] " SE pins at " corners ", each with a setup and a hold slack, none negative" }' \
	  $(SCAN_ENABLE_OUT)/netlist.txt $(SCAN_ENABLE_OUT)/scan_enable.txt || status=1; \
	{ head -1 $(SCAN_ENABLE_OUT)/scan_enable.txt; echo; cat $(SCAN_ENABLE_OUT)/summary.txt 2>/dev/null; \
	  tail -n +2 $(SCAN_ENABLE_OUT)/scan_enable.txt; } > $(SCAN_ENABLE_OUT)/scan_enable.txt.new \
	  && mv $(SCAN_ENABLE_OUT)/scan_enable.txt.new $(SCAN_ENABLE_OUT)/scan_enable.txt; \
	echo "scan-enable: wrote $(SCAN_ENABLE_OUT)/scan_enable.txt"; \
	exit $$status

# Plant a shift period that setup cannot meet, and expect the report to fail
# on it
scan-enable-fault:
	@mkdir -p $(SCAN_ENABLE_FAULT_OUT)
	@echo "scan-enable-fault: shift period $(SCAN_ENABLE_FAULT_PERIOD_NS) ns in $(SCAN_ENABLE_FAULT_OUT)"
	@if $(MAKE) --no-print-directory scan-enable SCAN_ENABLE_PERIOD_NS=$(SCAN_ENABLE_FAULT_PERIOD_NS) \
	    SCAN_ENABLE_OUT=$(SCAN_ENABLE_FAULT_OUT) > $(SCAN_ENABLE_FAULT_OUT)/make.log 2>&1; then \
	  cat $(SCAN_ENABLE_FAULT_OUT)/make.log; \
	  echo "scan-enable-fault: FAIL, the report passed a shift period of $(SCAN_ENABLE_FAULT_PERIOD_NS) ns"; exit 1; \
	fi
	@grep '^scan-enable: ' $(SCAN_ENABLE_FAULT_OUT)/make.log | tail -8
	@grep -q '^scan-enable: negative setup slack at SS: ' $(SCAN_ENABLE_FAULT_OUT)/make.log \
	  || { echo "scan-enable-fault: FAIL, the report failed, but not on setup at SS"; exit 1; }
	@echo "scan-enable-fault: caught, the report fails on setup at a shift period of $(SCAN_ENABLE_FAULT_PERIOD_NS) ns"
