# ORFS design configuration for polar_decoder from the clock tree to GDS.
# flow/Makefile passes it to the back-end targets only, so the stages up to
# placement keep reading flow/config.mk alone.

include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# Constraints as written, read again once the tree is built
export FLOW_SDC = $(PROJECT_ROOT)/constraints/func.sdc

# The resizer keeps the flops on LVT and the clock gates on SLVT.
export BACKEND_DONT_USE = SDF*_ASAP7_75t_SL DFF*_ASAP7_75t_SL ICG*_ASAP7_75t_L ICG*_ASAP7_75t_R

# Clock tree
export PRE_CTS_TCL = $(FLOW_DIR)/cts_prepare.tcl
export POST_CTS_TCL = $(FLOW_DIR)/cts_finish.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CLOCK_WIRE_LAYER = M5
export CTS_MAX_SLEW_PS = 38
export MACRO_CLOCK_BUFFER = BUFx8_ASAP7_75t_SL
export MACRO_CLOCK_STAGE_BUFFER = BUFx4_ASAP7_75t_SL
export MACRO_CLOCK_EARLY_PS = 10
export MACRO_CLOCK_MAX_STAGES = 6
export SCAN_RESTITCH_WINDOW_PS = 10
# Clock gates of more than 64 registers are copied (flow/clock_trunk.tcl); after the tree step,
# branches that end more than 30 ps before the latest get up to six BUFx12f stages, one for
# each group of early branches within 30 um. Trials on the tree step: runs/clock-split-trial.rst.
export CLOCK_GATE_SINKS = 64
export CLOCK_TRUNK_WINDOW_PS = 30
export CLOCK_TRUNK_MAX_STAGES = 6
export CLOCK_TRUNK_STAGE_BUFFER = BUFx12f_ASAP7_75t_SL
export CLOCK_TRUNK_STAGE_DIAMETER = 30

# ECO: every net is routed again on its old guides (flow/eco.tcl, runs/tree-pass.rst)
export ECO_REROUTE_ALL = 1
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -apply_ndr none \
	-sink_clustering_size 30 -sink_clustering_max_diameter 60 \
	-macro_clustering_size 6 -macro_clustering_max_diameter 40 \
	-buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL} \
	-root_buf BUFx16f_ASAP7_75t_SL

# Routing: leaf clock nets share the signal layers, trunks take M6 and M7
export MIN_CLK_ROUTING_LAYER = M6
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_prepare.tcl
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/route_finish.tcl
export ROUTING_LAYER_ADJUSTMENT = 0.25

# Final
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/final_prepare.tcl
export POST_FINAL_REPORT_TCL = $(FLOW_DIR)/stage_report.tcl
export SKIP_REPORT_METRICS = 1

# Detailed routing: its settings are in flow/route.mk, which only the route and final stages
# hash, so that a change there reruns no earlier stage.
include $(FLOW_DIR)/route.mk
