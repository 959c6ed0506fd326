# Elver-FPC build

SHELL := /bin/bash
.DEFAULT_GOAL := help
-include flow/flow.mk
-include flow/top.mk
-include flow/checks.mk
-include flow/scan_sim.mk
-include flow/flat_timing.mk
-include flow/handoff.mk

.PHONY: help model-test cases bench lint early-tile early-top signoff fourstate

help:
	@echo "make cases       regenerate tests/cases from the reference model"
	@echo "make tile-place  tile flow through detailed placement"
	@echo "make top-place   top flow through detailed placement"
	@echo "make signoff     every level to GDS, sign-off and the project's own checks"

# Reference model
model-test:
	python3 -m pytest -q tests/test_model.py tests/test_model_clear.py

cases:
	python3 model/gen_cases.py tests/cases

# RTL lint
lint:
	verilator --lint-only -Wall --top-module fpc_top $(shell python3 -c 'import json; print(" ".join(json.load(open("designs/fpc_top.json"))["files"]))')

# Four-state simulation of the top's RTL
fourstate:
	bash scripts/fourstate.sh

# Sign-off function checks
bench:
	signoff run signoff/fpc_top.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci_function

# Early checks on each level
early-tile: tile-place
	signoff run signoff/fpc_tile.toml --early build/fpc_tile/3_place.odb

early-top: top-synth
	signoff run signoff/fpc_top.toml --early build/fpc_top/1_synth.v


# Every level from the sources to GDS, then sign-off and the project's own checks
# The steps run from a clean environment, since the kit's settings append to exported variables.
# SIGNOFF_RECORD=1 has each level's sign-off write its figures to runs/signoff.csv, after a
# change that moves them.
signoff:
	env -i PATH="$$PATH" HOME="$$HOME" $(if $(PDK_ROOT),PDK_ROOT=$(PDK_ROOT)) $(if $(SIGNOFF_RECORD),SIGNOFF_RECORD=$(SIGNOFF_RECORD)) \
	  bash scripts/signoff.sh
