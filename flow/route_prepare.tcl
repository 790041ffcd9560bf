# Before global routing, run as PRE_GLOBAL_ROUTE_TCL

set_dont_use $::env(BACKEND_DONT_USE)
source $::env(PROJECT_ROOT)/flow/route_layers.tcl

# Trunk nets alone, for reference. The router negotiates all nets at once, and where the
# butterfly band's M6 is full a trunk net gives way: in the tree pass,
# clknet_0_core.left_side.second_clock_copy_1 ran 26 um south and back to cross 44 um (99 um
# of M6 and M7 guide for 46 um of span), which put 88.8 ps at SS and 91.1 ps at FF on its east
# loads. flow/trunk_guides.tcl routes the trunk nets alone in a session of its own, since a
# second global route in one session finds no clock nets and routes them as signals, and
# flow/route_finish.tcl gives a trunk net its guides from that pass where the full route made
# it much longer.
set ::env(TRUNK_GUIDES) $::env(RESULTS_DIR)/5_1_trunk_guides.txt
file delete $::env(TRUNK_GUIDES)
exec $::env(OPENROAD_EXE) -no_init -threads $::env(NUM_CORES) -exit $::env(PROJECT_ROOT)/flow/trunk_guides.tcl \
    > $::env(LOG_DIR)/5_1_trunk_guides.log 2>@1
