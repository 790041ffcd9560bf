# Placed-design audit and report. The flow fails here on an unconstrained endpoint, a
# constraint that matches nothing, an illegal macro or an unconnected supply. The report
# gives slow-corner timing, utilization and the SLVT share.

source $::env(GRADE2_TCL)
set results $::env(RESULTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set problems {}

# Libraries of both corners, the SRAM's typical view in each
define_corners slow fast
foreach {corner process} {slow SS fast FF} {
    foreach vt {LVT SLVT} {
        foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${process}_nldm_2*.lib*]] {
            read_liberty -corner $corner $lib
        }
    }
    foreach macro $grade2_macro_masters {
        read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
}
read_db [expr {[info exists ::env(PLACED_ODB)] ? $::env(PLACED_ODB) : "$results/3_place.odb"}]

# Constraints as the flow reads them, with the scan controls free; warnings count as problems
set ::env(FLOW_SCAN_FREE) 1
utl::teeStringBegin
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set log [utl::teeStringEnd]
if {[regexp -line {^\[(WARNING|ERROR) .*$} $log message]} {
    lappend problems "constraints/func.sdc: $message"
}
source $platform/setRC.tcl
estimate_parasitics -placement

# Unconstrained endpoints
utl::teeStringBegin
check_setup -unconstrained_endpoints -verbose
set log [utl::teeStringEnd]
if {[regexp -nocase {unconstrained} $log]} {
    lappend problems "check_setup finds unconstrained endpoints"
}

# Macros: inside the core, on the manufacturing grid, no overlap
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend problems "macro [$inst getName] leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        lappend problems "macro [$inst getName] is off the manufacturing grid"
    }
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        lappend problems "macro [$inst getName] is not fixed"
    }
    foreach other $macros {
        if {$other eq $inst} {
            continue
        }
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            lappend problems "macro [$inst getName] overlaps [$other getName]"
        }
    }
}

# Supplies: every cell's supply pins on VDD and VSS
set floating 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            incr floating
        }
    }
}
if {$floating} {
    lappend problems "$floating supply pins are unconnected"
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
        lappend problems "power grid $net: $message"
    }
}

# Timing at the slow corner, first as the flow sees it (shift paths timed at the core period)
puts "\n==== setup, slow corner, scan controls free"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -corner slow -digits 1

# then in functional mode, as sign-off reads constraints/func.sdc
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
puts "\n==== setup, slow corner, functional mode"
report_worst_slack -max -digits 1
report_tns -max -digits 1
report_checks -path_delay max -group_path_count 5 -corner slow -fields {slew cap fanout} -digits 1
puts "\n==== hold, fast corner, functional mode"
report_worst_slack -min -digits 1
report_checks -path_delay min -corner fast -digits 1
puts "\n==== electrical"
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Area, utilization and Vt share
puts "\n==== area"
report_design_area
set cells 0
set fast 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst isPhysicalOnly] || [$master getType] ne "CORE"} {
        continue
    }
    incr cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr fast
    }
}
puts [format "Vt: %d of %d logic cells are SLVT (%.1f%%)" $fast $cells [expr {100.0 * $fast / $cells}]]

puts "\n==== audit"
foreach problem $problems {
    puts "FAIL: $problem"
}
puts "audit: [expr {[llength $problems] ? "FAIL" : "PASS"}] ([llength $problems] problems)"
exit [expr {[llength $problems] ? 1 : 0}]
