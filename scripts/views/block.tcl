# Hand-off views of polar_decoder from the routed database: netlists, abstract LEF and the
# constraints of both modes as the top reads them. Run through the ORFS run target.

source $::env(SCRIPTS_DIR)/util.tcl
set source $::env(VIEWS_SOURCE)
set views $::env(VIEWS_DIR)
set work $views/work
file mkdir $work

# Libraries at SS, TT and FF
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set corners {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES}
define_corners {*}[dict keys $corners]
dict for {corner variable} $corners {
    foreach lib [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
        read_liberty -corner $corner $lib
    }
}
read_db $source/6_final.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Netlists: the plain one leaves out the physical-only cells, as the flow's final netlist does
write_verilog -remove_cells [find_physical_only_masters] $views/polar_decoder.v
write_verilog -include_pwr_gnd $views/polar_decoder.pg.v

# Macro row keep-out: the placement blockage over the row and each macro's halo
set record [open $work/block.tsv w]
set units [$block getDbUnitsPerMicron]
proc microns {box} {
    global units
    lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {format %.3f [expr {double($value) / $units}]}
}
set die [$block getDieArea]
puts $record [join [list outline {*}[microns $die]] \t]
foreach blockage [$block getBlockages] {
    puts $record [join [list blockage {*}[microns [$blockage getBBox]]] \t]
}
set halo_x [expr {round($::env(MACRO_ROWS_HALO_X) * $units)}]
set halo_y [expr {round($::env(MACRO_ROWS_HALO_Y) * $units)}]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [odb::Rect]
        $halo init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
            [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
        puts $record [join [list halo {*}[microns $halo] [$inst getName]] \t]
    }
}

# Abstract LEF. The supply pins are on M9 only, so the M8 straps join them as pins. The
# abstract's obstructions stop at the block's bounding box, 1.3 um short of the north edge
# over the macro row, so an obstruction over the whole outline carries them to every edge.
foreach name {VDD VSS} {
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    foreach swire [[$block findNet $name] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
                odb::dbBox_create $bpin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
            }
        }
    }
    $bpin setPlacementStatus FIRM
}
odb::dbObstruction_create $block [$tech findLayer M1] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
write_abstract_lef -bloat_occupied_layers $views/polar_decoder.lef

# Constraints as sign-off reads them on the routed block: clock tree built, flow-only settings
# off. The parasitics come first, since the port budgets measure the clock arrival.
dict for {corner variable} $corners {
    read_spef -corner $corner $source/6_final.spef
}
unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc

# Worst slack of each path group and corner, which the check finds again with the written
# constraints. Port loads set after read_spef are timed wrongly until it is read again.
dict for {corner variable} $corners {
    read_spef -corner $corner $source/6_final.spef
}
foreach corner [dict keys $corners] {
    foreach side {max min} {
        set worst [dict create]
        foreach end [find_timing_paths -path_delay $side -scenes $corner -group_path_count 1 -endpoint_path_count 1] {
            set clock [get_property $end endpoint_clock]
            set clock [expr {$clock eq "" || $clock eq "NULL" ? "none" : [get_name $clock]}]
            set slack [sta::time_sta_ui [$end slack]]
            if {![dict exists $worst $clock] || $slack < [dict get $worst $clock]} {
                dict set worst $clock $slack
            }
        }
        dict for {clock slack} $worst {
            puts $record [join [list slack $corner $side $clock [format %.4f $slack]] \t]
        }
    }
}

# Each SDC is read again in a child interpreter where the constraint commands only record
# themselves, with their source line, and the object queries stay as text. The file is then
# written from the record, each command under the comments above it and above its statement.
# A register clock pin takes the place of each at_mean_arrival. Neither scan_en nor
# scan_mode reaches a clock path, so the functional clock arrivals serve scan shift too.
proc reference_pin {clock} {
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4 || [lindex $words 2] ne "-reference_pin"} {
        utl::error FLW 980 "views: at_mean_arrival $clock gave '$words' on the routed block"
    }
    set name [get_full_name [lindex $words 3]]
    if {[llength [get_pins -quiet $name]] != 1} {
        utl::error FLW 981 "views: register clock pin $name does not name one pin"
    }
    return $name
}

set recorder {
    set ::clock_tree_built 1
    set ::recorded {}

    proc render {word} {
        set marks [regexp -all "\x01" $word]
        if {$marks == 1 && [string index $word 0] eq "\x01"} {
            return [string range $word 1 end]
        }
        if {$marks} {
            error "an object query is joined with other text: $word"
        }
        return [list $word]
    }

    proc record {command args} {
        set frame [info frame -2]
        if {![dict exists $frame file] || ![dict exists $frame line]} {
            error "no source line for $command"
        }
        set text [join [list $command {*}[lmap word $args {render $word}]] " "]
        lappend ::recorded [list [file normalize [dict get $frame file]] [dict get $frame line] $text]
    }

    proc query {name args} {
        return "\x01\[[join [list $name {*}[lmap word $args {render $word}]] " "]\]"
    }

    foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency
            set_clock_transition set_propagated_clock set_clock_groups set_timing_derate
            set_max_transition set_max_capacitance set_max_fanout set_case_analysis
            set_driving_cell set_drive set_input_transition set_load set_input_delay
            set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
            set_disable_timing set_data_check group_path set_sense set_ideal_network
            set_clock_gating_check} {
        proc $command {args} "record $command {*}\$args"
    }
    foreach name {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins
            all_clocks all_inputs all_outputs all_registers current_design} {
        interp alias {} $name {} query $name
    }

    proc at_mean_arrival {clock} {
        return [list -clock $clock -reference_pin "\x01\[get_pins [list [reference_pin $clock]]\]"]
    }

    rename source tcl_source
    proc source {file} {
        if {[file tail $file] eq "sdc.tcl" && [file tail [file dirname $file]] eq "signoff"} {
            return
        }
        uplevel #0 [list tcl_source $file]
    }
}

# Lines of a file and the line spans of its top-level statements
proc statements {file} {
    set handle [open $file]
    set lines [split [read $handle] \n]
    close $handle
    set spans {}
    set text ""
    for {set index 0} {$index < [llength $lines]} {incr index} {
        if {$text eq ""} {
            set first [expr {$index + 1}]
        }
        append text [lindex $lines $index] \n
        if {[info complete $text]} {
            if {[string trim $text] ne "" && ![regexp {^\s*#} $text]} {
                lappend spans [list $first [expr {$index + 1}] [lindex [regexp -inline {\S+} $text] 0]]
            }
            set text ""
        }
    }
    return [list $lines $spans]
}

# The comment lines right above a line, as its first line number and the text
proc comments_above {lines number} {
    set first $number
    while {$first > 1 && [regexp {^\s*#} [lindex $lines [expr {$first - 2}]]]} {
        incr first -1
    }
    if {$first == $number} {
        return {}
    }
    return [list $first [lmap text [lrange $lines [expr {$first - 1}] [expr {$number - 2}]] {string trim $text}]]
}

# Comments go with the statement of each recorded command, with those of the plain statements
# before it that recorded nothing (a source or a set), but not with those of a branch not taken.
proc derive_sdc {sdc out header} {
    global recorder
    set reader [interp create]
    interp alias $reader reference_pin {} reference_pin
    $reader eval $recorder
    $reader eval [list source $sdc]
    set recorded [$reader eval {set ::recorded}]
    interp delete $reader
    if {![llength $recorded]} {
        utl::error FLW 982 "views: $sdc recorded no constraint"
    }

    set handle [open $out w]
    puts $handle [join $header \n]
    set shown {}
    set parsed {}
    set done {}
    foreach entry $recorded {
        lassign $entry file line text
        if {![dict exists $parsed $file]} {
            dict set parsed $file [statements $file]
            dict set done $file -1
        }
        lassign [dict get $parsed $file] lines spans
        set current -1
        foreach span $spans {
            incr current
            lassign $span first last
            if {$line >= $first && $line <= $last} {
                break
            }
        }
        set numbers {}
        for {set index [expr {[dict get $done $file] + 1}]} {$index < $current} {incr index} {
            lassign [lindex $spans $index] first last command
            if {$command in {set source}} {
                lappend numbers $first
            }
        }
        if {$current > [dict get $done $file]} {
            dict set done $file $current
        }
        lappend numbers [lindex $spans $current 0] $line
        foreach number [lsort -unique -integer $numbers] {
            set block [comments_above $lines $number]
            if {[llength $block] && "$file:[lindex $block 0]" ni $shown} {
                lappend shown $file:[lindex $block 0]
                puts $handle ""
                puts $handle [join [lindex $block 1] \n]
            }
        }
        puts $handle $text
    }
    close $handle
}

derive_sdc $::env(PROJECT_ROOT)/constraints/func.sdc $views/polar_decoder.func.sdc {
    "# polar_decoder, functional mode (ps, fF)"
    "# The functional constraints as sign-off reads them on the routed block: clock tree built,"
    "# flow-only settings off, and each port budget counted from the register clock pin nearest"
    "# the mean clock arrival at SS, TT and FF. The reference pins are inside the block, so these"
    "# constraints read on its netlist; the timing model's arcs already count from its clock pins."
}
derive_sdc $::env(PROJECT_ROOT)/constraints/shift.sdc $views/polar_decoder.shift.sdc {
    "# polar_decoder, scan shift mode (ps, fF)"
    "# The scan shift constraints as sign-off reads them on the routed block: clock tree built,"
    "# and each port budget counted from the register clock pin nearest the mean clock arrival"
    "# at SS, TT and FF. The reference pins are inside the block, so these constraints read on"
    "# its netlist."
}
foreach clock {core_clk apb_pclk} {
    puts $record [join [list reference $clock [reference_pin $clock]] \t]
}
close $record
puts "views: block views written"
