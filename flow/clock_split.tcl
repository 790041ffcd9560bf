# Clock pin slew: registers that a leaf net reaches far from its buffer move to a buffer of
# their own at their centre. Used after the tree (cts_finish.tcl) with placement parasitics
# and on the routed database (eco.tcl) with extracted ones.
#   limit   slew at the pin in ps (the larger of the loaded corners), above which it moves
#   buffer  the new buffer's cell
#   prefix  names of the new buffers and nets, with a number appended
# Where the leaf net's driver is a buffer, the new buffer is its sibling, driven from the same
# net, so that the moved registers keep their depth in the tree. A first version hung them
# below the leaf buffer instead, and the added stage put those registers 34 ps after the
# latest of the others. Behind a clock gate the new buffer still goes below the gate.
proc ::split_slow_clock_pins {limit buffer prefix} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster $buffer]
    set groups [dict create]
    foreach pin [get_pins -hierarchical */CLK] {
        if {[get_property $pin slew_max] > $limit} {
            dict lappend groups [get_full_name [get_nets -of_objects $pin]] $pin
        }
    }
    set index 0
    dict for {name pins} $groups {
        set sum_x 0
        set sum_y 0
        set iterms {}
        foreach pin $pins {
            set iterm [sta::sta_to_db_pin $pin]
            lappend iterms $iterm
            lassign [[$iterm getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {$sum_x / [llength $pins]}]
        set y [expr {$sum_y / [llength $pins]}]
        set net [$block findNet $name]
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        set new_name ${prefix}_$index
        set new_net_name ${prefix}_net_$index
        if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
            set parent [[$driver findITerm A] getNet]
            set cell [odb::dbInst_create $block $master $new_name]
            $cell setLocation $x $y
            $cell setPlacementStatus PLACED
            set new_net [odb::dbNet_create $block $new_net_name]
            $new_net setSigType CLOCK
            [$cell findITerm A] connect $parent
            [$cell findITerm Y] connect $new_net
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $new_net
            }
            set kind "beside [$driver getName]"
        } else {
            insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins $pins \
                -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
                -buffer_name $new_name -net_name $new_net_name
            set kind "below the leaf net's driver"
        }
        utl::info FLW 963 "clock split: $name, [llength $pins] clock pins over $limit ps onto $new_name, $kind"
        incr index
    }
    if {$index} {
        global_connect
    }
    utl::info FLW 964 "clock split: $index new leaf buffers"
    return $index
}
