# Before detailed routing, run as PRE_DETAIL_ROUTE_TCL: signals on M2 to M7, clock trunks on M6 and M7
# as at global route (flow/route_prepare.tcl).

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
