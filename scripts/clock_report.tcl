# Clock insertion and skew at SS with the aging derate, over every register and macro clock pin,
# and the slew at SS on every pin of the clock nets.
# Run with openroad -no_init -exit. CLOCK_ODB names the database (default 4_cts.odb), and
# CLOCK_SPEF a parasitics file to read instead of extraction or the placement estimate. The
# limits bind on the routed database; the placement estimate is a guide for the tree step.

set root [file normalize [file join [file dirname [info script]] ..]]
set platform [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}]/platforms/asap7
set results $root/build/flow/results/asap7/polar_decoder/base
set odb [expr {[info exists ::env(CLOCK_ODB)] ? $::env(CLOCK_ODB) : "$results/4_cts.odb"}]
set insertion_limit [expr {[info exists ::env(INSERTION_LIMIT_PS)] ? $::env(INSERTION_LIMIT_PS) : 350}]
set skew_limit [expr {[info exists ::env(SKEW_LIMIT_PS)] ? $::env(SKEW_LIMIT_PS) : 80}]
set slew_limit [expr {[info exists ::env(SLEW_LIMIT_PS)] ? $::env(SLEW_LIMIT_PS) : 45}]
set clocks {core_clk apb_pclk}

proc give_up {message} {
    puts "clock_report: FAIL ($message)"
    exit 1
}

# Slow corner: 0.63 V, 100 C
if {![file exists $odb]} {
    give_up "no database $odb"
}
if {[file exists $platform/liberty_suppressions.tcl]} {
    source $platform/liberty_suppressions.tcl
}
set libraries {}
foreach vt {LVT SLVT} {
    lappend libraries {*}[lsort [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]]
}
lappend libraries $platform/lib/NLDM/fakeram_256x128.lib
if {[llength $libraries] != 11} {
    give_up "expected 10 SS cell libraries and the macro's in $platform/lib/NLDM, found [llength $libraries]"
}
foreach lib $libraries {
    if {[catch {read_liberty $lib} message]} {
        give_up "cannot read $lib: $message"
    }
}
if {[catch {read_db $odb} message]} {
    give_up "cannot read $odb: $message"
}

# Functional constraints as after the tree: propagated clocks, OCV and aging derates
set ::clock_tree_built 1
if {[catch {read_sdc $root/constraints/func.sdc} message]} {
    give_up "cannot read constraints/func.sdc: $message"
}
utl::redirectStringBegin
report_units
set units [utl::redirectStringEnd]
if {![regexp -line {^\s*time\s+1ps\s*$} $units]} {
    give_up "time unit is not 1ps: $units"
}

# Parasitics: a given SPEF, else extraction of a routed database, else the placement estimate
set block [ord::get_db_block]
set routed [expr {[[[$block findBTerm core_clk] getNet] getWire] ne "NULL"}]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
    if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
        give_up "cannot read $::env(CLOCK_SPEF): $message"
    }
    set parasitics "read from $::env(CLOCK_SPEF)"
} elseif {$routed} {
    define_process_corner -ext_model_index 0 X
    if {[catch {extract_parasitics -ext_model_file $platform/rcx_patterns.rules} message]} {
        give_up "extraction failed: $message"
    }
    # The extraction annotates no timing by itself, so its SPEF is written and read back.
    set spef [file join $root build clock_report.spef]
    file mkdir [file dirname $spef]
    if {[catch {write_spef $spef; read_spef $spef} message]} {
        give_up "extracted parasitics not annotated: $message"
    }
    set parasitics "extracted from the routed wires"
} else {
    # The platform's clock wire figure (51 ohm/um) is set aside for M5's, as in the flow's
    # tree step: the trunks route on M6 and M7 and the leaves on M2 to M5, all below it.
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires at M5"
}

# Clock network of each port, through buffers, inverters and clock gates to the clock pins
proc walk_clock {port} {
    set bterm [[ord::get_db_block] findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        give_up "no clock port $port"
    }
    set sinks {}
    set tree_inputs {}
    set tree_cells 0
    set other_loads 0
    set nets [list [$bterm getNet]]
    set seen [dict create]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {[dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [$inst getMaster]
            set pin [[$iterm getMTerm] getName]
            if {[string match ICG* [$master getName]] && $pin eq "CLK"} {
                lappend tree_inputs "[$inst getName]/$pin"
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
                incr tree_cells
                lappend tree_inputs "[$inst getName]/$pin"
                lappend nets [[$inst getFirstOutput] getNet]
            } elseif {([$master isBlock] && $pin eq "clk") || ([$master isSequential] && $pin eq "CLK")} {
                lappend sinks "[$inst getName]/$pin"
            } else {
                incr other_loads
            }
        }
        set nets [lsearch -all -inline -not -exact $nets NULL]
    }
    return [list $sinks $tree_cells $other_loads $tree_inputs]
}

# Without buffers the port drives every clock pin, and its propagated latency means nothing.
set untreed {}
foreach clock $clocks {
    lassign [walk_clock $clock] sinks tree_cells other_loads
    if {![llength $sinks]} {
        give_up "$clock reaches no register or macro clock pin"
    }
    if {$tree_cells == 0} {
        lappend untreed "$clock drives [llength $sinks] clock pins with no buffer"
    }
}
if {[llength $untreed]} {
    give_up "no clock tree: [join $untreed {, }]"
}

# Latest and earliest late arrival at the sinks of each clock
set rows {}
set problems {}
foreach clock $clocks {
    lassign [walk_clock $clock] sinks tree_cells other_loads
    set latest ""
    set earliest ""
    foreach name $sinks {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            give_up "timer does not know pin $name"
        }
        set arrival [get_property $pin arrival_max_rise]
        if {![string is double -strict $arrival]} {
            give_up "no arrival at $name (read '$arrival')"
        }
        if {$latest eq "" || $arrival > [lindex $latest 0]} {
            set latest [list $arrival $name]
        }
        if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
            set earliest [list $arrival $name]
        }
    }
    set insertion [lindex $latest 0]
    set skew [expr {[lindex $latest 0] - [lindex $earliest 0]}]
    lappend rows [list $clock [llength $sinks] $tree_cells $insertion [lindex $earliest 0] $skew [lindex $latest 1] [lindex $earliest 1]]
    if {$other_loads} {
        puts "note: $clock also drives $other_loads pins that are neither clock pins nor tree inputs"
    }
    if {$insertion > $insertion_limit} {
        lappend problems [format "%s insertion %.1f ps over %s ps" $clock $insertion $insertion_limit]
    }
    if {$skew > $skew_limit} {
        lappend problems [format "%s skew %.1f ps over %s ps" $clock $skew $skew_limit]
    }
}

# Slew at SS on every load pin of the clock nets: the clock pins and the inputs of the tree's
# buffers and gates. The larger of rise and fall counts.
set slew_rows {}
set over_pins {}
foreach clock $clocks {
    lassign [walk_clock $clock] sinks tree_cells other_loads tree_inputs
    set over 0
    set worst ""
    foreach name [concat $sinks $tree_inputs] {
        set pin [sta::find_pin $name]
        if {$pin eq "NULL" || $pin eq ""} {
            give_up "timer does not know pin $name"
        }
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            give_up "no slew at $name (read '$slew')"
        }
        if {$slew > $slew_limit} {
            incr over
            puts [format "slew over: %s %.1f ps" $name $slew]
            lappend over_pins [list $clock $slew $name]
        }
        if {$worst eq "" || $slew > [lindex $worst 0]} {
            set worst [list $slew $name]
        }
    }
    lappend slew_rows [list $clock [expr {[llength $sinks] + [llength $tree_inputs]}] $over {*}$worst]
    if {$over} {
        lappend problems [format "%s slew over %s ps on %d pins, worst %.1f ps at %s" $clock $slew_limit $over {*}$worst]
    }
}

# Report
puts "\nClock insertion and skew, SS 0.63 V 100 C, late derates of constraints/func.sdc, parasitics $parasitics"
puts "database $odb\n"
puts [format "%-10s %7s %6s %15s %17s %10s" clock sinks cells "insertion (ps)" "min arrival (ps)" "skew (ps)"]
foreach row $rows {
    lassign $row clock count cells insertion minimum skew
    puts [format "%-10s %7d %6d %15.1f %17.1f %10.1f" $clock $count $cells $insertion $minimum $skew]
}
puts ""
foreach row $rows {
    puts "[lindex $row 0] latest: [lindex $row 6]"
    puts "[lindex $row 0] earliest: [lindex $row 7]"
}
puts ""
puts [format "%-10s %7s %10s %15s  %s" clock pins over "worst slew (ps)" "worst pin"]
foreach row $slew_rows {
    lassign $row clock count over worst name
    puts [format "%-10s %7d %10d %15.1f  %s" $clock $count $over $worst $name]
}
puts "limits: insertion $insertion_limit ps, skew $skew_limit ps, clock slew $slew_limit ps\n"
if {[llength $over_pins]} {
    puts "pins over the clock slew limit, worst first:"
    foreach row [lsort -real -decreasing -index 1 $over_pins] {
        puts [format "  %-10s %7.1f ps  %s" {*}$row]
    }
    puts ""
}
foreach problem $problems {
    puts "FAIL: $problem"
}
puts "clock_report: [expr {[llength $problems] ? "FAIL" : "PASS"}] ([llength $problems] failures)"
exit [expr {[llength $problems] ? 1 : 0}]
