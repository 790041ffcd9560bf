# ORFS design configuration for polar_decoder. flow/Makefile includes the
# generated grade-2 settings and floorplan size and passes DONT_USE_CELLS on
# the command line, because the platform configuration overwrites it.

FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
export PROJECT_ROOT ?= $(abspath $(FLOW_DIR)/..)
export DESIGN_JSON ?= $(PROJECT_ROOT)/design.json
export FLOW_BUILD ?= $(PROJECT_ROOT)/build/flow

export PLATFORM = asap7
export DESIGN_NAME = polar_decoder
export DESIGN_NICKNAME = polar_decoder

-include $(FLOW_BUILD)/settings/grade2.mk
-include $(FLOW_BUILD)/floorplan/size.mk

# Synthesis
export VERILOG_FILES := $(shell python3 -c "import json, os, sys; d = json.load(open(sys.argv[1])); print(' '.join(os.path.join(sys.argv[2], f) for f in d['files']))" $(DESIGN_JSON) $(PROJECT_ROOT))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_ROOT)/constraints/func.sdc
export ABC_CLOCK_PERIOD_IN_PS = 909
export CORNER = WC
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA ?= 0
export SYNTH_MEMORY_MAX_BITS = 65536

# The flow times scan shift alongside the functional paths (see constraints/func.sdc)
export FLOW_SCAN_FREE = 1

# Corners for repair: the SRAM has a typical view only, used at both
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 20
# Setup is repaired to 15 ps in the floorplan, tree and global-route steps: in the release 1.0
# run the global route ended at +0.3 ps, the routed database read -5.2 ps and the ECO stage
# -10.2 ps, as sign-off did
export SETUP_SLACK_MARGIN = 15

# Floorplan: outline, macros and pins come from flow/floorplan.py
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export MACRO_ROWS_HALO_X = 5.4
export MACRO_ROWS_HALO_Y = 2.16
export PDN_TCL = $(FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.62
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/supplies.tcl
export SLEW_MARGIN = 20
export CAP_MARGIN = 10

# Routing: the signal layers come from the grade-2 settings
export MIN_CLK_ROUTING_LAYER = M4
