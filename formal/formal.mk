# Equivalence proofs of the surviving mutants, run by hand

FB := build/formal
MUTATE = $(PYTHON) formal/mutate.py
PROVE = TMPDIR=/tmp $(PYTHON) formal/prove.py

.PHONY: formal-step-take formal-step-take-planted formal-step-take-planted-ports formal-lane-advance \
	formal-lane-advance-strict formal-lane-advance-planted formal-answer-error formal-answer-error-planted

# Table port with the register file, step[0] stuck at 1 at the capture
formal-step-take:
	$(MUTATE) step_take --source rtl --with formal/step_take/table_path.sv --out $(FB)/step_take/rtl
	$(PROVE) formal/step_take/step_take.sby lemma --workdir $(FB)/step_take/lemma --expect pass
	$(PROVE) formal/step_take/step_take.sby proof --workdir $(FB)/step_take/proof --expect pass

formal-step-take-planted:
	$(MUTATE) step_take_planted --source rtl --with formal/step_take/table_path.sv --out $(FB)/step_take_planted/rtl
	$(PROVE) formal/step_take/step_take.sby planted --workdir $(FB)/step_take/planted --expect fail

# The same planted change found at the compared outputs alone, without the
# flop comparison, which takes about 25 minutes
formal-step-take-planted-ports:
	$(MUTATE) step_take_planted --source rtl --with formal/step_take/table_path.sv --out $(FB)/step_take_planted/rtl
	$(PROVE) formal/step_take/step_take.sby planted_ports --workdir $(FB)/step_take/planted_ports --expect fail

# Lane of the doubly patched copy, ~|request_bank stuck at 1 in advance
formal-lane-advance: $(LB)/rtl/files.f
	$(MUTATE) lane_advance --source $(LB)/rtl --out $(FB)/lane_advance/rtl
	$(PROVE) formal/lane_advance/lane_advance.sby proof --workdir $(FB)/lane_advance/proof --expect pass

# The same lane with every output compared in every step, which fails at a
# reset edge that meets a request waiting for its grant
formal-lane-advance-strict: $(LB)/rtl/files.f
	$(MUTATE) lane_advance --source $(LB)/rtl --out $(FB)/lane_advance/rtl
	$(PROVE) formal/lane_advance/lane_advance.sby strict --workdir $(FB)/lane_advance/strict --expect fail

formal-lane-advance-planted: $(LB)/rtl/files.f
	$(MUTATE) lane_advance_planted --source $(LB)/rtl --out $(FB)/lane_advance_planted/rtl
	$(PROVE) formal/lane_advance/lane_advance.sby planted --workdir $(FB)/lane_advance/planted --expect fail

# Table port, register file and input stage, answer_error stuck at 0. The
# mutant changes PSLVERR, and the search finds a port sequence that shows it.
formal-answer-error:
	$(MUTATE) answer_error --source rtl --with formal/answer_error/table_core.sv --out $(FB)/answer_error/rtl
	$(PROVE) formal/answer_error/answer_error.sby trace --workdir $(FB)/answer_error/trace --expect fail
	$(PYTHON) formal/trace_ports.py $(FB)/answer_error/trace/engine_0/trace.vcd

formal-answer-error-planted:
	$(MUTATE) answer_error_planted --source rtl --with formal/answer_error/table_core.sv --out $(FB)/answer_error_planted/rtl
	$(PROVE) formal/answer_error/answer_error.sby planted --workdir $(FB)/answer_error/planted --expect fail
