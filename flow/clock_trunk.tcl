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
    set held 0
    set cells [::trunk_cells]
    set before [::clock_reach_by_net [dict keys $cells]]
    dict for {name inst} $cells {
        set box [$inst getBBox]
        lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
        lassign [$inst getLocation] x y

        # Off the M7 pair: its straps' joint x extent, to either side on a whole site, the nearer
        # side first
        set xs [list $x]
        set margin [dict get $clearance M7]
        lassign [::strap_span [dict get $straps M7] $x0 $y0 $x1 $y1 $margin 0] left right
        if {$left ne ""} {
            set sites_right [expr {int(ceil(($right + $margin - $row_x) / double($site_width)))}]
            set sites_left [expr {int(floor(($left - $margin - ($x1 - $x0) - $row_x) / double($site_width)))}]
            set xs [lsort -integer -command [list ::nearer $x] [list \
                [expr {$row_x + $sites_right * $site_width}] [expr {$row_x + $sites_left * $site_width}]]]
        }

        # Off the M6 pair in the same way, across its joint y extent, onto a whole row
        set ys [list $y]
        set margin [dict get $clearance M6]
        lassign [::strap_span [dict get $straps M6] $x0 $y0 $x1 $y1 $margin 1] bottom top
        if {$bottom ne ""} {
            set rows_up [expr {int(ceil(($top + $margin - $row_y) / double($row_height)))}]
            set rows_down [expr {int(floor(($bottom - $margin - ($y1 - $y0) - $row_y) / double($row_height)))}]
            set ys [lsort -integer -command [list ::nearer $y] [list \
                [expr {$row_y + $rows_up * $row_height}] [expr {$row_y + $rows_down * $row_height}]]]
        }
        if {[llength $xs] == 1 && [llength $ys] == 1} {
            continue
        }

        # The nearest of the sides whose move keeps the cell's clock nets within reach
        set entries [::clock_net_pins $inst]
        set choices {}
        foreach new_x $xs {
            foreach new_y $ys {
                lappend choices [list [expr {abs($new_x - $x) + abs($new_y - $y)}] $new_x $new_y]
            }
        }
        set chosen ""
        foreach choice [lsort -integer -index 0 $choices] {
            lassign $choice cost new_x new_y
            if {[::move_keeps_reach $entries [expr {$new_x - $x}] [expr {$new_y - $y}]]} {
                set chosen $choice
                break
            }
        }
        if {$chosen eq ""} {
            incr held
            utl::warn FLW 947 "trunk strap pair: $name stays, no side of its pairs within reach"
            continue
        }
        lassign $chosen cost new_x new_y
        $inst setLocation $new_x $new_y
        utl::info FLW 945 [format "trunk strap pair: %s moves by %.2f, %.2f um" $name \
            [expr {($new_x - $x) / double($units)}] [expr {($new_y - $y) / double($units)}]]
        lappend moved $name
    }
    utl::info FLW 946 "trunk strap pair: [llength $moved] cells moved, $held stay for their clock nets' reach"
    ::report_clock_reach 948 "clearing" $before $moved
    return $moved
}

proc ::nearer {origin a b} {
    return [expr {abs($a - $origin) - abs($b - $origin)}]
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

# Reach of a moved trunk cell. Each move of ::clear_trunk_strap_columns and
# ::seat_trunk_cells_clear keeps, on every clock net of the cell, the worst driver-to-load
# distance (Manhattan, between pin centres) within the larger of its distance before the move and
# a reach set by the net's driver. Figures from the routed SS extraction of release 1.4:
# - A clock gate (ICGx1) drives one BUFx16f. The four clock-net pins over 45 ps in release 1.4
#   were such inputs, 19.1, 19.4, 25.9 and 33.7 um from their gates, at 53.8, 53.4, 65.7 and
#   73.5 ps: about 27.6 ps plus 1.36 ps a um, so 42 ps at 10.6 um. The reach keeps a quarter of
#   that for the route's detours: 8 um.
# - A buffer (BUFx12f or BUFx16f) drives up to 30 loads, and its output slew rises about 0.74 ps
#   a fF (clkbuf_regs_0_ 12.9 ps at 6.9 fF, clkbuf_leaf_11_core_clk_regs 27.3 ps at 26.4 fF),
#   with about 0.13 fF a um of clock wire (the word[3] gate's net: 2.1 fF at 2 um of wire in
#   release 1.3, 6.1 fF at 33.7 um in 1.4), so 0.09 ps a um at the driver, and about twice that
#   at the far pin with the wire's own resistance. The fullest leaf net read 29.8 ps at its far
#   pin, 12 ps short of 42 ps, which 0.19 ps a um reaches at about 60 um. The reach keeps a
#   quarter of that: 45 um.
# A cell with no clear site within reach stays where it is, breaking the clearance, and
# ::count_trunk_pins_near_pairs counts it.
set ::trunk_cell_reach [dict create ICG 8.0 BUF 45.0]

proc ::driver_reach {master} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set kind [expr {[string match ICG* $master] ? "ICG" : "BUF"}]
    return [expr {round([dict get $::trunk_cell_reach $kind] * $units)}]
}

# Clock nets of an instance, as a list of {net pin_x pin_y is_driver others allowed}: the centre
# of the instance's own pin on the net, whether that pin drives it, the other pins' centres, with
# the driver first where the instance's pin is a load, and the worst driver-to-load distance that
# a move may leave, in database units: the larger of the distance now and the driver's reach.
proc ::clock_net_pins {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "CLOCK"} {
            continue
        }
        set own [::pin_centre $iterm]
        set driver ""
        set master [[$inst getMaster] getName]
        set loads {}
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst} {
                continue
            }
            if {[$other isOutputSignal]} {
                set driver [::pin_centre $other]
                set master [[[$other getInst] getMaster] getName]
            } else {
                lappend loads [::pin_centre $other]
            }
        }
        set is_driver [$iterm isOutputSignal]
        if {!$is_driver && $driver eq ""} {
            continue
        }
        set entry [list $net {*}$own $is_driver [expr {$is_driver ? $loads : [list $driver {*}$loads]}]]
        lappend nets [list {*}$entry [expr {max([::clock_net_reach $entry 0 0], [::driver_reach $master])}]]
    }
    return $nets
}

proc ::pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Worst driver-to-load distance of one entry of ::clock_net_pins with the instance moved by dx, dy
proc ::clock_net_reach {entry dx dy} {
    lassign $entry net x y is_driver others
    set x [expr {$x + $dx}]
    set y [expr {$y + $dy}]
    set worst 0
    if {$is_driver} {
        foreach point $others {
            lassign $point px py
            set worst [expr {max($worst, abs($px - $x) + abs($py - $y))}]
        }
        return $worst
    }
    lassign [lindex $others 0] dx0 dy0
    set worst [expr {abs($dx0 - $x) + abs($dy0 - $y)}]
    foreach point [lrange $others 1 end] {
        lassign $point px py
        set worst [expr {max($worst, abs($px - $dx0) + abs($py - $dy0))}]
    }
    return $worst
}

# Whether a move by dx, dy keeps every clock net of the instance within its allowed distance
proc ::move_keeps_reach {entries dx dy} {
    foreach entry $entries {
        if {[::clock_net_reach $entry $dx $dy] > [lindex $entry 5]} {
            return 0
        }
    }
    return 1
}

# Worst driver-to-load distance, in um, of each clock net of the named instances, as a dict of
# net name to distance
proc ::clock_reach_by_net {names} {
    set block [ord::get_db_block]
    set units [$block getDbUnitsPerMicron]
    set reach [dict create]
    foreach name $names {
        foreach entry [::clock_net_pins [$block findInst $name]] {
            dict set reach [[lindex $entry 0] getName] [expr {[::clock_net_reach $entry 0 0] / double($units)}]
        }
    }
    return $reach
}

# Prints the worst distance of ::clock_reach_by_net before and after a step, on the nets of
# the cells that it moved, and the largest growth on one net
proc ::report_clock_reach {id step before names} {
    set after [::clock_reach_by_net $names]
    set worst_before {0.0 -}
    set worst_after {0.0 -}
    set growth {0.0 -}
    dict for {net reach} $after {
        set old [expr {[dict exists $before $net] ? [dict get $before $net] : $reach}]
        if {$old > [lindex $worst_before 0]} {
            set worst_before [list $old $net]
        }
        if {$reach > [lindex $worst_after 0]} {
            set worst_after [list $reach $net]
        }
        if {$reach - $old > [lindex $growth 0]} {
            set growth [list [expr {$reach - $old}] $net]
        }
    }
    utl::info FLW $id [format "trunk strap pair: %s, worst clock driver-to-load distance on the moved cells'\
        %d nets %.1f um before (%s), %.1f um after (%s), largest growth %.1f um (%s), reach %.1f um behind a clock gate, %.1f behind a buffer" \
        $step [dict size $after] {*}$worst_before {*}$worst_after {*}$growth \
        [dict get $::trunk_cell_reach ICG] [dict get $::trunk_cell_reach BUF]]
}

# The legalizer returns a moved cell to the nearest free site, which can lie back inside the
# clearance where the cell's new site was taken. Each trunk cell that still breaks it after a
# detailed placement goes to the nearest free run of sites, within 30 rows and 20 um, whose
# outline keeps the clearance from every M6 and M7 pair, in that row's orientation, and whose
# move keeps the cell's clock nets within reach (::move_keeps_reach), so that the next detailed
# placement has nothing to move. The cells move one at a time, each against the others' new
# places. A clock gate and the one buffer that it drives, whose net allows only the gate's short
# reach, move together where neither finds a site alone: the pair takes the nearest site of the
# cell that broke the clearance from which the other has a site within reach. Prints the worst
# driver-to-load distance over the clock nets of the cells that moved, before and after, and
# returns the names of those cells.
namespace eval ::seat {}

# Rows, occupied intervals and strap pairs of the block, in ::seat's variables
proc ::seat::init {} {
    set block [ord::get_db_block]
    set ::seat::units [$block getDbUnitsPerMicron]
    set ::seat::straps [::strap_boxes]
    set ::seat::m6 [::trunk_pair_clearance M6]
    set ::seat::m7 [::trunk_pair_clearance M7]
    set ::seat::rows [lsort -integer -index 1 [lmap row [$block getRows] {
        list $row {*}[$row getOrigin] [[$row getBBox] xMax]
    }]]
    set ::seat::site [[[lindex $::seat::rows 0 0] getSite] getWidth]
    set ::seat::height [[[lindex $::seat::rows 0 0] getSite] getHeight]
    set ::seat::first_y [lindex $::seat::rows 0 2]
    set ::seat::taken [dict create]
    # Cells that a seat may not overlap even where the legalizer may push cells aside: trunk
    # cells, cells that do not move, and cells outside the core class
    set ::seat::fixed [dict create]
    foreach name [dict keys [::trunk_cells]] {
        dict set ::seat::fixed $name 1
    }
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ni {PLACED UNPLACED SUGGESTED} || [[$inst getMaster] getType] ne "CORE"} {
            dict set ::seat::fixed [$inst getName] 1
        }
    }
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        set low [expr {max(0, ([$box yMin] - $::seat::first_y) / $::seat::height)}]
        set high [expr {([$box yMax] - $::seat::first_y - 1) / $::seat::height}]
        for {set r $low} {$r <= $high} {incr r} {
            dict lappend ::seat::taken $r [list [$box xMin] [$box xMax] [$inst getName]]
        }
    }
}

# Whether an instance's outline breaks the clearance where it stands
proc ::seat::breaks {inst} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    return [expr {[lindex [::strap_span [dict get $::seat::straps M6] $x0 $y0 $x1 $y1 $::seat::m6 1] 0] ne ""
        || [lindex [::strap_span [dict get $::seat::straps M7] $x0 $y0 $x1 $y1 $::seat::m7 0] 0] ne ""}]
}

# Whether a cell of the given width fits at x in row r, clear of the pairs and of every other
# cell than itself, or, with displace set, of every cell that the legalizer may not push aside
proc ::seat::fits {name width r x {displace 0}} {
    lassign [lindex $::seat::rows $r] row row_x row_y row_x_max
    if {$x < $row_x || $x + $width > $row_x_max} {
        return 0
    }
    if {[lindex [::strap_span [dict get $::seat::straps M7] $x $row_y [expr {$x + $width}] \
            [expr {$row_y + $::seat::height}] $::seat::m7 0] 0] ne ""} {
        return 0
    }
    foreach other [dict get $::seat::taken $r] {
        if {[lindex $other 0] < $x + $width && [lindex $other 1] > $x && [lindex $other 2] ne $name
                && (!$displace || [dict exists $::seat::fixed [lindex $other 2]])} {
            return 0
        }
    }
    return 1
}

# Whether row r is clear of the M6 pairs over the x span of a cell
proc ::seat::row_clear {r x0 x1} {
    set row_y [lindex $::seat::rows $r 2]
    return [expr {[lindex [::strap_span [dict get $::seat::straps M6] $x0 $row_y $x1 \
        [expr {$row_y + $::seat::height}] $::seat::m6 1] 0] eq ""}]
}

# Nearest free clear site of an instance, within 30 rows and 20 um, whose move keeps its clock
# nets (entries of ::clock_net_pins) within reach, as {r x}, or an empty list. With displace set,
# the site may hold cells that the legalizer can push aside (::seat::fits).
proc ::seat::nearest {inst entries {displace 0}} {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set here [expr {($y0 - $::seat::first_y) / $::seat::height}]
    set best ""
    set best_cost 0
    for {set step 0} {$step <= 60} {incr step} {
        set r [expr {$here + ($step % 2 ? ($step + 1) / 2 : -$step / 2)}]
        if {$r < 0 || $r >= [llength $::seat::rows]} {
            continue
        }
        lassign [lindex $::seat::rows $r] row row_x row_y row_x_max
        set dy [expr {abs($row_y - $y0)}]
        if {$best ne "" && $dy >= $best_cost} {
            continue
        }
        if {![::seat::row_clear $r $x0 $x1]} {
            continue
        }
        for {set dx 0} {$dx <= 20 * $::seat::units} {incr dx $::seat::site} {
            if {$best ne "" && $dy + $dx >= $best_cost} {
                break
            }
            foreach sign {1 -1} {
                set x [expr {$row_x + round(($x0 + $sign * $dx - $row_x) / double($::seat::site)) * $::seat::site}]
                if {![::seat::fits $name $width $r $x $displace]
                        || ![::move_keeps_reach $entries [expr {$x - $x0}] [expr {$row_y - $y0}]]} {
                    continue
                }
                set best [list $r $x]
                set best_cost [expr {$dy + abs($x - $x0)}]
                break
            }
            if {$best ne "" && [lindex $best 0] == $r} {
                break
            }
        }
    }
    return $best
}

# Every free clear site of an instance within 30 rows and 20 um whose move keeps the given clock
# nets within reach, as {cost r x}, nearest first
proc ::seat::sites {inst entries} {
    set name [$inst getName]
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
    set width [expr {$x1 - $x0}]
    set here [expr {($y0 - $::seat::first_y) / $::seat::height}]
    set found {}
    for {set r [expr {max(0, $here - 30)}]} {$r <= min($here + 30, [llength $::seat::rows] - 1)} {incr r} {
        if {![::seat::row_clear $r $x0 $x1]} {
            continue
        }
        lassign [lindex $::seat::rows $r] row row_x row_y row_x_max
        set dy [expr {abs($row_y - $y0)}]
        set low [expr {$row_x + round(($x0 - 20 * $::seat::units - $row_x) / double($::seat::site)) * $::seat::site}]
        for {set x $low} {$x <= $x0 + 20 * $::seat::units} {incr x $::seat::site} {
            if {[::seat::fits $name $width $r $x]
                    && [::move_keeps_reach $entries [expr {$x - $x0}] [expr {$row_y - $y0}]]} {
                lappend found [list [expr {$dy + abs($x - $x0)}] $r $x]
            }
        }
    }
    return [lsort -integer -index 0 $found]
}

# Moves an instance to site x of row r, in the row's orientation
proc ::seat::place {inst r x} {
    set name [$inst getName]
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set low [expr {max(0, ([$box yMin] - $::seat::first_y) / $::seat::height)}]
    set high [expr {([$box yMax] - $::seat::first_y - 1) / $::seat::height}]
    for {set old $low} {$old <= $high} {incr old} {
        dict set ::seat::taken $old [lsearch -all -inline -not -index 2 [dict get $::seat::taken $old] $name]
    }
    lassign [lindex $::seat::rows $r] row row_x row_y
    $inst setOrient [$row getOrient]
    $inst setLocation $x $row_y
    dict lappend ::seat::taken $r [list $x [expr {$x + $width}] $name]
}

# The clock gate or buffer that forms a pair with an instance: the one buffer that a clock gate
# drives, or the gate that drives a buffer alone. Returns {partner shared_net} or an empty list.
proc ::seat::partner {inst} {
    set gate ""
    if {[string match ICG* [[$inst getMaster] getName]]} {
        set gate $inst
    } else {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal] && [string match ICG* [[[$other getInst] getMaster] getName]]} {
                        set gate [$other getInst]
                    }
                }
            }
        }
    }
    if {$gate eq ""} {
        return {}
    }
    set net [[$gate findITerm GCLK] getNet]
    if {$net eq "NULL"} {
        return {}
    }
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
    if {[llength $loads] != 1} {
        return {}
    }
    set other [expr {$gate eq $inst ? [lindex $loads 0] : $gate}]
    if {$other eq $inst} {
        return {}
    }
    return [list $other $net]
}

# A pair's move: the nearest site of the instance, from its first 400, whose nets other than
# the shared one stay within reach and from which the partner has a free clear site within
# reach, the shared net held to the distance that it allowed before. Returns the moves as
# {{inst r x} {partner r x}}, or an empty list; the instances are left where they stood.
proc ::seat::pair_move {inst partner shared} {
    set entries [::clock_net_pins $inst]
    set allowed ""
    set own {}
    foreach entry $entries {
        if {[lindex $entry 0] eq $shared} {
            set allowed [lindex $entry 5]
        } else {
            lappend own $entry
        }
    }
    if {$allowed eq ""} {
        return {}
    }
    lassign [$inst getLocation] home_x home_y
    set home_orient [$inst getOrient]
    set home_r [expr {($home_y - $::seat::first_y) / $::seat::height}]
    set saved_taken $::seat::taken
    set result {}
    foreach site [lrange [::seat::sites $inst $own] 0 399] {
        lassign $site cost r x
        ::seat::place $inst $r $x
        set partner_entries {}
        foreach entry [::clock_net_pins $partner] {
            if {[lindex $entry 0] eq $shared} {
                lset entry 5 $allowed
            }
            lappend partner_entries $entry
        }
        if {![::seat::breaks $partner] && [::move_keeps_reach $partner_entries 0 0]} {
            set spot [list [expr {([lindex [$partner getLocation] 1] - $::seat::first_y) / $::seat::height}] \
                [lindex [$partner getLocation] 0]]
        } else {
            set spot [::seat::nearest $partner $partner_entries]
        }
        $inst setOrient $home_orient
        $inst setLocation $home_x $home_y
        set ::seat::taken $saved_taken
        if {[llength $spot]} {
            set result [list [list $inst $r $x] [list $partner {*}$spot]]
            break
        }
    }
    return $result
}

proc ::seat_trunk_cells_clear {{displace 0}} {
    set block [ord::get_db_block]
    ::seat::init
    set unseated 0
    set seated {}
    set candidates {}
    dict for {name inst} [::trunk_cells] {
        if {[::seat::breaks $inst]} {
            lappend candidates $name
        }
    }
    set pairs 0
    set pushed {}
    set before [::clock_reach_by_net [concat $candidates [lmap name $candidates {
        set partner [lindex [::seat::partner [$block findInst $name]] 0]
        expr {$partner eq "" ? [continue] : [$partner getName]}
    }]]]
    foreach name $candidates {
        set inst [$block findInst $name]
        if {![::seat::breaks $inst]} {
            continue
        }
        set entries [::clock_net_pins $inst]
        set spot [::seat::nearest $inst $entries]
        if {[llength $spot]} {
            ::seat::place $inst {*}$spot
            lappend seated $name
            continue
        }
        lassign [::seat::partner $inst] partner shared
        set moves {}
        if {$partner ne ""} {
            set moves [::seat::pair_move $inst $partner [$shared getName]]
        }
        if {[llength $moves]} {
            incr pairs
            foreach move $moves {
                lassign $move cell r x
                ::seat::place $cell $r $x
                if {[lsearch -exact $seated [$cell getName]] < 0} {
                    lappend seated [$cell getName]
                }
            }
            utl::info FLW 1016 "trunk strap pair: $name seated with [$partner getName], which its clock gate's reach holds"
            continue
        }
        if {$displace} {
            set spot [::seat::nearest $inst $entries 1]
            if {[llength $spot]} {
                ::seat::place $inst {*}$spot
                lappend seated $name
                lappend pushed $inst
                continue
            }
        }
        incr unseated
        utl::warn FLW 1000 "trunk strap pair: no clear site within reach for $name"
    }

    # Every trunk cell stays put while the legalizer pushes aside the cells under those seated
    # over others
    if {[llength $pushed]} {
        set held {}
        dict for {name inst} [::trunk_cells] {
            if {[$inst getPlacementStatus] eq "PLACED"} {
                $inst setPlacementStatus LOCKED
                lappend held $inst
            }
        }
        detailed_placement
        foreach inst $held {
            $inst setPlacementStatus PLACED
        }
    }
    utl::info FLW 1001 "trunk strap pair: [llength $seated] trunk cells seated clear of the pairs, $pairs pairs of\
        them together, [llength $pushed] over cells that the legalizer pushed aside, $unseated found no clear\
        site within reach"
    ::report_clock_reach 1011 "seating" $before $seated
    return $seated
}
