# Clock pin slew: registers that a leaf net reaches far from its buffer move to a buffer of
# their own at their centre. Used after the tree (cts_finish.tcl) with placement parasitics.
#   limit     slew at the pin in ps (the larger of the loaded corners), above which it moves
#   buffer    the new buffer's cell
#   prefix    names of the new buffers and nets, with a number appended
#   diameter  largest side in um of the box of the registers that one new buffer takes
#   reach     how far in um the new buffer may stand outside the box of its parent net's pins
#   kept_buffer  the cell for groups of registers that move only because their net gets a buffer
#             below it (the buffer's cell where empty)
# The slow pins of a leaf net are split in halves across the longer side of their box until
# each group fits the diameter. Where the leaf net's driver is a buffer and the group's centre
# lies within the reach of the parent net's box, the new buffer is the leaf buffer's sibling,
# driven from the same net, so that the moved registers keep their depth in the tree. Else, and
# behind a clock gate, it goes below the leaf net's driver, one stage deeper, and no further than
# the reach outside the box of the leaf net's other pins. A leaf net that gets a buffer below it
# also moves its other registers onto buffers, so that it drives clock cells only. A first version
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

# Mean location (dbu) of the instances of a group's pins
proc ::group_centre {pairs} {
    set sum_x 0
    set sum_y 0
    foreach pair $pairs {
        lassign [[[lindex $pair 3] getInst] getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    return [list [expr {$sum_x / [llength $pairs]}] [expr {$sum_y / [llength $pairs]}]]
}

proc ::split_slow_clock_pins {limit buffer prefix {diameter 30} {reach 10} {kept_buffer ""}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    set kept_master [expr {$kept_buffer eq "" ? $master : [[ord::get_db] findMaster $kept_buffer]}]
    set groups [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
            continue
        }
        if {[get_property $pin slew_max] > $limit} {
            set iterm [sta::sta_to_db_pin $pin]
            lassign [[$iterm getInst] getLocation] x y
            dict lappend groups [[$iterm getNet] getName] [list $x $y $pin $iterm]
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
        set box {}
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
        # Box of the leaf net's real loads that stay on it, or its driver where none stays. A new
        # buffer below the leaf net's driver whose group lies further than the reach outside it
        # goes half way between the box's edge and the group: in the release 1.0 run one stood
        # beside its two registers, 47 um from the leaf net, and its input saw 56.9 ps at SS, and
        # at the box's edge a trial's buffer drove 69 um to its registers (60.5 ps).
        # A leaf net that would drive new buffers below it and registers beside them moves its
        # other registers onto buffers too, grouped by location in the same way, so that it
        # drives clock cells alone. The router keeps the clock layers for nets that reach no
        # register clock pin, and flow/route_layers.tcl gives such nets the trunk rule and
        # flow/route_finish.tcl their own-pass guides. In the split pass
        # clknet_leaf_7_core_clk_regs kept one register beside three new buffers; routed with
        # the signals, its guide ran 50 um south and back on M2 and M3 (187.5 um for pins
        # within 42 x 17 um), and the two buffers' inputs read 203.5 and 198.4 ps at SS.
        set diameter_dbu [expr {round($diameter * $units)}]
        set slow_groups [::location_groups $all_pairs $diameter_dbu]
        set below 0
        foreach pairs $slow_groups {
            lassign [::group_centre $pairs] x y
            if {$parent eq "" || $x < [lindex $box 0] || $y < [lindex $box 1]
                || $x > [lindex $box 2] || $y > [lindex $box 3]} {
                incr below
            }
        }
        if {$below} {
            set slow_iterms [lmap pair $all_pairs {lindex $pair 3}]
            set kept_pairs {}
            foreach iterm [$net getITerms] {
                set load_master [[$iterm getInst] getMaster]
                if {[$iterm isInputSignal] && [lsearch -exact $slow_iterms $iterm] < 0
                    && [$load_master isSequential] && ![$load_master isBlock]
                    && ![string match ICG* [$load_master getName]]} {
                    lassign [[$iterm getInst] getLocation] x y
                    lappend kept_pairs [list $x $y "" $iterm]
                }
            }
            if {[llength $kept_pairs]} {
                set kept_groups [::location_groups $kept_pairs $diameter_dbu]
                utl::info FLW 984 "clock split: $name drives $below new buffers below it, so its other\
                    [llength $kept_pairs] registers move onto [llength $kept_groups] more"
                set slow_groups [concat $slow_groups $kept_groups]
                set all_pairs [concat $all_pairs $kept_pairs]
            }
        }
        set slow_iterms [lmap pair $all_pairs {lindex $pair 3}]
        set kept_xs {}
        set kept_ys {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [lsearch -exact $slow_iterms $iterm] < 0
                && ![string match clkload* [[$iterm getInst] getName]]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend kept_xs $x
                lappend kept_ys $y
            }
        }
        if {![llength $kept_xs] && $driver ne ""} {
            lassign [$driver getLocation] x y
            lappend kept_xs $x
            lappend kept_ys $y
        }
        foreach pairs $slow_groups {
            set iterms [lmap pair $pairs {lindex $pair 3}]
            lassign [::group_centre $pairs] x y
            set slow 0
            foreach pair $pairs {
                incr slow [expr {[lindex $pair 2] ne ""}]
            }
            set new_name ${prefix}_$index
            set new_net_name ${prefix}_net_$index
            set source $net
            set kind "below the leaf net's driver"
            if {$parent ne "" && $x >= [lindex $box 0] && $y >= [lindex $box 1]
                && $x <= [lindex $box 2] && $y <= [lindex $box 3]} {
                set source $parent
                set kind "beside [$driver getName]"
                incr siblings
            } elseif {[llength $kept_xs]} {
                set reach_dbu [expr {round($reach * $units)}]
                set edge_x [expr {min(max($x, [tcl::mathfunc::min {*}$kept_xs] - $reach_dbu),
                    [tcl::mathfunc::max {*}$kept_xs] + $reach_dbu)}]
                set edge_y [expr {min(max($y, [tcl::mathfunc::min {*}$kept_ys] - $reach_dbu),
                    [tcl::mathfunc::max {*}$kept_ys] + $reach_dbu)}]
                set x [expr {($x + $edge_x) / 2}]
                set y [expr {($y + $edge_y) / 2}]
            }
            set cell [odb::dbInst_create $block [expr {$slow ? $master : $kept_master}] $new_name]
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
            utl::info FLW 963 "clock split: $name, [llength $iterms] clock pins ($slow of them over $limit ps)\
                onto $new_name, $kind"
            incr index
        }
    }
    if {$index} {
        global_connect
    }
    utl::info FLW 964 "clock split: $index new leaf buffers, $siblings of them siblings of the leaf buffer"
    return $index
}

# Tree nets: where a buffer of the tree drives other clock cells (buffers, inverters, clock gates)
# and one of their inputs is over the limit, the net's loads are split in two halves across the
# longer side of their box, and the half whose centre lies further from the driver moves to a
# copy of the driver, driven from the same net as the driver, so that no load changes its depth
# in the tree. In the release 1.0 run the four level-2 nets of core_clk each drove 8 to 10 leaf
# buffers over up to 99 um from one BUFx16f (34 fF, 38 to 43 ps at the driver) and held 27 of
# the 28 clock-net pins over 45 ps at SS; larger drivers had not helped, since the wire itself
# sets the far end's slew.
# The copy stands part of the way from the driver to its half's centre, and the driver may move
# part of the way to its own half's centre. Both lengthen the parent net, so each pair of
# fractions in the list is tried and the one with the lowest worst input slew over the parent
# net and both halves is kept. In a trial on the release 1.0 placement a copy at its half's
# centre slowed the parent net to 64 ps, and one half way, with the driver in place, to 45.2 ps,
# while the driver's own half still reached 47 um (52.6 ps). Run with placement parasitics,
# before the branches are balanced, which absorbs the small change in arrival.
#   limit   slew at an input in ps (the larger of the loaded corners), above which its net splits
#   prefix  names of the new buffers and nets, with a number appended
#   moves   pairs of fractions, the copy's and the driver's, to try
# Worst input slew in ps over the pins that the named nets drive
proc ::clock_net_worst_slew {names} {
    set worst 0.0
    foreach name $names {
        foreach iterm [[[ord::get_db_block] findNet $name] getITerms] {
            if {[$iterm isInputSignal]} {
                set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
                set worst [expr {max($worst, [get_property $pin slew_max])}]
            }
        }
    }
    return $worst
}

proc ::split_slow_tree_nets {limit prefix {moves {{0.25 0} {0.5 0} {0.25 0.25} {0.5 0.25}}}} {
    set block [ord::get_db_block]
    set units [expr {double([$block getDbUnitsPerMicron])}]
    set nets [dict create]
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^(BUF|INV|CKINV|ICG)} $master]} {
            continue
        }
        set pin_name [expr {[string match ICG* $master] ? "CLK" : "A"}]
        set iterm [$inst findITerm $pin_name]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] ne "CLOCK"} {
            continue
        }
        set slew [get_property [get_pins "[$inst getName]/$pin_name"] slew_max]
        if {$slew > $limit} {
            dict set nets [[$iterm getNet] getName] 1
        }
    }
    set index 0
    foreach name [lsort [dict keys $nets]] {
        set net [$block findNet $name]
        set driver ""
        set loads {}
        set registers 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            } elseif {[$iterm isInputSignal]} {
                lassign [[$iterm getInst] getLocation] x y
                lappend loads [list $x $y $iterm]
                set load_master [[$iterm getInst] getMaster]
                incr registers [expr {[$load_master isSequential] && ![string match ICG* [$load_master getName]]}]
            }
        }
        if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
            utl::warn FLW 976 "clock tree split: $name has a slow input but no buffer driving it, not split"
            continue
        }
        # The copy loads the driver's input net, which must have a buffer of its own to take it
        set source [[$driver findITerm A] getNet]
        set source_driver ""
        foreach iterm [$source getITerms] {
            if {[$iterm isOutputSignal]} {
                set source_driver [$iterm getInst]
            }
        }
        if {$source_driver eq "" || ![string match BUF* [[$source_driver getMaster] getName]]} {
            utl::warn FLW 976 "clock tree split: $name has a slow input, but [$driver getName] is driven by no buffer, not split"
            continue
        }
        if {$registers || [llength $loads] < 4} {
            # Register pins are split by ::split_slow_clock_pins, and a net of two or three
            # loads is a repeater chain, not a fan-out
            continue
        }
        set xs [lmap load $loads {lindex $load 0}]
        set ys [lmap load $loads {lindex $load 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -integer -index $axis $loads]
        set half [expr {[llength $sorted] / 2}]
        lassign [$driver getLocation] driver_x driver_y
        set halves {}
        foreach part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
            set x [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap l $part {lindex $l 0}]]] / [llength $part])}]
            set y [expr {round([tcl::mathfunc::double [::tcl::mathop::+ {*}[lmap l $part {lindex $l 1}]]] / [llength $part])}]
            lappend halves [list [expr {abs($x - $driver_x) + abs($y - $driver_y)}] $x $y $part]
        }
        set halves [lsort -real -index 0 $halves]
        lassign [lindex $halves 0] near_distance near_x near_y
        lassign [lindex $halves end] far_distance far_x far_y part
        set copy [odb::dbInst_create $block [$driver getMaster] ${prefix}_$index]
        $copy setLocation $driver_x $driver_y
        $copy setPlacementStatus PLACED
        set copy_net [odb::dbNet_create $block ${prefix}_net_$index]
        $copy_net setSigType CLOCK
        [$copy findITerm A] connect $source
        [$copy getFirstOutput] connect $copy_net
        foreach load $part {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $copy_net
        }

        # Positions
        set best ""
        foreach move $moves {
            lassign $move copy_part driver_part
            $copy setLocation [expr {round($driver_x + $copy_part * ($far_x - $driver_x))}] \
                [expr {round($driver_y + $copy_part * ($far_y - $driver_y))}]
            $driver setLocation [expr {round($driver_x + $driver_part * ($near_x - $driver_x))}] \
                [expr {round($driver_y + $driver_part * ($near_y - $driver_y))}]
            estimate_parasitics -placement
            sta::delays_invalid
            set worst [::clock_net_worst_slew [list [$source getName] $name [$copy_net getName]]]
            if {$best eq "" || $worst < [lindex $best 0]} {
                set best [list $worst $copy_part $driver_part]
            }
        }
        lassign $best worst copy_part driver_part
        $copy setLocation [expr {round($driver_x + $copy_part * ($far_x - $driver_x))}] \
            [expr {round($driver_y + $copy_part * ($far_y - $driver_y))}]
        $driver setLocation [expr {round($driver_x + $driver_part * ($near_x - $driver_x))}] \
            [expr {round($driver_y + $driver_part * ($near_y - $driver_y))}]
        utl::info FLW 977 [format "clock tree split: %s, %d of %d loads onto %s at %.1f um from %s, which moves %.1f um, worst input %.1f ps" \
            $name [llength $part] [llength $loads] ${prefix}_$index [expr {$copy_part * $far_distance / $units}] \
            [$driver getName] [expr {$driver_part * $near_distance / $units}] $worst]
        if {$worst > $limit} {
            utl::warn FLW 979 [format "clock tree split: %s still has an input at %.1f ps" $name $worst]
        }
        incr index
    }
    if {$index} {
        global_connect
    }
    utl::info FLW 978 "clock tree split: $index tree nets split"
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
