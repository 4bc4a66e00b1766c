# Grus-SMD build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := place

include tools/flow.mk
-include tb/bench.mk model/model.mk tools/poppy.mk
