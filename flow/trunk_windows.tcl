# The ECO stage's second rerouting round for trunk nets (flow/eco.tcl). After the first round,
# which routes each trunk net with wire below M6 outside pin access again alone, a net can keep
# a track change through M5 and M4 in the middle of an M6 run: in release 1.3 two did, where
# another trunk net's wire took the M6 track ahead and the M7 tracks above the change were held
# by that net's own jogs or by signal wires. flow/trunk_windows.py draws a window round each
# such segment and lists every stretch of track on M2 to M5 across it that no other net's
# wire, via, supply shape or pin comes near, and the trunk nets whose M6 or M7 wire runs through
# the window. The stretches become obstructions, and those nets route again, the trunk nets
# beside them on the guides that they had before the first round, lifted onto M6 and M7, with
# every other wire fixed; the obstructions then go. The round stops after END_ITER iterations
# of the detailed router, and a route that ends with violations is not kept: the same nets
# route again without the windows, as in the first round. eco_route and ::eco_guides are
# flow/eco_route.tcl's. Returns a dict of the names of the nets routed again to their nets.
proc ::trunk_window_round {round drc_report {end_iter 6}} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set odb $::env(RESULTS_DIR)/7_eco_windows_$round.odb
    set list $::env(REPORTS_DIR)/7_eco_windows_$round.txt
    write_db $odb
    set failed [catch {exec python3 $::env(PROJECT_ROOT)/flow/trunk_windows.py --odb $odb \
        --out $list 2>@1} output]
    file delete $odb
    puts $output
    if {$failed || ![regexp {trunk_windows: (\d+) windows on (\d+) nets, (\d+) obstructions, (\d+) trunk nets beside} \
            $output line windows count stretches beside]} {
        if {$failed || ![regexp {trunk_windows: no mid-run segments below M6} $output]} {
            utl::error FLW 1002 "eco: the trunk window list failed in round $round"
        }
        return [dict create]
    }

    set obstructions {}
    set nets [dict create]
    set restore {}
    set handle [open $list]
    while {[gets $handle line] >= 0} {
        set fields [split $line " "]
        set kind [lindex $fields 0]
        set net [$block findNet [lindex $fields 1]]
        if {$net eq "NULL"} {
            utl::error FLW 1003 "eco: unreadable trunk window line: $line"
        }
        if {$kind eq "net"} {
            dict set nets [lindex $fields 1] $net
        } elseif {$kind eq "beside"} {
            dict set nets [lindex $fields 1] $net
            lappend restore [lindex $fields 1]
        } elseif {$kind eq "obstruction" && [llength $fields] == 7} {
            lassign $fields kind name layer x0 y0 x1 y1
            set tech_layer [$tech findLayer $layer]
            if {$tech_layer eq "NULL"} {
                utl::error FLW 1003 "eco: unreadable trunk window line: $line"
            }
            lappend obstructions [odb::dbObstruction_create $block $tech_layer $x0 $y0 $x1 $y1]
        } else {
            utl::error FLW 1003 "eco: unreadable trunk window line: $line"
        }
    }
    close $handle
    if {[llength $obstructions] != $stretches || [dict size $nets] != $count + $beside} {
        utl::error FLW 1004 "eco: the trunk window list holds [llength $obstructions] obstructions and\
            [dict size $nets] nets, its summary $stretches and [expr {$count + $beside}]"
    }
    dict for {name net} $nets {
        if {$name in $restore} {
            if {![dict exists $::eco_guides $name]} {
                utl::error FLW 1005 "eco: $name has no saved guides"
            }
            reroute_net $net [dict get $::eco_guides $name]
        } elseif {[$net getWire] eq "NULL" || ![llength [$net getGuides]]} {
            utl::error FLW 1005 "eco: $name is not a routed net with guides"
        } else {
            odb::dbWire_destroy [$net getWire]
        }
        ::lift_trunk_guides $net
    }
    utl::info FLW 1006 "eco: round $round routes $count trunk nets again through $windows windows\
        closed below M6 by $stretches obstructions, and $beside trunk nets beside them"
    eco_route $nets $drc_report $end_iter
    foreach obstruction $obstructions {
        odb::dbObstruction_destroy $obstruction
    }

    set markers [::drc_markers $drc_report]
    if {$markers} {
        utl::warn FLW 1007 "eco: round $round ended with $markers violations, its nets route again without windows"
        dict for {name net} $nets {
            odb::dbWire_destroy [$net getWire]
        }
        eco_route $nets [file rootname $drc_report]_retry.rpt
        set markers [::drc_markers [file rootname $drc_report]_retry.rpt]
        if {$markers} {
            utl::error FLW 1008 "eco: round $round without windows ended with $markers violations"
        }
    }
    return $nets
}

# Window rounds from round FIRST, at most COUNT of them. After each round the clock-layer check
# (low_trunk_nets, flow/eco_route.tcl) runs on the whole die, and each failing net is printed
# with whether the round routed it. The rounds stop when the check passes, when a round finds no
# mid-run segment below M6, or after COUNT rounds.
proc ::trunk_window_rounds {first count} {
    for {set round $first} {$round < $first + $count} {incr round} {
        set routed [::trunk_window_round $round $::env(REPORTS_DIR)/7_eco_drc_round_$round.rpt]
        if {![dict size $routed]} {
            utl::info FLW 1013 "eco: round $round finds no mid-run segment below M6, the rounds end"
            return
        }
        set low [low_trunk_nets [expr {$round + 1}]]
        dict for {name length} $low {
            utl::info FLW 1014 [format "eco: after round %d, %s has %.2f um below M6 outside pin access, %s" \
                $round $name $length [expr {[dict exists $routed $name] ? "routed in the round" : "not routed in the round"}]]
        }
        if {![dict size $low]} {
            utl::info FLW 1013 "eco: after round $round no trunk net has wire below M6 outside pin access"
            return
        }
    }
    utl::warn FLW 1015 "eco: the window rounds end after $count rounds with trunk wire below M6 left"
}

# Violations in a detailed-route report: an empty report has none, and a report with lines but
# no violation in them cannot be read.
proc ::drc_markers {report} {
    if {![file exists $report]} {
        utl::error FLW 1009 "eco: no detailed-route report $report"
    }
    set handle [open $report]
    set text [read $handle]
    close $handle
    set count [regexp -all -line {^\s*violation type:} $text]
    if {!$count && [string trim $text] ne ""} {
        utl::error FLW 1010 "eco: unreadable detailed-route report $report"
    }
    return $count
}
