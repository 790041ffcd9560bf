# Detailed routing settings, included by flow/backend.mk. The keys of the route and final
# stages hash this file and the clock tree and global route stages do not.

# The router's layers come from set_routing_layers (detailed_route no longer takes them as
# arguments), and ORFS's own detailed_route arguments stand.
export PRE_DETAIL_ROUTE_TCL = $(FLOW_DIR)/detail_route_prepare.tcl
