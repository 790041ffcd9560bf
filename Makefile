# polar_decoder: function, flow and sign-off entry points, run from the project root.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/polar_decoder.toml

.PHONY: ci model fourstate bench bench-mutants place early check cases clean

# What CI runs on every landing
ci: model fourstate bench-mutants place check early

# Reference model tests
model:
	python3 -m pytest -q model

# Four-state simulation after reset (Icarus)
fourstate:
	bash tests/fourstate/run.sh

# Bench on the RTL
bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out build/signoff_bench

# Bench, coverage and mutants
bench-mutants:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function

# Flow through global placement
place:
	$(MAKE) -f flow/Makefile place report

# Floorplan and scan targets on the placed design
check:
	$(MAKE) -f flow/Makefile check

# Constraints and taps in every mode, on the placed design
early:
	$(MAKE) -f flow/Makefile early

# Bench vectors from the reference model
cases:
	python3 tests/cases/make_cases.py

clean:
	rm -rf build/flow build/signoff_*
