# bearing-prach build and check targets

SHELL := /bin/bash
CONFIG := signoff/bearing_prach.toml
JOBS ?= 8

.PHONY: all ci cases cases-check model-test bench bench-cpc4 mutants coverage early signoff clean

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

# Every testbench run at 4 chips per cycle, on a copy of the top and cases written under build/
bench-cpc4:
	python3 scripts/bench_width.py --chips-per-cycle 4 --directory build/cpc4 --cases build/cases/cpc4
	signoff run build/cpc4/bearing_prach.toml --only design,bench -j $(JOBS) --out build/signoff/bench-cpc4

# Error-injection runs of the testbench
mutants:
	signoff run $(CONFIG) --only mutants -j $(JOBS) --out build/signoff/mutants

# Line and branch coverage of the testbench
coverage:
	signoff run $(CONFIG) --only coverage -j $(JOBS) --out build/signoff/coverage

# What runs on every landing
ci: cases-check model-test bench bench-cpc4 power-check crossing-test coverage mutants ci-flow

clean:
	rm -rf build/signoff build/flow build/synth

# Synthesis, layout and the project's own checks
# Release 2.2's metal-only ECO (eco/, tools/eco.mk, tools/eco_route.tcl, signoff/bearing_prach_eco.toml) ran at
# commit f22893b on release 2.1's layout; the status page is now in the RTL, so those files are not part of the build.
include flow/flow.mk $(filter-out tools/eco.mk,$(wildcard tools/*.mk))
