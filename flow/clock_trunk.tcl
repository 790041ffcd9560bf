# Clock gate copies and branch balancing for the core_clk tree. cts_prepare.tcl sources this
# file and calls ::split_clock_gates once the macro clock pins are off the net, and
# cts_finish.tcl calls ::balance_clock_trunk before the clock split and ::balance_macro_clocks.
# ::balance_clock_trunk uses ::location_groups of flow/clock_split.tcl.

# A gate whose registers spread across the band needs four buffer levels below it, about 130 ps,
# and the tree step pads every other gate to match. Each gate of more than CLOCK_GATE_SINKS
# registers is therefore copied, and its registers are shared out among the copies in order
# along the longer side of their box, so that every gate drives a compact group.
proc ::split_clock_gates {} {
    set block [ord::get_db_block]
    set port_net [[$block findBTerm core_clk] getNet]
    set gated {}
    set copies 0
    foreach iterm [$port_net getITerms] {
        set gate [$iterm getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            continue
        }
        set net [[$gate findITerm GCLK] getNet]
        lappend gated [$net getName]
        set loads {}
        foreach load [$net getITerms] {
            if {[$load isInputSignal]} {
                lappend loads $load
            }
        }
        set count [expr {int(ceil(double([llength $loads]) / $::env(CLOCK_GATE_SINKS)))}]
        if {$count < 2} {
            continue
        }

        # Registers in order along the longer side
        set xs [lmap load $loads {lindex [[$load getInst] getLocation] 0}]
        set ys [lmap load $loads {lindex [[$load getInst] getLocation] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
            [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set loads [lsort -integer -command [list apply {{axis a b} {
            expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
        }} $axis] $loads]
        set size [expr {int(ceil(double([llength $loads]) / $count))}]

        # The first group stays on the gate, each other group gets a copy at its centre
        for {set part 0} {$part < $count} {incr part} {
            set group [lrange $loads [expr {$part * $size}] [expr {($part + 1) * $size - 1}]]
            set sum_x 0
            set sum_y 0
            foreach load $group {
                lassign [[$load getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set x [expr {$sum_x / [llength $group]}]
            set y [expr {$sum_y / [llength $group]}]
            if {$part == 0} {
                $gate setLocation $x $y
                continue
            }
            set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy_$part"]
            foreach pin {CLK ENA SE} {
                [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
            }
            set copy_net [odb::dbNet_create $block "[$net getName]_copy_$part"]
            $copy_net setSigType CLOCK
            [$copy findITerm GCLK] connect $copy_net
            foreach load $group {
                $load disconnect
                $load connect $copy_net
            }
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            lappend gated [$copy_net getName]
            incr copies
        }
    }
    global_connect

    # With the nets listed, the tree step balances no gate against another, which
    # ::balance_clock_trunk does after it. apb_pclk is listed too, because -clk_nets replaces
    # the search for clock nets.
    set clock_nets [concat [$port_net getName] $gated [[[$block findBTerm apb_pclk] getNet] getName]]
    set ::env(CTS_ARGS) "$::env(CTS_ARGS) -clk_nets {[join $clock_nets " "]}"
    utl::info FLW 941 "clock gates: $copies copies, [llength $gated] gated nets"
}

# Whether a clock gate lies below a net, through buffers
proc ::clock_gate_below {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match ICG* $master]} {
            return 1
        }
        if {[string match BUF* $master]} {
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL" && [::clock_gate_below $output]} {
                return 1
            }
        }
    }
    return 0
}

# Register clock pins below a net, through buffers and clock gates
proc ::clock_branch_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            lappend sinks {*}[::clock_branch_sinks [[$inst findITerm GCLK] getNet]]
        } elseif {[string match BUF* [$master getName]]} {
            # The tree step's dummy loads drive nothing
            set output [[$inst getFirstOutput] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[::clock_branch_sinks $output]
            }
        } elseif {[$master isSequential] && ![$master isBlock]} {
            lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
    return $sinks
}

# Branches of the core_clk tree: each clock gate, and each buffer that drives free registers and
# has no clock gate below it, as input pin names
proc ::clock_trunk_find_branches {} {
    set block [ord::get_db_block]
    set branches {}
    set nets [list [[$block findBTerm core_clk] getNet]]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master]} {
                lappend branches "[$inst getName]/CLK"
            } elseif {[string match BUF* $master]} {
                set output [[$inst getFirstOutput] getNet]
                if {$output eq "NULL"} {
                    continue
                }
                set registers 0
                foreach load [$output getITerms] {
                    set load_master [[$load getInst] getMaster]
                    if {[$load isInputSignal] && [$load_master isSequential] && ![$load_master isBlock]} {
                        incr registers
                    }
                }
                if {$registers && ![::clock_gate_below $output]} {
                    lappend branches "[$inst getName]/[[$iterm getMTerm] getName]"
                } else {
                    lappend nets $output
                }
            }
        }
    }
    return $branches
}

# Latest late arrival at the registers below each branch
proc ::clock_branch_arrivals {branches} {
    set block [ord::get_db_block]
    set arrivals [dict create]
    foreach input $branches {
        set inst [[$block findITerm $input] getInst]
        set below [expr {[string match ICG* [[$inst getMaster] getName]] ?
            [[$inst findITerm GCLK] getNet] : [[$inst getFirstOutput] getNet]}]
        set latest 0.0
        foreach pin [::clock_branch_sinks $below] {
            set latest [expr {max($latest, [get_property [get_pins $pin] arrival_max_rise])}]
        }
        dict set arrivals $input $latest
    }
    return $arrivals
}

# Each clock gate is a branch of the tree, and so is each leaf buffer of the free registers. A
# branch that ends more than CLOCK_TRUNK_WINDOW_PS before the latest moves onto a stage
# buffer behind its net, shared by the early branches of that net that lie within
# CLOCK_TRUNK_STAGE_DIAMETER um of each other, at most
# CLOCK_TRUNK_MAX_STAGES times. Run with propagated clocks and parasitics.
proc ::balance_clock_trunk {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set window $::env(CLOCK_TRUNK_WINDOW_PS)

    # Even with the nets listed, the tree step pads the free registers against its own estimate
    # of the gated subtrees, and they end after every gate. Its delay buffers come out here, and
    # the stages below balance those registers like the gates.
    set removed 0
    foreach inst [$block getInsts] {
        if {![string match delaybuf_* [$inst getName]]} {
            continue
        }
        set input [[$inst findITerm A] getNet]
        set output [[$inst findITerm Y] getNet]
        foreach iterm [$output getITerms] {
            if {[$iterm getInst] ne $inst} {
                $iterm disconnect
                $iterm connect $input
            }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $output
        incr removed
    }
    if {$removed} {
        estimate_parasitics -placement
    }
    set branches [::clock_trunk_find_branches]
    set arrivals [::clock_branch_arrivals $branches]
    set ends [lsort -real [dict values $arrivals]]
    utl::info FLW 942 [format "clock trunk: %d delay buffers removed, %d branches end from %.1f to %.1f ps" \
        $removed [llength $branches] [lindex $ends 0] [lindex $ends end]]

    # Stages
    set target [lindex $ends end]
    set stage_master [[ord::get_db] findMaster $::env(CLOCK_TRUNK_STAGE_BUFFER)]
    set stages 0
    for {set round 1} {$round <= $::env(CLOCK_TRUNK_MAX_STAGES)} {incr round} {
        set early [dict create]
        dict for {input latest} $arrivals {
            if {$latest < $target - $window} {
                set iterm [$block findITerm $input]
                dict lappend early [[$iterm getNet] getName] $iterm
            }
        }
        if {![dict size $early]} {
            break
        }
        set early_groups {}
        dict for {net_name iterms} $early {
            set items [lmap iterm $iterms {concat [[$iterm getInst] getLocation] [list $iterm]}]
            foreach group [::location_groups $items [expr {round($::env(CLOCK_TRUNK_STAGE_DIAMETER) * $units)}]] {
                lappend early_groups $net_name [lmap item $group {lindex $item 2}]
            }
        }
        foreach {net_name iterms} $early_groups {
            set sum_x 0
            set sum_y 0
            foreach iterm $iterms {
                lassign [[$iterm getInst] getLocation] x y
                incr sum_x $x
                incr sum_y $y
            }
            set buffer [odb::dbInst_create $block $stage_master "clock_trunk_stage_${stages}_buffer"]
            set net [odb::dbNet_create $block "clock_trunk_stage_$stages"]
            $net setSigType CLOCK
            [$buffer findITerm A] connect [$block findNet $net_name]
            [$buffer findITerm Y] connect $net
            $buffer setLocation [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
            $buffer setPlacementStatus PLACED
            foreach iterm $iterms {
                $iterm disconnect
                $iterm connect $net
            }
            incr stages
        }
        estimate_parasitics -placement
        set arrivals [::clock_branch_arrivals $branches]
    }
    set ends [lsort -real [dict values $arrivals]]
    utl::info FLW 943 [format "clock trunk: %d stage buffers, branches end from %.1f to %.1f ps" \
        $stages [lindex $ends 0] [lindex $ends end]]
    set early 0
    dict for {input latest} $arrivals {
        incr early [expr {$latest < $target - $window}]
    }
    if {$early} {
        utl::warn FLW 944 "clock trunk: $early branches still end more than $window ps before the latest"
    }
}

# Trunk nets route on M6 and M7 only, with M6 across and M7 upright. Where a cell with a trunk
# net's pin stands under an M7 strap pair, the trunk's M7 wire cannot come down onto the pin,
# and the router takes M5 instead; under an M6 strap pair, M4 takes the place of M6. In release
# 1.2 the longest trunk wire below M6 was 5.4 um of M5 at x = 50.17 um under the VSS strap at
# 49.888 to 50.432 um (clknet_leaf_1_core_clk_regs, to the dummy load clkload524), and the next
# 2.4 um at x = 115.74 um under the VDD strap (to cts_clock_split_7). The global router reads
# these cells as edges without capacity for the trunk nets, at a usage of about 200 against 20:
# of its congestion cells after five extra iterations, 211 of 218 upright ones lay under M7
# pairs and 214 of 249 level ones under M6 pairs, and it sat 13 extra iterations on them. Each
# such cell moves off the strap pairs by margin um, to be legalized by the next detailed
# placement; the names of the moved cells are returned.
proc ::clear_trunk_strap_columns {{margin 1.0}} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set margin_dbu [expr {round($margin * $units)}]

    # Strap boxes on M6 and M7
    set straps [dict create M6 {} M7 {}]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia]} {
                    continue
                }
                set layer [[$box getTechLayer] getName]
                if {[dict exists $straps $layer]} {
                    dict lappend straps $layer [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }

    # Cells on trunk nets: clock nets that reach no register or macro clock pin
    set cells [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
            continue
        }
        set leaf 0
        foreach iterm [$net getITerms] {
            set master [[$iterm getInst] getMaster]
            if {[$iterm isInputSignal] && ([$master isBlock] ||
                ([$master isSequential] && ![string match ICG* [$master getName]]))} {
                set leaf 1
                break
            }
        }
        if {!$leaf} {
            foreach iterm [$net getITerms] {
                dict set cells [[$iterm getInst] getName] [$iterm getInst]
            }
        }
    }

    set row [lindex [$block getRows] 0]
    lassign [$row getOrigin] row_x row_y
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    set moved {}
    dict for {name inst} $cells {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        lassign [$inst getLocation] x y
        set new_x $x
        set new_y $y

        # Off the M7 pair: its straps' joint x extent, to the nearer side and a whole site
        lassign [::strap_span [dict get $straps M7] $x0 $y0 $x1 $y1 $margin_dbu 0] left right
        if {$left ne ""} {
            if {($x0 + $x1) / 2 >= ($left + $right) / 2} {
                set sites [expr {int(ceil(($right + $margin_dbu - $row_x) / double($site_width)))}]
            } else {
                set sites [expr {int(floor(($left - $margin_dbu - ($x1 - $x0) - $row_x) / double($site_width)))}]
            }
            set new_x [expr {$row_x + $sites * $site_width}]
        }

        # Off the M6 pair in the same way, across its joint y extent, onto a whole row
        lassign [::strap_span [dict get $straps M6] $x0 $y0 $x1 $y1 $margin_dbu 1] bottom top
        if {$bottom ne ""} {
            if {($y0 + $y1) / 2 >= ($bottom + $top) / 2} {
                set rows [expr {int(ceil(($top + $margin_dbu - $row_y) / double($row_height)))}]
            } else {
                set rows [expr {int(floor(($bottom - $margin_dbu - ($y1 - $y0) - $row_y) / double($row_height)))}]
            }
            set new_y [expr {$row_y + $rows * $row_height}]
        }

        if {$new_x == $x && $new_y == $y} {
            continue
        }
        $inst setLocation $new_x $new_y
        utl::info FLW 945 [format "trunk strap pair: %s moves by %.2f, %.2f um" $name \
            [expr {($new_x - $x) / double($units)}] [expr {($new_y - $y) / double($units)}]]
        lappend moved $name
    }
    utl::info FLW 946 "trunk strap pair: [llength $moved] cells moved"
    return $moved
}

# Joint extent, across the straps (x for upright straps, y for level ones), of the strap pair
# within margin of a box, or two empty values.
proc ::strap_span {rects x0 y0 x1 y1 margin level} {
    set low ""
    set high ""
    foreach rect $rects {
        lassign $rect a b c d
        if {$a < $x1 + $margin && $c > $x0 - $margin && $b < $y1 + $margin && $d > $y0 - $margin} {
            lassign [expr {$level ? [list $b $d] : [list $a $c]}] from to
            set low [expr {$low eq "" ? $from : min($low, $from)}]
            set high [expr {$high eq "" ? $to : max($high, $to)}]
        }
    }
    if {$low eq ""} {
        return {"" ""}
    }
    foreach rect $rects {
        lassign $rect a b c d
        lassign [expr {$level ? [list $b $d $a $c] : [list $a $c $b $d]}] from to along_from along_to
        set along_low [expr {$level ? $x0 : $y0}]
        set along_high [expr {$level ? $x1 : $y1}]
        if {$along_from < $along_high + $margin && $along_to > $along_low - $margin
                && $from < $high + $margin && $to > $low - $margin} {
            set low [expr {min($low, $from)}]
            set high [expr {max($high, $to)}]
        }
    }
    return [list $low $high]
}
