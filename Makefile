# bearing-prach build and check targets

SHELL := /bin/bash
CONFIG := signoff/bearing_prach.toml
JOBS ?= 8

.PHONY: all ci cases cases-check model-test bench mutants coverage early signoff clean

all: bench

# Regenerate the testbench cases from the reference model
cases:
	python3 model/generate_cases.py

# Hold the committed cases to their generator
cases-check:
	python3 model/generate_cases.py --check

# Run the model's own tests
model-test:
	python3 tests/model/test_model.py

# Lock, design description and every testbench run on the RTL
bench:
	signoff run $(CONFIG) --only lock,design,bench -j $(JOBS) --out build/signoff/bench

# Error-injection runs of the testbench
mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

# Line and branch coverage of the testbench
coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# What runs on every landing
ci: cases-check model-test bench power-check crossing-test coverage mutants ci-flow

clean:
	rm -rf build/signoff build/flow build/synth

# Synthesis, layout and the project's own checks
include flow/flow.mk eco/eco.mk $(wildcard tools/*.mk)
