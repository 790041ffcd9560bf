# After global routing and its repairs, run as POST_GLOBAL_ROUTE_TCL: the trunk nets get back
# the guides of their own first pass (flow/route_prepare.tcl), and the blockages that kept
# their tracks free go, so that the detailed router sees neither. Then the stage report.

if {![info exists ::trunk_guides] || ![info exists ::trunk_blockages]} {
    utl::error FLW 936 "route_finish: no trunk guides from route_prepare.tcl"
}
set block [ord::get_db_block]
set count 0
dict for {name guides} $::trunk_guides {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        utl::error FLW 937 "route_finish: trunk net $name is gone"
    }
    $net clearGuides
    foreach guide $guides {
        lassign $guide layer via_layer x_min y_min x_max y_max congested
        odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x_min $y_min $x_max $y_max] $congested
    }
    incr count
}
foreach blockage $::trunk_blockages {
    odb::dbObstruction_destroy $blockage
}
utl::info FLW 938 "route_finish: first-pass guides back on $count trunk nets,\
    [llength $::trunk_blockages] blockages removed"
source $::env(PROJECT_ROOT)/flow/stage_report.tcl
