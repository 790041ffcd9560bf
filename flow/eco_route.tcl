# Routing procedures of the ECO stage (flow/eco.tcl), in a file of their own so that a trial
# session on a routed database can run the stage's rerouting rounds alone.

# The router takes every net with guides as a net to route, and the routed database keeps the
# guides of all of them. eco_route routes the nets of a dict (name to net) whose wires went:
# only they keep their guides, and the others' are kept aside for the retries below, and in
# ::eco_guides for the trunk window round (flow/trunk_windows.tcl), each net's first saved set.
set ::eco_guides [dict create]
#
# The router computes access points only for the pins of nets that it routes, yet it also needs
# them on a net that keeps its wires when that net's pin lies in a routed region. Where a cell
# of that kind has no routed twin, the route stops on the pin (DRT-1231). That net is then
# routed as well, with its old guides, and the route starts again.
proc reroute_net {net guides} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    foreach guide $guides {
        lassign $guide layer via_layer x_min y_min x_max y_max congested
        if {$via_layer eq "NULL"} {
            set via_layer $layer
        }
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested
    }
}
proc eco_route {nets drc_report {end_iter 64}} {
    set block [ord::get_db_block]
    set saved_guides [dict create]
    foreach net [$block getNets] {
        set routed [dict exists $nets [$net getName]]
        if {$routed && ([dict exists $::eco_guides [$net getName]] || ![::trunk_net $net])} {
            continue
        }
        set guides {}
        foreach guide [$net getGuides] {
            set box [$guide getBox]
            lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] \
                [$box xMax] [$box yMax] [$guide isCongested]]
        }
        # A trunk net's first guides are kept whether or not this call routes it: a later
        # window round may route it again beside another net (release 1.5's first run stopped
        # on a net that the full reroute and every round had routed, so none had kept them).
        if {[llength $guides] && ![dict exists $::eco_guides [$net getName]]
                && ($routed || [::trunk_net $net])} {
            dict set ::eco_guides [$net getName] $guides
        }
        if {$routed} {
            continue
        }
        if {[llength $guides]} {
            dict set saved_guides [$net getName] $guides
        }
        $net clearGuides
    }
    set attempt 0
    while {1} {
        incr attempt
        utl::redirectStringBegin
        set failed [catch {
            detailed_route -output_drc $drc_report -droute_end_iter $end_iter -verbose 1
        } message]
        set output [utl::redirectStringEnd]
        puts $output
        if {!$failed} {
            break
        }
        set pins [regexp -all -inline {Pin (\S+) does not have access point} $output]
        if {![llength $pins] || $attempt >= 20} {
            utl::error FLW 965 "eco: detailed route failed in attempt $attempt: $message"
        }
        foreach {line pin} $pins {
            set separator [string last / $pin]
            set inst [$block findInst [string range $pin 0 [expr {$separator - 1}]]]
            set net [[$inst findITerm [string range $pin [expr {$separator + 1}] end]] getNet]
            set name [$net getName]
            if {[dict exists $nets $name] || ![dict exists $saved_guides $name]} {
                utl::error FLW 966 "eco: $pin has no access point on a net that is already routed"
            }
            reroute_net $net [dict get $saved_guides $name]
            dict set nets $name $net
            utl::info FLW 967 "eco: attempt $attempt stopped at $pin, net $name is routed too"
        }
    }
}
# The clock-layer check (scripts/clock_layers.py) on the database as it stands, before the
# given round: returns a dict of each failing trunk net to its wire below M6 outside pin access,
# in um, and prints their count and sum.
proc low_trunk_nets {round} {
    set odb $::env(RESULTS_DIR)/7_eco_round_$round.odb
    write_db $odb
    set failed [catch {exec python3 $::env(PROJECT_ROOT)/scripts/clock_layers.py --odb $odb \
        --out $::env(REPORTS_DIR)/7_eco_clock_layers_$round.txt 2>@1} output]
    file delete $odb
    puts $output
    if {![regexp {clock_layers: (PASS|FAIL) \((\d+) failures\)} $output line verdict count]} {
        utl::error FLW 994 "eco: the clock-layer check gave no verdict in round $round"
    }
    set low [dict create]
    foreach {line name length} [regexp -all -inline {FAIL: trunk net (\S+) has ([0-9.]+) um below} $output] {
        dict set low $name $length
    }
    if {[dict size $low] != $count || ($verdict eq "FAIL") != ($count > 0) || ($failed && !$count)} {
        utl::error FLW 995 "eco: the clock-layer check's lines do not agree in round $round"
    }
    set total 0.0
    foreach length [dict values $low] {
        set total [expr {$total + $length}]
    }
    utl::info FLW 1012 [format "eco: before round %d, %d trunk nets with %.2f um below M6 outside pin access" \
        $round [dict size $low] $total]
    return $low
}
