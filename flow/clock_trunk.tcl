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

# Trunk nets route on M6 and M7 only, with M6 across and M7 upright, and the clock wire report
# allows wire below M6 only within 2 um of a pin (::trunk_pin_access, as in
# scripts/clock_layers.py). Where a strap pair lies inside
# that window, it takes part of the window's tracks on its layer: the tracks over the pair, and
# those within the trunk rule's spacing of it. A wire that crosses the pair lands on the first
# track beyond it, at the pair's joint width (0.672 um on M6, 1.28 um on M7) plus the rule's
# double spacing and half a wire width (0.080 um) past its near edge. From a pin d um from the
# near edge that landing lies inside the window only for d < 2.0 - 0.672 - 0.080 = 1.248 um on
# M6 (0.640 um on M7), and then on a few tracks only; from 1.248 to 2.08 um the pin has neither
# a track beyond the pair in the window nor the window's full width of tracks on its own side.
# In release 1.3 the register tree's root buffer stood 1.18 um below an M6 pair: the 18 M6
# tracks between its pin and the pair were held by signal nets at its column, and the M7 column
# by two other trunk nets, so its wire climbed 2.95 um of M5 across the pair to the first free
# M6 track beyond it, 1.0 um outside the window. Each trunk pin is therefore kept at least the
# window plus the spacing and half width, 2.08 um, from the near edge of every M6 and M7 strap
# pair, which puts every track of the window on the pin's own side of the pair. The cell
# outline is held to that clearance, since the pin lies inside it and a cell that moves to a
# row of the other orientation is flipped. Each cell that breaks it moves to the nearer side of
# the pair, onto a whole row or site, to be legalized by the next detailed placement; the names
# of the moved cells are returned.
set ::trunk_pin_access 2.0

proc ::trunk_pair_clearance {layer} {
    set block [ord::get_db_block]
    set tech_layer [[ord::get_db_tech] findLayer $layer]
    set window [expr {$::trunk_pin_access * [$block getDbUnitsPerMicron]}]
    return [expr {round($window + 2 * [$tech_layer getSpacing] + [$tech_layer getWidth] / 2.0)}]
}

# Boxes of the M6 and M7 straps of both supplies, as a dict of layer to {x0 y0 x1 y1} lists
proc ::strap_boxes {} {
    set block [ord::get_db_block]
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
    return $straps
}

# Instances on trunk nets, as a dict of name to instance: clock nets that reach no register
# or macro clock pin
proc ::trunk_cells {} {
    set cells [dict create]
    foreach net [::trunk_nets] {
        foreach iterm [$net getITerms] {
            dict set cells [[$iterm getInst] getName] [$iterm getInst]
        }
    }
    return $cells
}

proc ::trunk_nets {} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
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
            lappend nets $net
        }
    }
    return $nets
}

proc ::clear_trunk_strap_columns {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set straps [::strap_boxes]
    set clearance [dict create M6 [::trunk_pair_clearance M6] M7 [::trunk_pair_clearance M7]]

    set row [lindex [$block getRows] 0]
    lassign [$row getOrigin] row_x row_y
    set row_height [[$row getSite] getHeight]
    set site_width [[$row getSite] getWidth]
    set moved {}
    dict for {name inst} [::trunk_cells] {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        lassign [$inst getLocation] x y
        set new_x $x
        set new_y $y

        # Off the M7 pair: its straps' joint x extent, to the nearer side and a whole site
        set margin [dict get $clearance M7]
        lassign [::strap_span [dict get $straps M7] $x0 $y0 $x1 $y1 $margin 0] left right
        if {$left ne ""} {
            if {($x0 + $x1) / 2 >= ($left + $right) / 2} {
                set sites [expr {int(ceil(($right + $margin - $row_x) / double($site_width)))}]
            } else {
                set sites [expr {int(floor(($left - $margin - ($x1 - $x0) - $row_x) / double($site_width)))}]
            }
            set new_x [expr {$row_x + $sites * $site_width}]
        }

        # Off the M6 pair in the same way, across its joint y extent, onto a whole row
        set margin [dict get $clearance M6]
        lassign [::strap_span [dict get $straps M6] $x0 $y0 $x1 $y1 $margin 1] bottom top
        if {$bottom ne ""} {
            if {($y0 + $y1) / 2 >= ($bottom + $top) / 2} {
                set rows [expr {int(ceil(($top + $margin - $row_y) / double($row_height)))}]
            } else {
                set rows [expr {int(floor(($bottom - $margin - ($y1 - $y0) - $row_y) / double($row_height)))}]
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

# Trunk pins that break the clearance of ::clear_trunk_strap_columns, counted on the pin boxes
# themselves: each pin closer than the clearance to an M6 pair across y, or to an M7 pair
# across x, where the pair runs past the pin. Prints the count and the first few pins, and
# returns the count.
proc ::count_trunk_pins_near_pairs {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set straps [::strap_boxes]
    set breaking {}
    set pins 0
    foreach net [::trunk_nets] {
        foreach iterm [$net getITerms] {
            incr pins
            set box [$iterm getBBox]
            foreach {layer level} {M6 1 M7 0} {
                set margin [::trunk_pair_clearance $layer]
                lassign [::strap_span [dict get $straps $layer] [$box xMin] [$box yMin] \
                    [$box xMax] [$box yMax] $margin $level] low high
                if {$low ne ""} {
                    lassign [expr {$level ? [list [$box yMin] [$box yMax]] : [list [$box xMin] [$box xMax]]}] from to
                    set gap [expr {max(0, max($low - $to, $from - $high)) / double($units)}]
                    lappend breaking [format "%s/%s %s %.2f um" [[$iterm getInst] getName] \
                        [[$iterm getMTerm] getName] $layer $gap]
                }
            }
        }
    }
    utl::info FLW 998 [format "trunk strap pair: %d of %d trunk pins within %.2f um (M6) or %.2f um (M7) of a pair" \
        [llength $breaking] $pins [expr {[::trunk_pair_clearance M6] / double($units)}] \
        [expr {[::trunk_pair_clearance M7] / double($units)}]]
    foreach line [lrange $breaking 0 9] {
        utl::info FLW 999 "trunk strap pair: $line"
    }
    return [llength $breaking]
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

# The legalizer returns a moved cell to the nearest free site, which can lie back inside the
# clearance where the cell's new site was taken. Each trunk cell that still breaks it after a
# detailed placement goes to the nearest free run of sites, within 30 rows and 20 um, whose
# outline keeps the clearance from every M6 and M7 pair, in that row's orientation, so that the
# next detailed placement has nothing to move. Returns the names of the cells that moved.
proc ::seat_trunk_cells_clear {} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set straps [::strap_boxes]
    set m6 [::trunk_pair_clearance M6]
    set m7 [::trunk_pair_clearance M7]
    set rows [lsort -integer -index 1 [lmap row [$block getRows] {
        list $row {*}[$row getOrigin] [[$row getBBox] xMax]
    }]]
    set site [[[lindex $rows 0 0] getSite] getWidth]
    set height [[[lindex $rows 0 0] getSite] getHeight]
    set first_y [lindex $rows 0 2]

    # Occupied x intervals in each row, by row index
    set taken [dict create]
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set low [expr {max(0, ([$box yMin] - $first_y) / $height)}]
        set high [expr {([$box yMax] - $first_y - 1) / $height}]
        for {set r $low} {$r <= $high} {incr r} {
            dict lappend taken $r [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }

    set unseated 0
    set seated {}
    dict for {name inst} [::trunk_cells] {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        if {[lindex [::strap_span [dict get $straps M6] $x0 $y0 $x1 $y1 $m6 1] 0] eq ""
            && [lindex [::strap_span [dict get $straps M7] $x0 $y0 $x1 $y1 $m7 0] 0] eq ""} {
            continue
        }
        set width [expr {$x1 - $x0}]
        set here [expr {($y0 - $first_y) / $height}]
        set best ""
        set best_cost 0
        for {set step 0} {$step <= 60} {incr step} {
            set r [expr {$here + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
            if {$r < 0 || $r >= [llength $rows]} {
                continue
            }
            lassign [lindex $rows $r] row row_x row_y row_x_max
            set dy [expr {abs($row_y - $y0)}]
            if {$best ne "" && $dy >= $best_cost} {
                continue
            }
            if {[lindex [::strap_span [dict get $straps M6] $x0 $row_y $x1 [expr {$row_y + $height}] $m6 1] 0] ne ""} {
                continue
            }
            set others [lsearch -all -inline -not -index 2 [dict get $taken $r] $name]
            for {set dx 0} {$dx <= 20 * $units} {incr dx $site} {
                if {$best ne "" && $dy + $dx >= $best_cost} {
                    break
                }
                foreach sign {1 -1} {
                    set x [expr {$row_x + round(($x0 + $sign * $dx - $row_x) / double($site)) * $site}]
                    if {$x < $row_x || $x + $width > $row_x_max} {
                        continue
                    }
                    if {[lindex [::strap_span [dict get $straps M7] $x $row_y [expr {$x + $width}] \
                            [expr {$row_y + $height}] $m7 0] 0] ne ""} {
                        continue
                    }
                    set free 1
                    foreach other $others {
                        if {[lindex $other 0] < $x + $width && [lindex $other 1] > $x} {
                            set free 0
                            break
                        }
                    }
                    if {$free} {
                        set best [list $r $x $row]
                        set best_cost [expr {$dy + abs($x - $x0)}]
                        break
                    }
                }
                if {$best ne "" && [lindex $best 0] == $r} {
                    break
                }
            }
        }
        if {$best eq ""} {
            incr unseated
            utl::warn FLW 1000 "trunk strap pair: no clear site for $name"
            continue
        }
        lassign $best r x row
        set old_r $here
        dict set taken $old_r [lsearch -all -inline -not -index 2 [dict get $taken $old_r] $name]
        $inst setOrient [$row getOrient]
        $inst setLocation $x [lindex $rows $r 2]
        dict lappend taken $r [list $x [expr {$x + $width}] $name]
        lappend seated $name
    }
    utl::info FLW 1001 "trunk strap pair: [llength $seated] trunk cells seated clear of the pairs,\
        $unseated found no clear site"
    return $seated
}
