# Clock pin slew: registers that a leaf net reaches far from its buffer move to a buffer of
# their own at their centre. Used after the tree (cts_finish.tcl) with placement parasitics.
#   limit     slew at the pin in ps (the larger of the loaded corners), above which it moves
#   buffer    the new buffer's cell
#   prefix    names of the new buffers and nets, with a number appended
#   diameter  largest side in um of the box of the registers that one new buffer takes
#   reach     how far in um the new buffer may stand outside the box of its parent net's pins
# The slow pins of a leaf net are split in halves across the longer side of their box until
# each group fits the diameter. Where the leaf net's driver is a buffer and the group's centre
# lies within the reach of the parent net's box, the new buffer is the leaf buffer's sibling,
# driven from the same net, so that the moved registers keep their depth in the tree. Else, and
# behind a clock gate, it goes below the leaf net's driver, one stage deeper. A first version
# took all the slow pins of a net onto one sibling: a group spanned 99 um, and a sibling 60 um
# outside its parent net stretched that trunk net to 114 um and 129 ps of slew.
# Items in groups whose box fits the diameter (dbu), by halves across the longer side. Each item
# is a list whose first two elements are its x and y.
proc ::location_groups {items diameter} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {max($width, $height) <= $diameter || [llength $items] < 2} {
        return [list $items]
    }
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $items]
    set half [expr {[llength $sorted] / 2}]
    return [concat [::location_groups [lrange $sorted 0 [expr {$half - 1}]] $diameter] \
        [::location_groups [lrange $sorted $half end] $diameter]]
}

proc ::split_slow_clock_pins {limit buffer prefix {diameter 30} {reach 10}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    set groups [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        if {[get_property $pin slew_max] > $limit} {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [[$iterm getInst] getLocation] x y
            dict lappend groups [get_full_name [get_nets -of_objects $pin]] [list $x $y $pin $iterm]
        }
    }
    set index 0
    set siblings 0
    dict for {name all_pairs} $groups {
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        # Box of the parent net's pins, where the driver is a buffer
        set parent ""
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set parent [[$driver findITerm A] getNet]
            set pxs {}
            set pys {}
            foreach iterm [$parent getITerms] {
                lassign [[$iterm getInst] getLocation] x y
                lappend pxs $x
                lappend pys $y
            }
            set reach_dbu [expr {round($reach * $units)}]
            set box [list [expr {[tcl::mathfunc::min {*}$pxs] - $reach_dbu}] \
                [expr {[tcl::mathfunc::min {*}$pys] - $reach_dbu}] \
                [expr {[tcl::mathfunc::max {*}$pxs] + $reach_dbu}] \
                [expr {[tcl::mathfunc::max {*}$pys] + $reach_dbu}]]
        }
        foreach pairs [::location_groups $all_pairs [expr {round($diameter * $units)}]] {
            set iterms [lmap pair $pairs {lindex $pair 3}]
            set sum_x 0
            set sum_y 0
            foreach iterm $iterms {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $iterms]}]
            set y [expr {$sum_y / [llength $iterms]}]
            set new_name ${prefix}_$index
            set new_net_name ${prefix}_net_$index
            set source $net
            set kind "below the leaf net's driver"
            if {$parent ne "" && $x >= [lindex $box 0] && $y >= [lindex $box 1]
                && $x <= [lindex $box 2] && $y <= [lindex $box 3]} {
                set source $parent
                set kind "beside [$driver getName]"
                incr siblings
            }
            set cell [odb::dbInst_create $block $master $new_name]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set new_net [odb::dbNet_create $block $new_net_name]
            $new_net setSigType CLOCK
            [$cell findITerm A] connect $source
            [$cell findITerm Y] connect $new_net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $new_net
            }
            utl::info FLW 963 "clock split: $name, [llength $iterms] clock pins over $limit ps onto $new_name, $kind"
            incr index
        }
    }
    if {$index} {
        global_connect
    }
    utl::info FLW 964 "clock split: $index new leaf buffers, $siblings of them siblings of the leaf buffer"
    return $index
}

# Where a clock port drives a single repeater (a buffer with one load), the repeater moves onto
# the core's edge beside the port, to be legalized by the next detailed placement.
proc ::move_clock_port_buffers {ports {max_span 70}} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    foreach port $ports {
        set bterm [$block findBTerm $port]
        set loads {}
        foreach iterm [[$bterm getNet] getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} {
            utl::warn FLW 968 "clock port $port drives [llength $loads] pins, no buffer moved"
            continue
        }
        set inst [[lindex $loads 0] getInst]
        set fanout 0
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach iterm [[[$inst getFirstOutput] getNet] getITerms] {
                incr fanout [$iterm isInputSignal]
            }
        }
        if {$fanout != 1} {
            utl::warn FLW 968 "clock port $port drives [$inst getName], no repeater, not moved"
            continue
        }
        set box [$bterm getBBox]
        set master [$inst getMaster]
        set x [expr {([$box xMin] + [$box xMax]) / 2 - [$master getWidth] / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 - [$master getHeight] / 2}]
        set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
        set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
        lassign [$inst getLocation] old_x old_y
        $inst setLocation $x $y
        set units [expr {double([$block getDbUnitsPerMicron])}]
        utl::info FLW 969 [format "clock port %s: %s moved %.1f um to the port" $port [$inst getName] \
            [expr {(abs($x - $old_x) + abs($y - $old_y)) / $units}]]

        # Where the moved buffer now drives a single pin more than max_span um away, a copy of it
        # goes half way.
        set out [[$inst getFirstOutput] getNet]
        set next {}
        foreach iterm [$out getITerms] {
            if {[$iterm isInputSignal]} {
                lappend next $iterm
            }
        }
        if {[llength $next] != 1} {
            continue
        }
        lassign [[[lindex $next 0] getInst] getLocation] next_x next_y
        set span [expr {(abs($next_x - $x) + abs($next_y - $y)) / $units}]
        if {$span > $max_span} {
            set repeater [odb::dbInst_create $block $master ${port}_port_repeater]
            $repeater setLocation [expr {($x + $next_x) / 2}] [expr {($y + $next_y) / 2}]
            $repeater setPlacementStatus PLACED
            set repeater_net [odb::dbNet_create $block ${port}_port_repeater_net]
            $repeater_net setSigType CLOCK
            [$repeater findITerm A] connect $out
            [$repeater findITerm Y] connect $repeater_net
            [lindex $next 0] disconnect
            [lindex $next 0] connect $repeater_net
            global_connect
            utl::info FLW 970 [format "clock port %s: %s half way on %.1f um" $port [$repeater getName] $span]
        }
    }
}
