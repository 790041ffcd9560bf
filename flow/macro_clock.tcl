# Macro clock pins onto the register tree, sourced by flow/cts_finish.tcl after the tree is built.
#
# cts_prepare.tcl takes the SRAM clock pins off the clock net, so that the tree builder does
# not give them a macro tree of their own. Here each pin gets a chain of SLVT buffers fed from
# the branch that drives the nearest clock gate: the chain starts beside that gate and ends in
# MACRO_CLOCK_BUFFER just south of the macro. A gated register sits behind the gate and two or
# three buffer levels, so ::balance_macro_clocks lengthens each chain, one stage at a time, until
# the pin's late arrival at the slow corner is no more than MACRO_CLOCK_EARLY_PS ahead of the mean
# late arrival of the registers, and the pins join the registers' spread instead of leading it.

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

# Clock gates below a root net through buffers, as a list of {net gate}
proc ::clock_gate_branches {root} {
    set found {}
    set seen [dict create $root 1]
    set queue [list $root]
    while {[llength $queue]} {
        set queue [lassign $queue net]
        foreach iterm [$net getITerms] {
            if {[$iterm getIoType] ne "INPUT"} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend found [list $net $inst]
            } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output ne "NULL" && ![dict exists $seen $output]} {
                    dict set seen $output 1
                    lappend queue $output
                }
            }
        }
    }
    return $found
}

set ::macro_clock_chains {}
set final_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
set branches [dict create]
set index 0
foreach entry $::macro_clock_nets {
    lassign $entry inst_name pin_name root_name
    set inst [$block findInst $inst_name]
    set pin [$inst findITerm $pin_name]
    if {![dict exists $branches $root_name]} {
        dict set branches $root_name [::clock_gate_branches [$block findNet $root_name]]
    }
    lassign [$pin getAvgXY] found pin_x pin_y

    set best ""
    set best_distance 1e18
    foreach branch [dict get $branches $root_name] {
        lassign $branch net gate
        lassign [$gate getLocation] x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$distance < $best_distance} {
            set best $net
            set best_gate $gate
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        utl::error FLW 932 "no clock gate below $root_name for $inst_name/$pin_name"
    }

    set buffer [odb::dbInst_create $block $final_master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$final_master getWidth], $pin_x))}]
    set y [expr {[$box yMin] - int(3.0 * $units)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend ::macro_clock_chains [list $index "$inst_name/$pin_name" $best $best_gate]
    utl::info FLW 933 [format "macro clock: %s/%s from %s, beside %s (%.1f um)" $inst_name $pin_name \
        [$best getName] [$best_gate getName] [expr {double($best_distance) / $units}]]
    incr index
}
global_connect

# Late arrival at the slow corner of a clock pin, in ps
proc ::late_arrival {pin_name} {
    set arrival [get_property [get_pins $pin_name] arrival_max_rise]
    if {![string is double -strict $arrival]} {
        utl::error FLW 935 "no clock arrival at $pin_name"
    }
    return $arrival
}

# Mean late arrival over the flop clock pins of core_clk (clock gates and macros aside)
proc ::register_mean_arrival {} {
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock core_clk -clock_pins] {
        set lib_cell [get_property [get_cells -of_objects $pin] ref_name]
        if {![string match *DF* $lib_cell]} {
            continue
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            utl::error FLW 936 "no clock arrival at [get_full_name $pin]"
        }
        set sum [expr {$sum + $arrival}]
        incr count
    }
    if {!$count} {
        utl::error FLW 936 "no core_clk flop with a clock arrival"
    }
    return [expr {$sum / $count}]
}

# Lengthen each macro chain at its start, beside its clock gate, until the pin's arrival lies
# within MACRO_CLOCK_EARLY_PS of the registers' mean. Run with propagated clocks and parasitics.
proc ::balance_macro_clocks {} {
    set block [ord::get_db_block]
    set stage_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_STAGE_BUFFER)]
    set early $::env(MACRO_CLOCK_EARLY_PS)
    set limit $::env(MACRO_CLOCK_MAX_STAGES)
    set mean [::register_mean_arrival]
    set stages [dict create]
    for {set round 1} {$round <= $limit} {incr round} {
        set added 0
        foreach chain $::macro_clock_chains {
            lassign $chain index pin branch gate
            set arrival [::late_arrival $pin]
            if {$arrival >= $mean - $early} {
                continue
            }
            # New first stage: branch -> stage buffer -> the chain's old first input
            set count [expr {[dict exists $stages $index] ? [dict get $stages $index] : 0}]
            set name "macro_clock_stage_${index}_$count"
            set buffer [odb::dbInst_create $block $stage_master $name]
            set net [odb::dbNet_create $block "${name}_net"]
            $net setSigType CLOCK
            set moved {}
            foreach iterm [$branch getITerms] {
                set owner [[$iterm getInst] getName]
                if {[$iterm getIoType] eq "INPUT" && ($owner eq "macro_clock_buffer_$index" ||
                    [string match "macro_clock_stage_${index}_*" $owner])} {
                    lappend moved $iterm
                }
            }
            if {[llength $moved] != 1} {
                utl::error FLW 939 "macro clock chain $index has [llength $moved] inputs on [$branch getName]"
            }
            foreach iterm $moved {
                $iterm disconnect
                $iterm connect $net
            }
            [$buffer findITerm A] connect $branch
            [$buffer findITerm Y] connect $net
            lassign [$gate getLocation] x y
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
            dict set stages $index [expr {$count + 1}]
            incr added
        }
        if {!$added} {
            break
        }
        global_connect
        estimate_parasitics -placement
        set mean [::register_mean_arrival]
    }
    utl::info FLW 937 [format "macro clocks: register mean arrival %.1f ps" $mean]
    foreach chain $::macro_clock_chains {
        lassign $chain index pin
        set count [expr {[dict exists $stages $index] ? [dict get $stages $index] : 0}]
        utl::info FLW 938 [format "macro clock: %s at %.1f ps after %d added stages" $pin [::late_arrival $pin] $count]
    }
}
