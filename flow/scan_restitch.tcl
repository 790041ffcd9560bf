# Scan chains re-stitched by clock leaf after the tree, sourced by flow/cts_finish.tcl with clocks
# propagated.
#
# flow/scan_stitch.tcl orders each chain by location before there is a tree, so a chain hops
# between leaf nets whose clocks arrive up to 70 ps apart, and every hop from an early leaf to a
# late one is a hold miss in shift mode. Here each core chain keeps its flops, its first flop and
# its last unit, and takes its leaf nets from the latest clock to the earliest: of the leaves
# whose clock arrives within SCAN_RESTITCH_WINDOW_PS of the latest one left, the one nearest to
# the last flop taken, and inside a leaf the flops by nearest neighbour. A hop then goes to a
# clock at most the window later. A flop whose output reaches only the next flop of the chain (a
# synchronizer's first stage) stays with it, so that no synchronizer stage feeds another flop.
# The APB chain has a tree of two levels and is left as it is.

# Flops of chain k in order, from scan_in[k] through buffers and SI pins
proc ::restitch_chain_flops {block k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set flops {}
    set seen [dict create]
    while {1} {
        set next ""
        set todo [list $net]
        while {[llength $todo] && $next eq ""} {
            set todo [lassign $todo hop]
            foreach iterm [$hop getITerms] {
                if {![$iterm isInputSignal]} {
                    continue
                }
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[[$iterm getMTerm] getName] eq "SI" && [string match SDF* $master]
                    && ![dict exists $seen [$inst getName]]} {
                    set next $inst
                    break
                }
                if {[regexp {^(BUF|HB)} $master]} {
                    lappend todo [[$inst getFirstOutput] getNet]
                }
            }
        }
        if {$next eq ""} {
            return $flops
        }
        dict set seen [$next getName] 1
        lappend flops $next
        set net [[$next findITerm QN] getNet]
    }
}

# The flops that a flop's output reaches through buffers and inverters
proc ::restitch_loads {flop} {
    set loads {}
    set nets [list [[$flop findITerm QN] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
                lappend nets [[$inst getFirstOutput] getNet]
            } else {
                lappend loads [$inst getName]
            }
        }
    }
    return [lsort -unique $loads]
}

proc ::restitch_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

proc ::restitch_chain {block k window} {
    set flops [::restitch_chain_flops $block $k]
    if {[llength $flops] < 3} {
        utl::error FLW 952 "scan chain $k has [llength $flops] flops"
    }
    # Units: a flop together with the next one when it feeds nothing else
    set units {}
    for {set i 0} {$i < [llength $flops]} {incr i} {
        set unit [list [lindex $flops $i]]
        if {$i + 1 < [llength $flops]} {
            set next [lindex $flops [expr {$i + 1}]]
            if {[::restitch_loads [lindex $flops $i]] eq [list [$next getName]]} {
                lappend unit $next
                incr i
            }
        }
        lappend units $unit
    }
    set first [lindex $units 0]
    set last [lindex $units end]

    # Leaf nets of the units between, with the clock arrival of each
    set groups [dict create]
    set arrival [dict create]
    foreach unit [lrange $units 1 end-1] {
        set leaf [[[lindex $unit 0] findITerm CLK] getNet]
        set name [$leaf getName]
        dict lappend groups $name $unit
        if {![dict exists $arrival $name]} {
            dict set arrival $name [::late_arrival "[[lindex $unit 0] getName]/CLK"]
        }
    }

    set order [list $first]
    set here [lindex $first end]
    while {[dict size $groups]} {
        set latest -1e18
        dict for {name members} $groups {
            set latest [expr {max($latest, [dict get $arrival $name])}]
        }
        set best ""
        set best_distance 1e18
        dict for {name members} $groups {
            if {[dict get $arrival $name] < $latest - $window} {
                continue
            }
            foreach unit $members {
                set distance [::restitch_distance $here [lindex $unit 0]]
                if {$distance < $best_distance} {
                    set best $name
                    set best_distance $distance
                }
            }
        }
        set members [dict get $groups $best]
        dict unset groups $best
        while {[llength $members]} {
            set pick 0
            set pick_distance 1e18
            for {set j 0} {$j < [llength $members]} {incr j} {
                set distance [::restitch_distance $here [lindex $members $j 0]]
                if {$distance < $pick_distance} {
                    set pick $j
                    set pick_distance $distance
                }
            }
            set unit [lindex $members $pick]
            set members [lreplace $members $pick $pick]
            lappend order $unit
            set here [lindex $unit end]
        }
    }
    lappend order $last

    # Leaf changes and hop length, before and after
    set ordered [concat {*}$order]
    if {[llength $ordered] != [llength $flops]} {
        utl::error FLW 953 "scan chain $k: [llength $ordered] flops ordered of [llength $flops]"
    }
    set figures {}
    foreach sequence [list $flops $ordered] {
        set changes 0
        set length 0
        for {set i 1} {$i < [llength $sequence]} {incr i} {
            set a [lindex $sequence [expr {$i - 1}]]
            set b [lindex $sequence $i]
            if {[[$a findITerm CLK] getNet] ne [[$b findITerm CLK] getNet]} {
                incr changes
            }
            incr length [::restitch_distance $a $b]
        }
        lappend figures $changes $length
    }

    # Each SI but the first on the output of the flop before it
    for {set i 1} {$i < [llength $ordered]} {incr i} {
        set si [[lindex $ordered $i] findITerm SI]
        $si disconnect
        $si connect [[[lindex $ordered [expr {$i - 1}]] findITerm QN] getNet]
    }
    return [concat [llength $flops] [llength $units] $figures]
}

proc ::restitch_scan_chains {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set window $::env(SCAN_RESTITCH_WINDOW_PS)
    set totals {0 0 0 0}
    for {set k 0} {$k < 8} {incr k} {
        lassign [::restitch_chain $block $k $window] flops count changes_before length_before changes_after length_after
        utl::info FLW 950 [format "scan chain %d: %d flops in %d units, leaf changes %d -> %d, hops %.0f -> %.0f um" \
            $k $flops $count $changes_before $changes_after \
            [expr {double($length_before) / $units}] [expr {double($length_after) / $units}]]
        set totals [lmap total $totals value [list $changes_before $length_before $changes_after $length_after] \
            {expr {$total + $value}}]
    }
    lassign $totals changes_before length_before changes_after length_after
    ::restitch_drop_idle_buffers
    utl::info FLW 951 [format "scan chains re-stitched by clock leaf: leaf changes %d -> %d, hops %.0f -> %.0f um" \
        $changes_before $changes_after [expr {double($length_before) / $units}] [expr {double($length_after) / $units}]]
}

# Buffers left with no load once their SI moved, removed until none is left
proc ::restitch_drop_idle_buffers {} {
    set block [ord::get_db_block]
    set removed 0
    while {1} {
        set idle {}
        foreach inst [$block getInsts] {
            if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
                continue
            }
            set output [[$inst getFirstOutput] getNet]
            if {$output eq "NULL" || ([llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0)} {
                lappend idle $inst
            }
        }
        if {![llength $idle]} {
            break
        }
        foreach inst $idle {
            set output [[$inst getFirstOutput] getNet]
            odb::dbInst_destroy $inst
            if {$output ne "NULL"} {
                odb::dbNet_destroy $output
            }
            incr removed
        }
    }
    utl::info FLW 954 "scan re-stitch: $removed buffers without a load removed"
}
