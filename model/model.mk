# Reference model targets

MODEL_ROOT := $(patsubst %/,%,$(dir $(patsubst %/,%,$(dir $(abspath $(lastword $(MAKEFILE_LIST)))))))
MODEL_BUILD := $(MODEL_ROOT)/build/model
MODEL_PYTHON ?= python3
MODEL_SEED ?= 1

.PHONY: model-test model-search model-tables

model-test:
	cd $(MODEL_ROOT) && $(MODEL_PYTHON) -m pytest -v tests/model

# Run the occupancy search and refresh the worst stream that the testbench replays.
model-search: SHELL := /bin/bash
model-search:
	mkdir -p $(MODEL_BUILD)
	set -o pipefail; cd $(MODEL_ROOT) && $(MODEL_PYTHON) -m model.search_occupancy --seed $(MODEL_SEED) --workers 2 \
		--output $(MODEL_BUILD)/search_occupancy.json \
		--worst-stream tests/cases/model_worst_stream.memh \
		2>&1 | tee $(MODEL_BUILD)/search_occupancy.log

model-tables:
	cd $(MODEL_ROOT) && $(MODEL_PYTHON) -m model.smd_model images $(MODEL_BUILD)/tables
