# The abstract LEF and the timing models read as a macro in a small top for
# scripts/check_views.py, and the same arcs as scripts/views/check_block.tcl finds on the
# routed block, at SS, TT and FF. Run through the ORFS run target.

set out [open $::env(CHECK_FIGURES) w]

read_lef $::env(TECH_LEF)
read_lef $::env(CHECK_LEF)
set master [[ord::get_db] findMaster polar_decoder]
if {$master eq "NULL" || ![$master isBlock]} {
    utl::error FLW 990 "check_views: the abstract LEF holds no block polar_decoder"
}
set units [[[ord::get_db] getTech] getDbUnitsPerMicron]
puts $out [join [list master [expr {double([$master getWidth]) / $units}] [expr {double([$master getHeight]) / $units}] \
    [llength [$master getMTerms]]] \t]

# Late and early models of each corner
define_corners {*}[dict keys $::env(CHECK_MODELS)]
dict for {corner models} $::env(CHECK_MODELS) {
    lassign $models late early
    read_liberty -corner $corner -max $late
    read_liberty -corner $corner -min $early
}
read_verilog $::env(CHECK_TOP)
link_design views_top

# Clocks at the top's ports, wired straight to the block's pins
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name apb_pclk -period 5000 [get_ports apb_pclk]
set_propagated_clock [all_clocks]
foreach {name clock} $::env(CHECK_INPUTS) {
    set_input_delay 0 -clock $clock [get_ports $name]
}
foreach {name clock} $::env(CHECK_OUTPUTS) {
    set_output_delay 0 -clock $clock [get_ports $name]
}
set_load $::env(CHECK_LOAD_FF) [all_outputs]

# The model's check is the path end's margin: the top adds no wire and no clock latency.
foreach corner [dict keys $::env(CHECK_MODELS)] {
    foreach {name clock} $::env(CHECK_INPUTS) {
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_from [get_ports $name] -path_delay min_max -scenes $corner] {
                set side [$end min_max]
                set data [expr {[sta::time_sta_ui [$end data_arrival_time]] \
                    - [get_property [lindex [get_property $end points] 0] arrival]}]
                set latency [sta::time_sta_ui [$end target_clk_delay]]
                set margin [sta::time_sta_ui [$end margin]]
                set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
                puts $out [join [list arc $corner $name [expr {$side eq "max" ? "setup" : "hold"}] $clock $rf \
                    [format %.4f $value]] \t]
            }
        }
    }
    foreach {name clock} $::env(CHECK_OUTPUTS) {
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_to [get_ports $name] -path_delay min_max -scenes $corner] {
                set kind [expr {[$end min_max] eq "max" ? "late" : "early"}]
                puts $out [join [list arc $corner $name $kind $clock $rf \
                    [format %.4f [sta::time_sta_ui [$end data_arrival_time]]]] \t]
            }
        }
    }
}
close $out
puts "check_views: top figures written"
