# Routed-database ECO on the base variant's 6_final.odb, written as this variant's 6_1_fill.odb

source $::env(SCRIPTS_DIR)/load.tcl
set base [file join [file dirname $::env(RESULTS_DIR)] base]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_dont_use $::env(BACKEND_DONT_USE)

# The final report's extraction, read for each corner. Extracting in this session would drop
# the router's patches from the database, and the router then met 1.5 million markers where
# they had stood.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
}

# The flow's constraints as the final report read them: scan controls free, and the reset
# inputs timed for hold and removal as scan shift times them (constraints/func.sdc)
read_sdc $base/6_final.sdc
set_propagated_clock [all_clocks]

proc report_eco {title} {
    puts "\n==== $title"
    report_worst_slack -max -digits 1
    report_tns -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -min -digits 1
    report_check_types -max_slew -max_capacitance -violators
    foreach pin [get_pins {apb_reset_sync.*/RESETN core_reset_sync.*/RESETN}] {
        puts "[get_full_name $pin] removal slack [format %.1f [get_property $pin slack_min]] ps"
    }
}
report_eco "before"

set block [ord::get_db_block]
set masters [dict create]
foreach inst [$block getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
}

source $::env(PROJECT_ROOT)/flow/detail_route_prepare.tcl
remove_fillers
global_route -start_incremental

# Tie cells beside their loads. The floorplan's tie repair places them before the macros are,
# and global placement left the tie of core.left_odd.macro[0]'s addr_in[7] 198 um from its pin
# in the run of commit a69d593 (99 ps of slew at the pin, over the 90 ps limit, which the
# resizer leaves alone on a constant net). A moved tie counts as a changed cell below.
set ties {}
foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]]} {
        continue
    }
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} {
        continue
    }
    set load ""
    foreach iterm [[$output getNet] getITerms] {
        if {[$iterm getInst] ne $inst} {
            set load $iterm
            break
        }
    }
    if {$load eq ""} {
        continue
    }
    set pin [$load getBBox]
    set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
    set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
    set load_inst [$load getInst]
    if {[[$load_inst getMaster] isBlock]} {
        set box [$load_inst getBBox]
        set width [[$inst getMaster] getWidth]
        set gap [expr {[$block getDbUnitsPerMicron]}]
        set sides [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] \
            [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
        switch [lsearch -exact $sides [tcl::mathfunc::min {*}$sides]] {
            0 { set x [expr {[$box xMin] - $width - $gap}] }
            1 { set x [expr {[$box xMax] + $gap}] }
            2 { set y [expr {[$box yMin] - [[$inst getMaster] getHeight] - $gap}] }
            3 { set y [expr {[$box yMax] + $gap}] }
        }
    }
    lassign [$inst getLocation] old_x old_y
    set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double([$block getDbUnitsPerMicron])}]
    if {$distance > 10} {
        $inst setLocation $x $y
        lappend ties [$inst getName]
        dict unset masters [$inst getName]
        utl::info FLW 985 [format "eco: %s moves %.1f um to %s/%s" [$inst getName] $distance \
            [$load_inst getName] [[$load getMTerm] getName]]
    }
}
utl::info FLW 986 "eco: [llength $ties] tie cells moved beside their loads"

# Register clock pins over 38 ps at SS on the extracted route move onto buffers of their own
# (flow/clock_split.tcl), and the registers that their leaf net keeps onto a BUFx16f, the leaf
# buffer's cell. The tree step judges them on the placement estimate, with M5's wire figures,
# while the leaf nets route on M2 to M4: in the run of commit a69d593 clknet_leaf_5_core_clk_regs
# read 31 ps at its registers there and 47 to 54 ps routed, on 195 um of guide, half of it on M2.
# Sign-off holds register clock pins to 45 ps at TT, and the specification clock nets to 45 ps
# at SS. The limit leaves room for the full reroute below, which lays the leaf nets again: in
# release 1.3 core.writer.quarter[1].word_register[7] read 40.2 ps at SS on the base route, under
# the limit of 42 then used, and 42.9 ps after the reroute, where its leaf net's 55 um run moved
# from M4 onto M2 (26.8 um of M4 and 28.1 of M2, against 47.3 and 7.6 in release 1.2). A limit
# of 38 ps keeps 4 ps for that drift and the 3 ps margin to 45 ps that the clock nets keep.
source $::env(PROJECT_ROOT)/flow/clock_split.tcl
::split_slow_clock_pins 38 BUFx8_ASAP7_75t_SL eco_clock_split 30 10 BUFx16f_ASAP7_75t_SL

# Clock drivers stay as built. An earlier version upsized the driver of each clock net with a
# pin over 42 ps at SS; on the tree pass's routed database that changed 12 drivers, left the
# leaf-buffer pins of the trunk nets at 46 to 57 ps (wire-bound) and moved the insertion from
# 340.0 to 350.4 ps (runs/eco.rst).

# Slew, then setup and hold at both corners, with the extracted parasitics. The margins are
# small, so that only the pins and paths that miss change and few nets are routed again.
# Buffer removal stays off: it took the scan output ports' buffers in the flow's repairs.
# New nets have no parasitics until the route, so the resizer sizes a new buffer to a short
# wire. In the tree pass it put two BUFx2 into a long fanout net and left setup at -37.2 ps
# after the route, so the small buffers stay out.
set_dont_use [get_lib_cells {BUFx2_ASAP7_75t_* BUFx3_ASAP7_75t_*}]
repair_design -slew_margin 5 -cap_margin 5 -verbose
repair_timing -setup -setup_margin 3 -skip_buffer_removal -verbose

# The delay cells serve hold only. With the platform's don't-use list left out, a first
# version of this stage let repair_design string HB1xp67 cells into long nets (147 ps slew,
# setup -59.4 ps after the route).
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_timing -hold -hold_margin 3 -skip_buffer_removal -verbose

# Removal at the reset synchronizers gets 10 ps at every corner, one delay cell at a time
# between the reset input's buffer and its loads. New nets have no parasitics until the
# route, so the figure here is a little optimistic.
proc removal_slack {pattern} {
    set worst 1e9
    foreach pin [get_pins $pattern] {
        set worst [expr {min($worst, [get_property $pin slack_min])}]
    }
    return $worst
}
foreach domain {apb core} {
    set pattern ${domain}_reset_sync.*/RESETN
    set stage 0
    while {[removal_slack $pattern] < 10 && $stage < 4} {
        set net [get_nets -of_objects [lindex [get_pins $pattern] 0]]
        insert_buffer -buffer_cell HB4xp67_ASAP7_75t_L -net $net \
            -load_pins [get_pins -of_objects $net -filter "direction == input"] \
            -buffer_name eco_${domain}_reset_delay_$stage -net_name eco_${domain}_reset_net_$stage
        incr stage
        puts "$domain reset delay stage $stage: removal slack [format %.1f [removal_slack $pattern]] ps"
    }
}

# Cells of trunk nets clear of the M6 and M7 strap pairs, as at the tree step
# (flow/clock_trunk.tcl): the split's buffers, and the cells of leaf nets that the split turned
# into trunk nets, such as the tree's dummy loads. They legalize and route again as new cells.
source $::env(PROJECT_ROOT)/flow/clock_trunk.tcl
foreach name [::clear_trunk_strap_columns] {
    dict unset masters $name
}

# Legalize the new and resized cells only
set changed {}
set held {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend held $inst
    }
}
detailed_placement
foreach inst $held {
    $inst setPlacementStatus PLACED
}

# Trunk cells that the legalizer left inside the clearance take sites clear of the pairs and
# within reach of their clock nets, over cells that the legalizer then pushes aside where no
# free site is in reach (flow/clock_trunk.tcl). Every cell that moves, seated or pushed, routes
# again too.
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
}
::seat_trunk_cells_clear 1
set pushed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list {*}[$inst getLocation] [$inst getOrient]]} {
        continue
    }
    if {[lsearch -exact $changed $inst] < 0} {
        lappend changed $inst
        incr pushed
    }
}
utl::info FLW 1017 "eco: $pushed cells moved by the seating join the changed cells"
check_placement -verbose
::count_trunk_pins_near_pairs
utl::info FLW 961 "eco: [llength $changed] new or resized cells"

# Wires of every net on a new or resized cell go, and the router redraws them. A net that
# keeps its wires but whose pin loses its access points beside a new cell stops the route
# (DRT-1231): the retries below route that net too.
set nets [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set nets [$net getName] $net
        }
    }
}
dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
utl::info FLW 962 "eco: [llength $changed] cells changed, [dict size $nets] nets rerouted"
global_route -end_incremental

# Rerouted trunk nets take the trunk rule and their guides on M6 and M7 (flow/trunk_lift.tcl):
# nets that the clock split turned from leaf into trunk nets, and the trunk nets of new or
# moved cells, whose new guides lack the M6 and M7 mirror that the base route gives.
source $::env(PROJECT_ROOT)/flow/trunk_lift.tcl
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
    utl::error FLW 993 "eco: no clock_trunk rule in the database"
}
set lifted 0
set ruled 0
dict for {name net} $nets {
    if {![::trunk_net $net]} {
        continue
    }
    if {[$net getNonDefaultRule] eq "NULL"} {
        $net setNonDefaultRule $trunk_rule
        incr ruled
        utl::info FLW 991 "eco: $name is now a trunk net and takes the trunk rule"
    }
    ::lift_trunk_guides $net
    incr lifted
}
utl::info FLW 992 "eco: $lifted rerouted trunk nets have guides on M6 and M7, $ruled of them newly trunk"

# Full reroute: every wire goes, and every net keeps its guides, so that the router may move
# the neighbours of the new cells too. In the tree pass the stage rerouted only the changed
# nets, and the router, with every other wire fixed, stalled at 2 to 40 violations and ended
# its 64 iterations at 306.
if {[info exists ::env(ECO_REROUTE_ALL)] && $::env(ECO_REROUTE_ALL)} {
    foreach net [$block getNets] {
        if {[$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        dict set nets [$net getName] $net
    }
    utl::info FLW 975 "eco: every net routed again, [dict size $nets] nets"
}

# Routing procedures of the stage: eco_route, reroute_net, low_trunk_nets and ::eco_guides
# (flow/eco_route.tcl)
source $::env(PROJECT_ROOT)/flow/eco_route.tcl
eco_route $nets $::env(REPORTS_DIR)/7_eco_drc.rpt

# Trunk nets with wire below M6 outside the 2 um pin-access window (scripts/clock_layers.py,
# the project's check) are routed again alone, with every other wire fixed, their guides lifted
# onto M6 and M7. The detailed router leaves a net's guides where a short jog off them is
# cheaper, and with every net routed at once it takes many such jogs. On the mirror pass's ECO
# database (runs/mirror-pass.rst), one such round at four threads took the check from 49.8 um
# on 17 nets to 12.3 um on 7 nets, in 25 minutes (violations 183, 5, 2, 0). One round is run:
# each costs a full detailed-route pass over the die.
set low [low_trunk_nets 1]
if {[dict size $low]} {
    dict for {name length} $low {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
            utl::error FLW 996 "eco: $name is not a routed net with guides"
        }
        odb::dbWire_destroy [$net getWire]
        ::lift_trunk_guides $net
        dict set low $name $net
    }
    utl::info FLW 997 "eco: round 1 routes [dict size $low] trunk nets with wire below M6 again"
    eco_route $low $::env(REPORTS_DIR)/7_eco_drc_round_1.rpt
}

# Rounds for the nets whose track changes still step below M6 mid-run, with windows closed to
# them below M6 (flow/trunk_windows.tcl), each followed by the clock-layer check on the whole
# die, which covers every net that the round routed. A round can give a trunk net that it
# routes beside an offender a new step (release 1.4: 0.19 um of M5 on one such net after its
# only window round), so the rounds repeat while the check fails and a round finds a mid-run
# segment, two at most: each costs a detailed-route pass over the die, about 15 minutes at eight
# threads, and twice that where its route ends with violations and runs again without windows.
source $::env(PROJECT_ROOT)/flow/trunk_windows.tcl
::trunk_window_rounds 2 2
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/7_eco_after.spef
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/7_eco_after.spef
}
report_eco "after"
