# After global routing and its repairs, run as POST_GLOBAL_ROUTE_TCL: a trunk net whose guide
# in the full route is more than 8 um and 10% longer on M6 and M7 than in its own pass
# (flow/trunk_guides.tcl), or has more runs below M6, gets the guides of that pass back. In the
# tree pass clknet_leaf_32_core_clk, which drives only clock gates, had a 45 um guide run below
# M6 in the full route; in the split pass none of the 64 nets that drive only gates had one.
# Then every trunk net's M6 guides are repeated on M7 and its M7 guides on M6, and the stage
# report follows.

proc trunk_run_length {guides layers} {
    set length 0
    foreach guide $guides {
        lassign $guide layer via_layer x_min y_min x_max y_max
        if {$layer in $layers} {
            set dx [expr {$x_max - $x_min}]
            set dy [expr {$y_max - $y_min}]
            set length [expr {$length + max($dx, $dy) - min($dx, $dy)}]
        }
    }
    return [expr {$length / 1000.0}]
}

set tech [ord::get_db_tech]
set block [ord::get_db_block]
set own [dict create]
set file [open $::env(RESULTS_DIR)/5_1_trunk_guides.txt]
while {[gets $file line] >= 0} {
    dict lappend own [lindex $line 0] [lrange $line 1 end]
}
close $file
if {![dict size $own]} {
    utl::error FLW 922 "route_finish: no trunk guides"
}

set restored 0
dict for {name guides} $own {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 923 "route_finish: trunk net $name is gone"
    }
    set full {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend full [list [[$guide getLayer] getName] {} [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set own_length [trunk_run_length $guides {M6 M7}]
    set full_length [trunk_run_length $full {M6 M7}]
    set own_low [trunk_run_length $guides {M2 M3 M4 M5}]
    set full_low [trunk_run_length $full {M2 M3 M4 M5}]
    # Own guides with more runs below M6 are never taken: in a trial the own pass put
    # clknet_leaf_1_core_clk below M6 (45.0 um), where the full route had it on M6 and M7.
    if {$own_low > $full_low} {
        continue
    }
    if {($full_length <= $own_length + 8 || $full_length <= 1.1 * $own_length)
        && $full_low <= $own_low} {
        continue
    }
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x_min y_min x_max y_max congested
        set via [expr {$via_layer eq "" ? [$tech findLayer $layer] : [$tech findLayer $via_layer]}]
        odb::dbGuide_create $net [$tech findLayer $layer] $via [odb::new_Rect $x_min $y_min $x_max $y_max] \
            $congested
    }
    utl::info FLW 924 [format "route_finish: %s takes its own guides, %.1f um of M6 and M7 for %.1f,\
        %.1f um of runs below M6 for %.1f" $name $own_length $full_length $own_low $full_low]
    incr restored
}
utl::info FLW 925 "route_finish: $restored trunk nets take their own guides"

# Each trunk net's M6 guides are repeated on M7 and its M7 guides on M6. M6 runs east-west
# and M7 north-south, and the guides give M7 only where the global route turned, so where
# the detailed router moves an M6 run over by a track or two, a jog on M7 is off its guide as
# much as one on M5 below, and M5's finer pitch made it the cheaper way: in release 1.1 most
# of the 48.6 um of trunk wire below M6 outside pin access was such M5 jogs. On that run's
# base route, the 35 trunk nets with such wire, routed again with mirrored guides, had
# 10.8 um of it on 9 nets, against 41.5 um on 35.
set mirrored 0
foreach name [dict keys $own] {
    set net [$block findNet $name]
    set present {}
    set boxes {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        set layer [[$guide getLayer] getName]
        dict set present [list $layer {*}$rect] 1
        if {$layer eq "M6"} {
            lappend boxes [list M7 {*}$rect]
        } elseif {$layer eq "M7"} {
            lappend boxes [list M6 {*}$rect]
        }
    }
    foreach box $boxes {
        if {[dict exists $present $box]} {
            continue
        }
        dict set present $box 1
        lassign $box layer x_min y_min x_max y_max
        set layer [$tech findLayer $layer]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_min $y_min $x_max $y_max] 0
        incr mirrored
    }
}
utl::info FLW 987 "route_finish: $mirrored guides mirrored between M6 and M7 on [dict size $own] trunk nets"
source $::env(PROJECT_ROOT)/flow/stage_report.tcl
