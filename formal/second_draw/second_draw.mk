# Equivalence proofs of the survivors of the second mutant draw, run by hand

FD := build/formal_draw
DRAW_MUTATE = $(PYTHON) formal/second_draw/mutate_draw.py
DRAW_PROVE = TMPDIR=/tmp $(PYTHON) formal/prove.py
DRAW_TABLE = formal/second_draw/table_path.sby

.PHONY: formal-draw-take-read formal-draw-take-read-slow formal-draw-take-read-planted \
	formal-draw-ack-sync-reset formal-draw-ack-sync-planted formal-draw-request-late \
	formal-draw-take-read-ten formal-draw-ack-sync-reset-ten

# Table port with the register file, the read test of the take step stuck at 1
formal-draw-take-read:
	$(DRAW_MUTATE) take_read --source rtl --with formal/second_draw/table_path.sv --out $(FD)/take_read/rtl
	$(DRAW_PROVE) $(DRAW_TABLE) take_read --workdir $(FD)/take_read/proof --expect pass

# The same with clk_core allowed as slow as pclk. Released together with
# presetn, the core reset then ends after the APB side has left reset, and a
# request raised in that window lets the handshake slip by one command.
formal-draw-take-read-slow:
	$(DRAW_MUTATE) take_read --source rtl --with formal/second_draw/table_path.sv --out $(FD)/take_read/rtl
	$(DRAW_PROVE) $(DRAW_TABLE) take_read_slow --workdir $(FD)/take_read_slow/proof --expect fail

formal-draw-take-read-planted:
	$(DRAW_MUTATE) take_read_planted --source rtl --with formal/second_draw/table_path.sv --out $(FD)/take_read_planted/rtl
	$(DRAW_PROVE) $(DRAW_TABLE) take_read_planted --workdir $(FD)/take_read_planted/proof --expect fail

# The same pair, the acknowledge synchronizer of the register file without its reset
formal-draw-ack-sync-reset:
	$(DRAW_MUTATE) ack_sync_reset --source rtl --with formal/second_draw/table_path.sv --out $(FD)/ack_sync_reset/rtl
	$(DRAW_PROVE) $(DRAW_TABLE) ack_sync_reset --workdir $(FD)/ack_sync_reset/proof --expect pass

formal-draw-ack-sync-planted:
	$(DRAW_MUTATE) ack_sync_reset_planted --source rtl --with formal/second_draw/table_path.sv --out $(FD)/ack_sync_reset_planted/rtl
	$(DRAW_PROVE) $(DRAW_TABLE) ack_sync_reset_planted --workdir $(FD)/ack_sync_reset_planted/proof --expect fail

# The same pair, the first request of a table command held back; a
# counterexample is expected
formal-draw-request-late:
	$(DRAW_MUTATE) request_late --source rtl --with formal/second_draw/table_path.sv --out $(FD)/request_late/rtl
	$(DRAW_PROVE) $(DRAW_TABLE) request_late --workdir $(FD)/request_late/proof --expect fail

# Lane of the doubly patched copy. The lanes are instances of one module
# with the same connections, so a proof on the module holds for each lane.
.PHONY: formal-draw-lane-request-free formal-draw-lane-advance-high formal-draw-lane-advance-low

formal-draw-lane-request-free: $(LB)/rtl/files.f
	$(DRAW_MUTATE) lane_request_free --source $(LB)/rtl --out $(FD)/lane_request_free/rtl
	$(DRAW_PROVE) formal/second_draw/lane.sby lane_request_free --workdir $(FD)/lane_request_free/proof --expect pass

formal-draw-lane-advance-high: $(LB)/rtl/files.f
	$(DRAW_MUTATE) lane_advance_high --source $(LB)/rtl --out $(FD)/lane_advance_high/rtl
	$(DRAW_PROVE) formal/second_draw/lane.sby lane_advance_high --workdir $(FD)/lane_advance_high/proof --expect pass

formal-draw-lane-advance-low: $(LB)/rtl/files.f
	$(DRAW_MUTATE) lane_advance_low --source $(LB)/rtl --out $(FD)/lane_advance_low/rtl
	$(DRAW_PROVE) formal/second_draw/lane.sby lane_advance_low --workdir $(FD)/lane_advance_low/proof --expect fail

# Input stage behind the core reset synchronizer, sum_valid without its reset
.PHONY: formal-draw-sum-valid-reset formal-draw-sum-valid-planted

formal-draw-sum-valid-reset:
	$(DRAW_MUTATE) sum_valid_reset --source rtl --out $(FD)/sum_valid_reset/rtl
	$(DRAW_PROVE) formal/second_draw/input.sby sum_valid_reset --workdir $(FD)/sum_valid_reset/proof --expect pass

formal-draw-sum-valid-planted:
	$(DRAW_MUTATE) sum_valid_reset_planted --source rtl --out $(FD)/sum_valid_reset_planted/rtl
	$(DRAW_PROVE) formal/second_draw/input.sby sum_valid_reset_planted --workdir $(FD)/sum_valid_reset_planted/proof --expect fail

# Table path, input stage and one tracked table word, the issue step dropped
# from the bank enable; a counterexample is expected
.PHONY: formal-draw-issue-enable

formal-draw-issue-enable:
	$(DRAW_MUTATE) issue_enable --source rtl --with formal/second_draw/table_core.sv --out $(FD)/issue_enable/rtl
	$(DRAW_PROVE) formal/second_draw/bank.sby issue_enable --workdir $(FD)/issue_enable/proof --expect fail

# Table write and read against the same pair with fixed clocks and a
# scripted master, to read off the latency of each copy
.PHONY: formal-draw-request-latency

formal-draw-request-latency:
	$(DRAW_MUTATE) request_late --source rtl --with formal/second_draw/table_path.sv --out $(FD)/request_late/rtl
	$(DRAW_PROVE) formal/second_draw/latency.sby request_late --workdir $(FD)/request_latency/probe --expect fail
	$(PYTHON) formal/second_draw/trace_table.py --latency $(FD)/request_latency/probe/engine_0/trace.vcd

# The two proofs above with at least 10 clk_core edges in every pclk period,
# the ratio of the specified clocks (909 ps against 10 ns)
formal-draw-take-read-ten:
	$(DRAW_MUTATE) take_read --source rtl --with formal/second_draw/table_path.sv --out $(FD)/take_read/rtl
	$(DRAW_PROVE) $(DRAW_TABLE) take_read_ten --workdir $(FD)/take_read_ten/proof --expect pass

formal-draw-ack-sync-reset-ten:
	$(DRAW_MUTATE) ack_sync_reset --source rtl --with formal/second_draw/table_path.sv --out $(FD)/ack_sync_reset/rtl
	$(DRAW_PROVE) $(DRAW_TABLE) ack_sync_reset_ten --workdir $(FD)/ack_sync_reset_ten/proof --expect pass
