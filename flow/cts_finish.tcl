# After the clock tree, run as POST_CTS_TCL: macro clocks, port budgets, timing repair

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

# Macro clocks onto the register tree. The bank data registers sit behind clock gates at
# the channel mouths, so each SRAM clock pin gets a buffer of its own below the row, fed
# from the branch that drives the nearest clock gate. The pin then sees about the
# insertion of the gate plus one stage, a little ahead of its data registers.
set buffer_master [[ord::get_db] findMaster $::env(MACRO_CLOCK_BUFFER)]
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

    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$index"]
    set net [odb::dbNet_create $block "macro_clock_$index"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    $pin connect $net
    set box [$inst getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$buffer_master getWidth], $pin_x))}]
    set y [expr {[$box yMin] - int(3.0 * $units)}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    utl::info FLW 933 [format "macro clock: %s/%s from %s, beside %s (%.1f um)" $inst_name $pin_name \
        [$best getName] [$best_gate getName] [expr {double($best_distance) / $units}]]
    incr index
}
global_connect

# Port budgets count from the mean clock arrival, so the constraints are read again
# on the built tree before timing repair.
estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC)

# With the test controls free, the crossing bound of 909 ps to the APB flops, counted from
# the reference register's arrival, takes the place of their ten-period multicycle, and no
# scan enable tree across the die meets it. Sign-off holds both controls constant, so the
# flow gives these paths the same ten core periods.
set_max_delay 9090 -ignore_clock_latency -from [get_ports {scan_en scan_mode}] -to [get_clocks apb_pclk]

puts "\n==== before repair"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_worst_slack -min -digits 1
report_tns -min -digits 1

# Timing repair at both corners. Hold is mended with the kit's delay cells, which the
# platform's don't-use list bars with the other sub-1x cells, and scan hops between
# gated branches need more hold buffers than the resizer's default budget.
unset_dont_use [get_lib_cells {HB*xp67_ASAP7_75t_L}]
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source $::env(PROJECT_ROOT)/flow/stage_report.tcl
