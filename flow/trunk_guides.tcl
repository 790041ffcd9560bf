# Global route of the trunk nets alone, on the clock tree's database, run by
# flow/route_prepare.tcl. Writes each trunk net's guides to TRUNK_GUIDES.

read_db $::env(RESULTS_DIR)/4_cts.odb
source $::env(PROJECT_ROOT)/flow/route_layers.tcl

# Every other net is special for this route, so the router leaves it out
set block [ord::get_db_block]
set trunk_names [lsort $trunks]
foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}
        && [lsearch -exact -sorted $trunk_names [$net getName]] < 0} {
        $net setSpecial
    }
}
global_route -congestion_iterations 30

set out [open $::env(TRUNK_GUIDES).part w]
set count 0
foreach name $trunks {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        set via_layer [$guide getViaLayer]
        puts $out [list $name [[$guide getLayer] getName] \
            [expr {$via_layer eq "NULL" ? "" : [$via_layer getName]}] \
            [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$guide isCongested]]
        incr count
    }
}
close $out
file rename -force $::env(TRUNK_GUIDES).part $::env(TRUNK_GUIDES)
utl::info FLW 921 "trunk guides: $count guides of [llength $trunks] trunk nets"
