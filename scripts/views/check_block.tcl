# The routed block's own timing at SS, TT and FF for scripts/check_views.py, run through the
# ORFS run target

set source $::env(VIEWS_SOURCE)
set out [open $::env(CHECK_FIGURES) w]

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

# Functional constraints as the models were made from them: no driving cell on the clocks
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]
set_load $::env(CHECK_LOAD_FF) [all_outputs]
dict for {corner variable} $corners {
    read_spef -corner $corner $source/6_final.spef
}

# Setup and hold: data delay from the port, less the capture clock's latency, plus the
# register's own check, worst over the port's registers
foreach corner [dict keys $corners] {
    foreach {name clock} $::env(CHECK_INPUTS) {
        foreach rf {rise fall} {
            set worst [dict create]
            foreach end [find_timing_paths -${rf}_from [get_ports $name] -path_delay min_max -scenes $corner \
                    -path_group $clock -group_path_count 100000 -endpoint_path_count 1] {
                set side [$end min_max]
                set start [get_property [lindex [get_property $end points] 0] arrival]
                set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
                set latency [sta::time_sta_ui [$end target_clk_delay]]
                set margin [sta::time_sta_ui [$end margin]]
                set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
                if {![dict exists $worst $side] || $value > [dict get $worst $side]} {
                    dict set worst $side $value
                }
            }
            dict for {side value} $worst {
                puts $out [join [list arc $corner $name [expr {$side eq "max" ? "setup" : "hold"}] $clock $rf \
                    [format %.4f $value]] \t]
            }
        }
    }

    # Clock to output at the port's load, latest and earliest
    foreach {name clock} $::env(CHECK_OUTPUTS) {
        foreach rf {rise fall} {
            foreach end [find_timing_paths -${rf}_to [get_ports $name] -path_delay min_max -scenes $corner \
                    -path_group $clock] {
                set kind [expr {[$end min_max] eq "max" ? "late" : "early"}]
                puts $out [join [list arc $corner $name $kind $clock $rf \
                    [format %.4f [sta::time_sta_ui [$end data_arrival_time]]]] \t]
            }
        }
    }
}

# The written functional constraints over these: the worst slacks must be those of
# constraints/func.sdc as sign-off reads it. Loads set after read_spef are timed wrongly
# until it is read again.
read_sdc $::env(VIEWS_DIR)/polar_decoder.func.sdc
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
            puts $out [join [list slack $corner $side $clock [format %.4f $slack]] \t]
        }
    }
}
close $out
puts "check_views: block figures written"
