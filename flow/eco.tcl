# Routed-database ECO on the base variant's 6_final.odb, written as this variant's 6_1_fill.odb

source $::env(SCRIPTS_DIR)/load.tcl
set base [file join [file dirname $::env(RESULTS_DIR)] base]

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(BACKEND_DONT_USE)
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]

# The final report's extraction, read for each corner. Extracting in this session would drop
# the router's patches from the database, and the router then met 1.5 million markers where
# they had stood.
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $base/6_final.spef
}

# The flow's constraints, with the reset inputs timed as in scan shift. The functional
# constraints bound the resets by a maximum delay and drop their hold, while in shift the
# tester drives them like any input, and sign-off found removal at the APB reset
# synchronizer 25 ps short there. This session keeps their hold and gives them the shift
# mode's minimum input delay, so that hold repair covers both modes.
set file [open $base/6_final.sdc]
set constraints [read $file]
close $file
set reset_hold {set_false_path -hold\\\s+-from \[list \[get_ports \{apb_presetn\}\]\\\s+\[get_ports \{core_rst_n\}\]\]}
if {[regexp -all $reset_hold $constraints] != 1} {
    utl::error FLW 960 "eco: the reset hold exception is not in 6_final.sdc once"
}
regsub $reset_hold $constraints "" constraints
set session_sdc $::env(RESULTS_DIR)/7_eco_session.sdc
set file [open $session_sdc w]
puts $file $constraints
close $file
read_sdc $session_sdc
set_propagated_clock [all_clocks]
source /opt/signoff/sdc.tcl
set_input_delay {*}[at_mean_arrival core_clk] -min 0 [get_ports core_rst_n]
set_input_delay {*}[at_mean_arrival apb_pclk] -min 0 [get_ports apb_presetn]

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

# Clock pin slew: 45 ps at TT by the limits; 40 ps at SS leaves room for the route.
source $::env(PROJECT_ROOT)/flow/clock_split.tcl
::split_slow_clock_pins 40 BUFx8_ASAP7_75t_SL eco_clock_split

# Slew, then setup and hold at both corners
repair_design -slew_margin 15 -cap_margin 10 -verbose
repair_timing -setup -setup_margin 0 -verbose
repair_timing -hold -hold_margin 5 -verbose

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
check_placement -verbose
utl::info FLW 961 "eco: [llength $changed] new or resized cells"

# Wires of every net on a changed cell and on its neighbours go, and the router redraws them.
# A new cell can take the access points of a pin beside it, and the router then stops on that
# pin (DRT-1231) although its net was not touched.
set units [$block getDbUnitsPerMicron]
set reach [expr {round(1.0 * $units)}]
set bucket [expr {2 * $reach}]
set cells [dict create]
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    for {set x [expr {[$box xMin] / $bucket}]} {$x <= [$box xMax] / $bucket} {incr x} {
        dict lappend cells $x,[expr {[$box yMin] / $bucket}] $inst
    }
}
set touched [dict create]
foreach inst $changed {
    set box [$inst getBBox]
    for {set x [expr {([$box xMin] - $reach) / $bucket}]} {$x <= ([$box xMax] + $reach) / $bucket} {incr x} {
        for {set y [expr {([$box yMin] - $reach) / $bucket}]} {$y <= ([$box yMax] + $reach) / $bucket} {incr y} {
            if {[dict exists $cells $x,$y]} {
                foreach other [dict get $cells $x,$y] {
                    dict set touched [$other getName] $other
                }
            }
        }
    }
}
set nets [dict create]
foreach inst [dict values $touched] {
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
utl::info FLW 962 "eco: [dict size $touched] cells within 1 um of a change, [dict size $nets] nets rerouted"
global_route -end_incremental

# The router takes every net with guides as a net to route, and the routed database keeps the
# guides of all of them. Only the nets whose wires went keep theirs.
foreach net [$block getNets] {
    if {![dict exists $nets [$net getName]]} {
        $net clearGuides
    }
}

detailed_route -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -droute_end_iter 64 -verbose 1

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
