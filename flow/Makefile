# polar_decoder physical flow up to placement, on ORFS.
# Run from the project root: make -f flow/Makefile [settings|synth|floorplan|gp|place|image|congestion|check|early]
# Each stage is keyed on the content hash of its inputs (build/flow/keys), not on file dates.

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
FLOW_HOME ?= /opt/orfs/flow
BUILD ?= $(ROOT)/build/flow
DESIGN_JSON ?= $(ROOT)/design.json
ABC_AREA ?= 0
override NUM_CORES := 8

SETTINGS := $(BUILD)/settings
KEYS := $(BUILD)/keys
RESULTS := $(BUILD)/results/asap7/polar_decoder/base
LOGS := $(BUILD)/logs/asap7/polar_decoder/base
REPORTS := $(BUILD)/reports
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
KEY = python3 $(ROOT)/flow/stage_key.py
RTL = $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(DESIGN_JSON))

# The platform overwrites DONT_USE_CELLS, so it goes on the command line. The stock flow runs
# one step at a time (-j1): its do- steps name no prerequisites, and CI runs this flow beside
# the function checks under make -j2.
ORFS = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/config.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) \
	FLOW_BUILD=$(BUILD) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES) ABC_AREA=$(ABC_AREA) \
	DONT_USE_CELLS="$$(sed -n 's/^export DONT_USE_CELLS = //p' $(SETTINGS)/grade2.mk)"
OPENROAD = openroad -no_init -threads $(NUM_CORES) -exit
OPENROAD_PYTHON = openroad -python -threads $(NUM_CORES) -exit
FLOW_ENV = env FLOW_HOME=$(FLOW_HOME) FLOW_BUILD=$(BUILD) RESULTS_DIR=$(RESULTS) REPORTS_DIR=$(REPORTS) \
	PROJECT_ROOT=$(ROOT) GRADE2_TCL=$(SETTINGS)/grade2.tcl GRADE2_SETTINGS=$(SETTINGS)/grade2.json

.PHONY: all settings synth floorplan gp place image congestion check early clean FORCE
all: place check

# Grade-2 settings from the installed kit
settings: $(SETTINGS)/grade2.mk

$(KEYS)/settings.key: FORCE
	@$(KEY) $@ $(ROOT)/scripts/grade2_settings.py $(DESIGN_JSON) $(PLATFORM_DIR)/config.mk \
		$(wildcard $(PLATFORM_DIR)/lef/asap7_tech_*.lef $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_*VT_SS_*.lib \
		$(PLATFORM_DIR)/lef/fakeram_256x128.lef $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib) --

$(SETTINGS)/grade2.mk: $(KEYS)/settings.key
	python3 $(ROOT)/scripts/grade2_settings.py --out $(SETTINGS) --design $(DESIGN_JSON)

# Synthesis, then the netlist with the canonical SDC
synth: $(RESULTS)/1_synth.odb

$(KEYS)/yosys.key: $(SETTINGS)/grade2.mk FORCE
	@cd $(ROOT) && $(KEY) $@ $(RTL) flow/config.mk $(SETTINGS)/grade2.mk -- ABC_AREA=$(ABC_AREA)

$(RESULTS)/1_2_yosys.v: $(KEYS)/yosys.key
	rm -f $(RESULTS)/clock_period.txt
	$(ORFS) do-yosys-canonicalize do-yosys

$(KEYS)/synth.key: $(RESULTS)/1_2_yosys.v FORCE
	@cd $(ROOT) && $(KEY) $@ $(RESULTS)/1_2_yosys.v constraints/func.sdc --

$(RESULTS)/1_synth.odb: $(KEYS)/synth.key
	cp $(ROOT)/constraints/func.sdc $(RESULTS)/1_2_yosys.sdc
	$(ORFS) do-1_synth

# Floorplan: size, scan swap, macros and pins, taps, power grid
floorplan: $(RESULTS)/2_floorplan.odb

$(KEYS)/floorplan.key: $(RESULTS)/1_synth.odb FORCE
	@cd $(ROOT) && $(KEY) $@ $(RESULTS)/1_synth.odb $(RESULTS)/1_synth.sdc flow/config.mk flow/floorplan.py \
		flow/scan_swap.tcl flow/pdn.tcl $(SETTINGS)/grade2.mk --

$(RESULTS)/2_floorplan.odb: $(KEYS)/floorplan.key
	mkdir -p $(BUILD)/floorplan $(LOGS)
	$(FLOW_ENV) $(OPENROAD_PYTHON) $(ROOT)/flow/floorplan.py size 2>&1 | tee $(LOGS)/2_0_floorplan_size.log
	$(ORFS) do-2_1_floorplan
	$(FLOW_ENV) $(OPENROAD_PYTHON) $(ROOT)/flow/floorplan.py place 2>&1 | tee $(LOGS)/2_2_floorplan_macro.log
	$(ORFS) do-2_3_floorplan_tapcell do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc

# Global placement with scan stitching by location, then repair and legalization
gp: $(RESULTS)/3_place.odb

$(KEYS)/place.key: $(RESULTS)/2_floorplan.odb FORCE
	@cd $(ROOT) && $(KEY) $@ $(RESULTS)/2_floorplan.odb $(RESULTS)/2_floorplan.sdc flow/config.mk \
		flow/scan_stitch.tcl flow/supplies.tcl --

# Pins are placed by the floorplan, so the ORFS pin placement step is skipped.
$(RESULTS)/3_place.odb: $(KEYS)/place.key
	$(ORFS) do-3_1_place_gp_skip_io
	cp $(RESULTS)/3_1_place_gp_skip_io.odb $(RESULTS)/3_2_place_iop.odb
	$(ORFS) do-3_3_place_gp do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The placed design's audit, which fails the flow, and its timing and area report
place: $(REPORTS)/placed.txt

$(KEYS)/placed.key: $(RESULTS)/3_place.odb FORCE
	@cd $(ROOT) && $(KEY) $@ $(RESULTS)/3_place.odb flow/report_placed.tcl constraints/func.sdc --

$(REPORTS)/placed.txt: $(KEYS)/placed.key
	mkdir -p $(REPORTS)
	$(FLOW_ENV) $(OPENROAD) $(ROOT)/flow/report_placed.tcl 2>&1 | tee $(REPORTS)/placed.log
	mv $(REPORTS)/placed.log $@

# Picture of the placed design
image: $(REPORTS)/placed.png

$(REPORTS)/placed.png: $(KEYS)/placed.key
	mkdir -p $(REPORTS)
	rm -f $@
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen timeout 600 openroad -gui -no_init -threads $(NUM_CORES) \
		$(ROOT)/flow/image.tcl > $(REPORTS)/image.log 2>&1
	test -s $@

# Picture of the routed design, and a small copy for the run records (ImageMagick)
image-final: $(REPORTS)/final.png

$(REPORTS)/final.png: $(RESULTS)/6_final.gds
	rm -f $@
	$(FLOW_ENV) IMAGE_ODB=$(RESULTS)/6_final.odb IMAGE_OUT=$@ QT_QPA_PLATFORM=offscreen timeout 600 \
		openroad -gui -no_init -threads $(NUM_CORES) $(ROOT)/flow/image.tcl > $(REPORTS)/image_final.log 2>&1
	test -s $@
	convert $@ -resize 900x -colors 64 $(REPORTS)/final_small.png

# One global route of the placed design, for the congestion over the SRAM channels
congestion: $(REPORTS)/congestion.txt

$(KEYS)/congestion.key: $(RESULTS)/3_place.odb FORCE
	@cd $(ROOT) && $(KEY) $@ $(RESULTS)/3_place.odb flow/congestion.tcl --

$(REPORTS)/congestion.txt: $(KEYS)/congestion.key
	mkdir -p $(REPORTS)
	$(FLOW_ENV) $(OPENROAD) $(ROOT)/flow/congestion.tcl 2>&1 | tee $(REPORTS)/congestion.log
	$(FLOW_ENV) QT_QPA_PLATFORM=offscreen timeout 3600 openroad -gui -no_init -threads $(NUM_CORES) \
		$(ROOT)/flow/congestion.tcl > $(REPORTS)/congestion_map.log 2>&1
	grep -q '^congestion: done' $(REPORTS)/congestion_map.log
	cat $(REPORTS)/congestion_map.log >> $(REPORTS)/congestion.log
	mv $(REPORTS)/congestion.log $@

# Floorplan and scan targets, as CI runs them
check: $(RESULTS)/3_place.odb
	python3 $(ROOT)/scripts/check_floorplan.py --odb $(RESULTS)/3_place.odb \
		--settings $(SETTINGS)/grade2.json --config $(ROOT)/flow/config.mk --size $(BUILD)/floorplan/size.json

# Constraints against the locked limits, in every mode, on the placed design
early: $(RESULTS)/3_place.odb
	cd $(ROOT) && signoff run signoff/polar_decoder.toml -j $(NUM_CORES) --early $(RESULTS)/3_place.odb \
		--out $(ROOT)/build/signoff_early

clean:
	rm -rf $(BUILD)

FORCE:

# Back end, on flow/backend.mk: clock tree, global route, detailed route with fill cells,
# final report and GDS. Global routing is judged before detailed routing is started.
ORFS_BACKEND = $(MAKE) -j1 --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(ROOT)/flow/backend.mk FLOW_HOME=$(FLOW_HOME) WORK_HOME=$(BUILD) \
	FLOW_BUILD=$(BUILD) DESIGN_JSON=$(DESIGN_JSON) NUM_CORES=$(NUM_CORES) ABC_AREA=$(ABC_AREA) \
	DONT_USE_CELLS="$$(sed -n 's/^export DONT_USE_CELLS = //p' $(SETTINGS)/grade2.mk)"
BACKEND_CONFIG = flow/config.mk flow/backend.mk $(SETTINGS)/grade2.mk

.PHONY: cts grt route final eco image-final

# Clock tree, then the constraints again and timing repair
cts: $(RESULTS)/4_cts.odb

$(KEYS)/cts.key: $(RESULTS)/3_place.odb FORCE
	@cd $(ROOT) && $(KEY) $@ $(RESULTS)/3_place.odb $(RESULTS)/3_place.sdc $(BACKEND_CONFIG) constraints/func.sdc \
		flow/cts_prepare.tcl flow/cts_finish.tcl flow/clock_split.tcl flow/clock_trunk.tcl flow/macro_clock.tcl \
		flow/scan_restitch.tcl \
		flow/stage_report.tcl --

$(RESULTS)/4_cts.odb: $(KEYS)/cts.key
	$(ORFS_BACKEND) do-4_1_cts do-4_cts

# Global route with repair
grt: $(RESULTS)/5_1_grt.odb

$(KEYS)/grt.key: $(RESULTS)/4_cts.odb FORCE
	@cd $(ROOT) && $(KEY) $@ $(RESULTS)/4_cts.odb $(RESULTS)/4_cts.sdc $(BACKEND_CONFIG) \
		flow/route_prepare.tcl flow/route_layers.tcl flow/trunk_guides.tcl flow/route_finish.tcl flow/stage_report.tcl --

$(RESULTS)/5_1_grt.odb: $(KEYS)/grt.key
	$(ORFS_BACKEND) do-5_1_grt

# Detailed route and fill cells
route: $(RESULTS)/5_route.odb

$(KEYS)/route.key: $(RESULTS)/5_1_grt.odb FORCE
	@cd $(ROOT) && $(KEY) $@ $(RESULTS)/5_1_grt.odb $(RESULTS)/5_1_grt.sdc $(BACKEND_CONFIG) \
		flow/route.mk flow/detail_route_prepare.tcl --

$(RESULTS)/5_route.odb: $(KEYS)/route.key
	$(ORFS_BACKEND) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

# Final database, report and GDS
final: $(RESULTS)/6_final.gds

$(KEYS)/final.key: $(RESULTS)/5_route.odb FORCE
	@cd $(ROOT) && $(KEY) $@ $(RESULTS)/5_route.odb $(RESULTS)/5_route.sdc $(BACKEND_CONFIG) \
		flow/final_prepare.tcl flow/stage_report.tcl --

$(RESULTS)/6_final.gds: $(KEYS)/final.key
	$(ORFS_BACKEND) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# ECO on the routed database with the extracted parasitics: slew, setup and hold repair with
# small margins, and removal at the reset synchronizers. flow/eco.tcl writes the eco variant's
# 6_1_fill.odb, and the variant's final report and GDS follow from it as in the base variant.
# make layout ends here, and sign-off, the own checks and the views read the eco variant.
ECO_RESULTS := $(BUILD)/results/asap7/polar_decoder/eco
eco: $(ECO_RESULTS)/6_final.gds

$(KEYS)/eco.key: $(RESULTS)/6_final.gds FORCE
	@cd $(ROOT) && $(KEY) $@ $(RESULTS)/6_final.odb $(RESULTS)/6_final.spef $(RESULTS)/6_1_fill.sdc \
		$(BACKEND_CONFIG) \
		constraints/shift.sdc flow/eco.tcl flow/clock_split.tcl flow/clock_trunk.tcl flow/trunk_lift.tcl flow/detail_route_prepare.tcl flow/final_prepare.tcl \
		flow/eco_route.tcl flow/trunk_windows.tcl flow/trunk_windows.py scripts/clock_layers.py \
		flow/stage_report.tcl --

$(ECO_RESULTS)/6_final.gds: $(KEYS)/eco.key
	rm -rf $(ECO_RESULTS) && mkdir -p $(ECO_RESULTS)
	$(ORFS_BACKEND) FLOW_VARIANT=eco RUN_SCRIPT=$(ROOT)/flow/eco.tcl RUN_LOG_NAME_STEM=7_eco run
	test -s $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/6_1_fill.sdc $(ECO_RESULTS)/6_1_fill.sdc
	cp $(RESULTS)/6_final.sdc $(ECO_RESULTS)/6_final.sdc
	$(ORFS_BACKEND) FLOW_VARIANT=eco do-6_report do-gds
