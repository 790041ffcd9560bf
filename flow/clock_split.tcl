# Clock pin slew: registers that a leaf net reaches far from its buffer move to a buffer of
# their own at their centre. Used after the tree (cts_finish.tcl) with placement parasitics
# and on the routed database (eco.tcl) with extracted ones.
#   limit   slew at the pin in ps (the larger of the loaded corners), above which it moves
#   buffer  the new buffer's cell
#   prefix  names of the new buffers and nets, with a number appended
proc ::split_slow_clock_pins {limit buffer prefix} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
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
        foreach pin $pins {
            lassign [[[sta::sta_to_db_pin $pin] getInst] getLocation] x y
            incr sum_x $x
            incr sum_y $y
        }
        set x [expr {double($sum_x) / [llength $pins] / $units}]
        set y [expr {double($sum_y) / [llength $pins] / $units}]
        insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins $pins \
            -location [list $x $y] -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index
        utl::info FLW 963 "clock split: $name, [llength $pins] clock pins over $limit ps onto ${prefix}_$index"
        incr index
    }
    utl::info FLW 964 "clock split: $index new leaf buffers"
    return $index
}
