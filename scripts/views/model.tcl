# Timing model of polar_decoder in the functional mode at one corner (VIEWS_CORNER: ss, tt or
# ff), run through the ORFS run target

set corner $::env(VIEWS_CORNER)
set source $::env(VIEWS_SOURCE)
set work $::env(VIEWS_DIR)/work
file mkdir $work

# Corner libraries
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
set variable [dict get {ss WC_NLDM_LIB_FILES tt TC_NLDM_LIB_FILES ff BC_NLDM_LIB_FILES} $corner]
foreach lib [concat $::env($variable) $::env(ADDITIONAL_LIBS)] {
    read_liberty $lib
}
read_db $source/6_final.odb

# Functional constraints as sign-off reads them, but read as before the clock tree, so that
# the clock ports have no driving cell: write_timing_model would count that driver into
# every arc. The port budgets then count from the clock edge, which no arc depends on.
unset -nocomplain ::env(FLOW_SCAN_FREE)
read_sdc $::env(PROJECT_ROOT)/constraints/func.sdc
set_propagated_clock [all_clocks]

# write_timing_model adds its table's load to an output arrival that already holds the port
# load, so the outputs go unloaded. A load set after read_spef is timed wrongly until the
# net's parasitics are read again, so this one comes first.
set_load 0 [all_outputs]
read_spef $source/6_final.spef

# write_timing_model leaves out set_timing_derate: its model is the same with the derates of
# the constraints, with 2.0 on the late cells or with none. So scripts/views/views.py writes
# the arcs again from the figures below, and keeps only the model's frame and slews.
write_timing_model -library_name polar_decoder_${corner}_raw -cell_name polar_decoder $work/raw_$corner.lib

# Figures, each arc as write_timing_model defines it. An input's check is the data delay
# from the port, less the capture clock's latency, plus the register's setup or hold, worst
# over the port's registers; an output's delay is its arrival from the clock port's edge.
set figures [open $work/figures_$corner.tsv w]

proc input_figures {tag ports} {
    global figures
    foreach port $ports {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            set worst [dict create]
            foreach end [find_timing_paths -${rf}_from $port -path_delay min_max \
                    -group_path_count 100000 -endpoint_path_count 1] {
                set edge [$end target_clk_edge]
                if {$edge eq "NULL"} {
                    continue
                }
                set side [$end min_max]
                set start [get_property [lindex [get_property $end points] 0] arrival]
                set data [expr {[sta::time_sta_ui [$end data_arrival_time]] - $start}]
                set latency [sta::time_sta_ui [$end target_clk_delay]]
                set margin [sta::time_sta_ui [$end margin]]
                set value [expr {$side eq "max" ? $data - $latency + $margin : $latency - $data + $margin}]
                set key [list $side [get_name [$edge clock]] [expr {[$edge transition] eq "^" ? "rise" : "fall"}]]
                if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
                    dict set worst $key $value
                }
            }
            dict for {key value} $worst {
                puts $figures [join [list $tag input $name $rf {*}$key [format %.5f $value]] \t]
            }
        }
    }
}

proc output_figures {tag load} {
    global figures
    foreach port [all_outputs] {
        set name [get_full_name $port]
        foreach rf {rise fall} {
            set worst [dict create]
            foreach end [find_timing_paths -${rf}_to $port -path_delay min_max \
                    -group_path_count 1000 -endpoint_path_count 1000] {
                set clock [get_property $end startpoint_clock]
                set start [get_full_name [get_property $end startpoint]]
                if {$clock eq "" || $clock eq "NULL" || [string first / $start] < 0} {
                    continue
                }
                set side [$end min_max]
                set value [sta::time_sta_ui [$end data_arrival_time]]
                set key [list $side [get_name $clock]]
                if {![dict exists $worst $key]
                        || ($side eq "max" ? $value > [dict get $worst $key] : $value < [dict get $worst $key])} {
                    dict set worst $key $value
                }
            }
            dict for {key value} $worst {
                puts $figures [join [list $tag output $name $rf {*}$key $load [format %.5f $value]] \t]
            }
        }
    }
}

proc latency_figures {tag} {
    global figures
    foreach clock [all_clocks] {
        utl::redirectStringBegin
        report_clock_latency -clocks $clock -digits 5
        set report [utl::redirectStringEnd]
        foreach rf {rise fall} {
            if {![regexp "$rf -> $rf\\s.*?\\n\\s*(\[-0-9.\]+)\\s+(\[-0-9.\]+) latency" $report -> early late]} {
                utl::error FLW 970 "views: no $rf latency of [get_name $clock] in\n$report"
            }
            puts $figures [join [list $tag latency [get_name $clock] $rf $early $late] \t]
        }
    }
}

# Loads of the model's output tables, which differ from pin to pin. A table's load is the
# whole net at the top, the pin's own load included, so the block's port takes the rest;
# scripts/views/views.py fills the loads below the pin's own. The output nets' parasitics are
# read again at each load, a few seconds where the whole file takes half a minute.
set file [open $work/raw_$corner.lib]
set model [read $file]
close $file
set loads {}
foreach {-> index} [regexp -all -inline {index_1\("([^"]+)"\)} $model] {
    lappend loads {*}[lmap value [split $index ,] {string trim $value}]
}
set loads [lsort -real -unique $loads]
if {![llength $loads]} {
    utl::error FLW 971 "views: no load index in raw_$corner.lib"
}
set pin_loads [dict create]
foreach {-> pin load} [regexp -all -inline {pin\("([^"]+)"\)\s*\{\s*direction : output;\s*capacitance : ([0-9.]+);} $model] {
    dict set pin_loads $pin $load
}
if {[dict size $pin_loads] != [llength [all_outputs]]} {
    utl::error FLW 972 "views: raw_$corner.lib has [dict size $pin_loads] output pins, the block [llength [all_outputs]]"
}

proc load_outputs {load} {
    global pin_loads
    foreach port [all_outputs] {
        set_load [expr {max(0.0, $load - [dict get $pin_loads [get_full_name $port]])}] $port
    }
    read_spef $::env(VIEWS_DIR)/work/outputs.spef
}

# Derated, the outputs at their own load and at every load of the tables
set inputs {}
foreach port [get_ports * -filter "direction == input"] {
    if {![sta::is_clock_src [sta::get_port_pin_error port $port]]} {
        lappend inputs $port
    }
}
input_figures derated $inputs
latency_figures derated
output_figures derated own
foreach load $loads {
    load_outputs $load
    output_figures derated $load
}

# Without derates, on a sample, where the figures must equal write_timing_model's own
unset_timing_derate
set sample {}
foreach port $inputs {
    set name [get_full_name $port]
    if {![regexp {\[(\d+)\]$} $name -> bit] || $bit % 8 == 0} {
        lappend sample $port
    }
}
input_figures plain $sample
latency_figures plain
load_outputs 0
output_figures plain own
close $figures
puts "views: model figures for $corner written"
