# One global route of the placed design, to judge the SRAM pin channels and their mouths.
# flow/Makefile runs it twice: in batch for the router's own overflow report, and under
# 'openroad -gui' with QT_QPA_PLATFORM=offscreen for the heat map, which only the GUI
# fills (and where the router's messages are not printed). The routed result is not kept.

source $::env(GRADE2_TCL)
set results $::env(RESULTS_DIR)
set reports $::env(REPORTS_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_*_LVT_SS_nldm_2*.lib*] {
    read_liberty $lib
}
read_db $results/3_place.odb
source $platform/setRC.tcl

# Layers and adjustment as the flow's routing stage will use them
set signal [lindex $grade2_signal_layers 0]-[lindex $grade2_signal_layers end]
set_routing_layers -signal $signal -clock M4-[lindex $grade2_signal_layers end]
set_global_routing_layer_adjustment $signal 0.25
global_route -congestion_iterations 30 -allow_congestion -verbose -congestion_report_file $reports/congestion.rpt
if {![gui::enabled]} {
    exit
}

gui::dump_heatmap Routing $reports/congestion.csv

# Regions: the pin channels, their mouths (10 um below the row), the macro tops and the band
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
set macros [lsort -integer -index 0 $macros]
set row_bottom [tcl::mathfunc::min {*}[lmap macro $macros {lindex $macro 1}]]
set row_top [tcl::mathfunc::max {*}[lmap macro $macros {lindex $macro 3}]]
set regions {}
foreach left [lrange $macros 0 end-1] right [lrange $macros 1 end] {
    set gap [expr {[lindex $right 0] - [lindex $left 2]}]
    if {$gap > 5 * $units} {
        lappend regions channel [list [lindex $left 2] $row_bottom [lindex $right 0] $row_top]
        lappend regions mouth [list [expr {[lindex $left 2] - 5 * $units}] [expr {$row_bottom - 10 * $units}] \
            [expr {[lindex $right 0] + 5 * $units}] $row_bottom]
    }
}
foreach macro $macros {
    lappend regions macro $macro
}
set core [$block getCoreArea]
lappend regions band [list [$core xMin] [$core yMin] [$core xMax] [expr {$row_bottom - 10 * $units}]]

proc inside {x y box} {
    lassign $box x0 y0 x1 y1
    return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

set cells {}
set handle [open $reports/congestion.csv]
gets $handle
while {[gets $handle line] >= 0} {
    lassign [split $line ,] x0 y0 x1 y1 value
    lappend cells [list [expr {($x0 + $x1) / 2.0 * $units}] [expr {($y0 + $y1) / 2.0 * $units}] $value]
}
close $handle

puts "\n==== congestion by region (heat map value is usage over capacity, %)"
puts [format "%-8s %-28s %8s %8s %10s" region "box (um)" mean max "over 100%"]
set index 0
foreach {kind box} $regions {
    set sum 0.0
    set peak 0.0
    set count 0
    set over 0
    foreach cell $cells {
        lassign $cell x y value
        if {[inside $x $y $box]} {
            set sum [expr {$sum + $value}]
            set peak [expr {max($peak, $value)}]
            incr count
            if {$value > 100} {
                incr over
            }
        }
    }
    set label [join [lmap value $box {format %.1f [expr {double($value) / $units}]}] " "]
    puts [format "%-8s %-28s %8.1f %8.1f %10d" $kind $label [expr {$count ? $sum / $count : 0}] $peak $over]
}

# Picture of the heat map. A failed GUI command would leave the session open, hence the catch.
set die [$block getDieArea]
set area [list 0 0 [expr {double([$die xMax]) / $units}] [expr {double([$die yMax]) / $units}]]
if {[catch {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Instances/*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    save_image -area $area -width 1200 $reports/congestion.png
} message]} {
    puts "congestion: picture failed: $message"
}
puts "congestion: done"
exit
