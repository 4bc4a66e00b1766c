# Scan shift simulation of the layout netlist

SCAN_DIR := $(B)/scan
SCAN_NETLIST ?= $(FINAL).v
SCAN_CHAINS ?= $(B)/scan_stitch/chains.rpt
SCAN_SEED ?= 1
SCAN_JOBS ?= 4
VERILATOR ?= verilator
SCAN_MODELS := tb/models/ICGx1_ASAP7_75t_L.sv tb/models/fakeram_256x64.sv

.PHONY: scan-sim

# The LVT cells have no Verilog models in the kit, so every cell of the
# netlist gets one built from its Liberty functions.
scan-sim: $(SCAN_NETLIST) $(SCAN_CHAINS) tb/scan/scan_tb.sv tb/scan/cell_models.py
	@rm -rf $(SCAN_DIR) && mkdir -p $(SCAN_DIR)
	@echo "scan: models of the cells of $(SCAN_NETLIST)"
	$(PYTHON) tb/scan/cell_models.py --netlist $(SCAN_NETLIST) $(addprefix --liberty ,$(SLOW_LIBS)) \
		$(addprefix --model ,$(SCAN_MODELS)) --out $(SCAN_DIR)/cells.v
	@echo "scan: building the simulation"
	$(VERILATOR) --binary --timing -j $(SCAN_JOBS) --x-initial unique --x-assign unique \
		-Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --top-module scan_tb -Mdir $(SCAN_DIR)/obj -o scan_sim \
		$(SCAN_DIR)/cells.v $(SCAN_MODELS) $(SCAN_NETLIST) tb/scan/scan_tb.sv > $(SCAN_DIR)/build.log 2>&1 \
		|| { tail -20 $(SCAN_DIR)/build.log; exit 1; }
	@echo "scan: shifting through the chains of $(SCAN_CHAINS)"
	$(SCAN_DIR)/obj/scan_sim +chain_lengths=$$(awk '/^chain [0-9]+ / { printf "%s%d", $$2 ? "," : "", $$4 }' $(SCAN_CHAINS)) \
		+verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) 2>&1 | tee $(SCAN_DIR)/scan.log
	@grep -q "^scan: PASS" $(SCAN_DIR)/scan.log
