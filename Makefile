# polar_decoder: function, flow and sign-off entry points, run from the project root.

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
export TMPDIR ?= /tmp

SIGNOFF_CONFIG := signoff/polar_decoder.toml

.PHONY: ci ci-function ci-flow model fourstate bench bench-mutants place early check cases clean

# What CI runs on every landing: the function checks beside the flow, which takes longest
ci:
	$(MAKE) --no-print-directory -j2 --output-sync=target ci-function ci-flow

ci-function: model fourstate bench-mutants

ci-flow: place
	$(MAKE) --no-print-directory check
	$(MAKE) --no-print-directory early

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
	$(MAKE) -f flow/Makefile place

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
	rm -rf build/flow build/signoff_* build/signoff

# Full sign-off: every flow stage from synthesis to GDS (each keyed on its inputs' content, so
# a clean checkout rebuilds them all), then the sign-off command in both modes and the own
# checks. Eight threads throughout, so that a rebuild repeats exactly. The sign-off verdict
# and the own checks both decide the exit status, and every one of them runs.
# make signoff SIGNOFF_FLAGS=--record writes the run's figures to runs/signoff.csv.
SIGNOFF_CORES := 8
SIGNOFF_FLAGS ?=
.PHONY: layout signoff

layout:
	$(MAKE) -f flow/Makefile place check final eco

signoff: layout
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) --out build/signoff/polar_decoder || status=1; \
	$(MAKE) --no-print-directory own-checks SCAN_ODB=$(FINAL_RESULTS)/6_final.odb CLOCK_ODB=$(FINAL_RESULTS)/6_final.odb || status=1; \
	$(MAKE) --no-print-directory views || status=1; \
	exit $$status

# Own checks that the sign-off command does not make (see scripts/README.rst)
OWN_RESULTS := build/flow/results/asap7/polar_decoder/base
# The routed database after the ECO stage, which make layout ends with
FINAL_RESULTS := build/flow/results/asap7/polar_decoder/eco
SCAN_ODB ?= $(OWN_RESULTS)/3_place.odb
CLOCK_ODB ?= $(OWN_RESULTS)/4_cts.odb
ROUTED_ODB ?= $(FINAL_RESULTS)/6_final.odb
CHECK_ODB ?= $(FINAL_RESULTS)/6_final.odb

.PHONY: scan-shift clock-report clock-layers vt-share utilization own-checks

# Scan shift through all nine chains of the placed netlist (Icarus)
scan-shift:
	python3 scripts/scan_shift/run.py --odb $(SCAN_ODB)

# Clock insertion and skew at SS with the aging derate
clock-report:
	CLOCK_ODB=$(CLOCK_ODB) timeout 1800 openroad -no_init -threads 4 -exit scripts/clock_report.tcl

# Clock wire by layer, no trunk below M6 outside pin access
clock-layers:
	timeout 1800 python3 scripts/clock_layers.py --odb $(ROUTED_ODB)

# SLVT share of the standard cells
vt-share:
	timeout 1800 python3 scripts/vt_share.py --odb $(CHECK_ODB)

# Starting utilization by the architecture's definition (synthesized cells and macros over the
# core), then the floorplan with the scan flops, then the figure of the given database
utilization:
	status=0; \
	timeout 1800 python3 scripts/utilization.py --odb $(OWN_RESULTS)/2_floorplan.odb --synth $(OWN_RESULTS)/1_synth.odb --expect 48 || status=1; \
	timeout 1800 python3 scripts/utilization.py --odb $(OWN_RESULTS)/2_floorplan.odb || status=1; \
	timeout 1800 python3 scripts/utilization.py --odb $(CHECK_ODB) || status=1; \
	exit $$status

# Every own check runs, and the target fails when one of them failed
own-checks:
	status=0; \
	for check in scan-shift fourstate clock-report clock-layers vt-share utilization; do \
		$(MAKE) --no-print-directory $$check || status=1; \
	done; \
	exit $$status

# Sign-off's drc on more of the die: the check runs the deck on a fifth of the 10 um windows,
# drawn by its seed. drc-seeds runs it alone once a seed, each run in a folder of its own, and
# drc-coverage counts the distinct windows over those runs and the full sign-off run
# (scripts/drc_coverage.py, under $PYTHON_EXE, whose Python has the klayout module).
# drc-coverage-case gives it a run whose report notes windows that its folder lacks, which it
# must fail.
DRC_SEEDS ?= 1 2 3 4 5
DRC_CORES ?= 4
.PHONY: drc-seeds drc-coverage drc-coverage-case
drc-seeds:
	for seed in $(DRC_SEEDS); do \
		signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(DRC_CORES) --out build/signoff_drc_$$seed; \
	done

drc-coverage:
	$${PYTHON_EXE:?PYTHON_EXE names the Python with the klayout module} scripts/drc_coverage.py \
		build/signoff/polar_decoder $(foreach seed,$(DRC_SEEDS),build/signoff_drc_$(seed))

drc-coverage-case:
	! $${PYTHON_EXE:?PYTHON_EXE names the Python with the klayout module} scripts/drc_coverage.py \
		tests/cases/drc_coverage_short

# Hand-off views of the routed block for the modem top, in build/views:
# GDS, abstract LEF, netlists, SPEF, constraints of both modes and timing models at SS, TT
# and FF, then their check. Two threads, one OpenROAD session at a time.
FLOW_HOME ?= /opt/orfs/flow
VIEWS := build/views
VIEWS_SOURCE := $(FINAL_RESULTS)
VIEWS_ORFS = env VIEWS_DIR=$(CURDIR)/$(VIEWS) VIEWS_SOURCE=$(CURDIR)/$(VIEWS_SOURCE) \
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/backend.mk \
	FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(CURDIR)/build/flow FLOW_BUILD=$(CURDIR)/build/flow \
	FLOW_VARIANT=views NUM_CORES=2
.PHONY: views check-views check-views-case

views:
	for file in 6_final.odb 6_final.spef 6_final.gds; do \
		test -s $(VIEWS_SOURCE)/$$file || { echo "views: no $(VIEWS_SOURCE)/$$file"; exit 1; }; \
	done
	rm -rf $(VIEWS) && mkdir -p $(VIEWS)/work
	cp $(VIEWS_SOURCE)/6_final.gds $(VIEWS)/polar_decoder.gds
	cp $(VIEWS_SOURCE)/6_final.spef $(VIEWS)/polar_decoder_ss.spef
	ln -f $(VIEWS)/polar_decoder_ss.spef $(VIEWS)/polar_decoder_tt.spef
	ln -f $(VIEWS)/polar_decoder_ss.spef $(VIEWS)/polar_decoder_ff.spef
	python3 scripts/views/views.py spef --spef $(VIEWS_SOURCE)/6_final.spef --out $(VIEWS)/work/outputs.spef
	timeout 1800 $(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/views/block.tcl RUN_LOG_NAME_STEM=views_block run
	for corner in ss tt ff; do \
		VIEWS_CORNER=$$corner timeout 1800 $(VIEWS_ORFS) RUN_SCRIPT=$(CURDIR)/scripts/views/model.tcl \
			RUN_LOG_NAME_STEM=views_model_$$corner run; \
		python3 scripts/views/views.py liberty --corner $$corner --dir $(VIEWS); \
	done
	python3 scripts/views/views.py manifest --dir $(VIEWS) --source $(VIEWS_SOURCE)
	$(MAKE) --no-print-directory check-views

# The views read back into OpenROAD, against the routed block
check-views:
	python3 scripts/check_views.py --views $(VIEWS) --source $(VIEWS_SOURCE)

# The same check on a model with one arc skewed (tests/cases), which it must fail
check-views-case:
	python3 scripts/check_views.py --views $(VIEWS) --source $(VIEWS_SOURCE) \
		--case tests/cases/views_skewed_arc.json --expect-fail
