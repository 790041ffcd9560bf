# After the clock tree, run as POST_CTS_TCL: macro clocks, port budgets, timing repair

source $::env(PROJECT_ROOT)/flow/clock_split.tcl
source $::env(PROJECT_ROOT)/flow/clock_trunk.tcl

# Port budgets count from the mean clock arrival, so the constraints are read again
# on the built tree before timing repair.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# The tree step's clock-net repair buffers the port net with a repeater part way to the root,
# and the port's driving cell (constraints/func.sdc) then drives that wire: 65 ps at SS on
# core_clk. That repeater moves to the port, with a second one half way where it would
# drive more than 70 um (flow/clock_split.tcl).
::move_clock_port_buffers {core_clk apb_pclk}
estimate_parasitics -placement

# Tree nets with a clock-cell input over 40 ps at SS here split in halves onto a copy of their
# driver (flow/clock_split.tcl), ahead of the balancing, which then reads their arrivals
::split_slow_tree_nets 40 cts_tree_split
# The timer kept the old slews of nets that lost loads to a new buffer until its delays were
# invalidated: a trial on the release 1.0 tree read 34 slow pins before and after the split
# without it, and 4 with it, as a fresh session on the saved database did. (Telling it that the
# network changed dropped the clocks instead.)
estimate_parasitics -placement
sta::delays_invalid

# Branches of the core_clk tree balanced by stage buffers (flow/clock_trunk.tcl)
::balance_clock_trunk

# Clock pin slew: the limits hold register clock pins to 45 ps at TT and the specification
# clock nets to 45 ps at SS. Pins still over 40 ps at SS here, with placement parasitics, move
# to a leaf buffer of their own at their centre, since the routed leaf wires come out longer.
# A leaf net that gets a buffer below it also moves its other registers onto buffers, so that
# it drives clock cells only. The split comes ahead of the macro clock balancing and the scan
# re-stitch, which read the arrivals that it changes.
::split_slow_clock_pins 40 BUFx8_ASAP7_75t_SL cts_clock_split
detailed_placement
estimate_parasitics -placement
sta::delays_invalid

# Macro clock pins onto chains beside their nearest clock gate, once no later step rewires the
# gates' nets, then matched to the registers' mean arrival
source $::env(PROJECT_ROOT)/flow/macro_clock.tcl
::balance_macro_clocks

# Scan chains re-stitched by clock leaf, so that each hop goes to a clock at most
# SCAN_RESTITCH_WINDOW_PS later (flow/scan_restitch.tcl)
source $::env(PROJECT_ROOT)/flow/scan_restitch.tcl
::restitch_scan_chains
estimate_parasitics -placement

# With the test controls free, the crossing bound of 909 ps to the APB flops, counted from
# the reference register's arrival, takes the place of their ten-period multicycle, and no
# scan enable tree across the die meets it. Sign-off holds both controls constant, so the
# flow gives these paths the same ten core periods.
set_max_delay 9090 -ignore_clock_latency -from [get_ports {scan_en scan_mode}] -to [get_clocks apb_pclk]

puts "\n==== before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Timing repair at both corners. Hold is mended with the kit's delay cells, which the
# platform's don't-use list bars with the other sub-1x cells, and scan hops between
# gated branches need more hold buffers than the resizer's default budget.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_timing_helper -max_buffer_percent 40

# Trunk cells clear of the M6 and M7 strap pairs (flow/clock_trunk.tcl): moved, legalized, and
# those that the legalizer put back seated on sites clear of the pairs and within reach of their
# clock nets, over cells that the legalizer then pushes aside where no free site is in reach; the
# count of trunk pins that still break the clearance is printed.
# The repaired tree is saved first, so that these steps can be tried again alone on it.
write_db $::env(RESULTS_DIR)/4_1_cts_repaired.odb
::clear_trunk_strap_columns
detailed_placement
::seat_trunk_cells_clear 1
detailed_placement
::count_trunk_pins_near_pairs
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/stage_report.tcl
