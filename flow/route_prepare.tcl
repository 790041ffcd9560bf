# Before global routing, run as PRE_GLOBAL_ROUTE_TCL

set_dont_use $::env(BACKEND_DONT_USE)

# Layers. The router gives the clock range to clock nets that drive no register clock pin,
# which are the trunk nets, and routes the leaf nets with the signals.
set signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal $::env(ROUTING_LAYER_ADJUSTMENT)
# The second pass's detailed route spent three iterations of about 30 minutes each and still
# had 3,813 violations, 2,700 of them on M2 and its vias (end-of-line keep-out, end of line,
# shorts, spacing) against 31% global-route use of M2. M2 and M3 keep more of their tracks free
# so that the global route moves wire up to M4 and M5, which had 28% and 21%.
set_global_routing_layer_adjustment M2 0.5
set_global_routing_layer_adjustment M3 0.35

# Trunk nets at double spacing. A net that reaches a flop or macro clock pin is a leaf net
# and keeps the default rule. Double width is not used: on M6 it left 444 "Rect Only"
# violations after three detailed-route iterations of the second pass, where the wide wire
# meets default-width vias and jogs.
create_ndr -name clock_trunk -spacing "$::env(MIN_CLK_ROUTING_LAYER):$::env(MAX_ROUTING_LAYER) *2"
set trunks {}
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "INPUT" && ([$master isBlock] ||
            ([$master isSequential] && ![string match ICG* [$master getName]]))} {
            set leaf 1
            break
        }
    }
    if {!$leaf} {
        $net setNonDefaultRule [[ord::get_db_block] findNonDefaultRule clock_trunk]
        lappend trunks [$net getName]
    }
}
utl::info FLW 934 "clock trunk rule on [llength $trunks] nets"

# Trunk nets first. The router negotiates all nets at once, and where the butterfly band's M6
# is full a trunk net gives way: in the tree pass, clknet_0_core.left_side.second_clock_copy_1
# ran 26 um south and back to cross 44 um (99 um of M6 and M7 guide for 46 um of span), which
# put 88.8 ps at SS and 91.1 ps at FF on its east loads. Here the trunk nets are routed alone
# first, every other net set aside as special for that pass, and their guides are kept. Two
# tracks along each of their M6 and M7 runs are then blocked for the full route, so that the
# signals leave that room, and flow/route_finish.tcl puts the kept guides back on the trunk
# nets and removes the blockages before the database is written. In the full route the trunk
# nets take a second path of their own, which only the parasitics estimate of the repairs reads.
set block [ord::get_db_block]
set set_aside {}
set trunk_names [lsort $trunks]
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}
        || [lsearch -exact -sorted $trunk_names [$net getName]] >= 0} {
        continue
    }
    $net setSpecial
    lappend set_aside $net
}
global_route -congestion_iterations 30
foreach net $set_aside {
    $net clearSpecial
}
set ::trunk_guides [dict create]
set ::trunk_blockages {}
set reserved 0.0
foreach name $trunks {
    set net [$block findNet $name]
    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        set layer [$guide getLayer]
        lappend guides [list $layer [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
            [$guide isCongested]]
        # A run along one row or column of routing cells on M6 or M7: block two tracks
        # (double spacing) around its middle, over its length.
        set pitch [$layer getPitch]
        if {[$layer getName] ni {M6 M7}} {
            continue
        }
        if {[$layer getDirection] eq "HORIZONTAL" && [$box dx] > [$box dy]} {
            set middle [expr {([$box yMin] + [$box yMax]) / 2}]
            lappend ::trunk_blockages [odb::dbObstruction_create $block $layer \
                [$box xMin] [expr {$middle - $pitch}] [$box xMax] [expr {$middle + $pitch}]]
            set reserved [expr {$reserved + [$box dx] / 1000.0}]
        } elseif {[$layer getDirection] eq "VERTICAL" && [$box dy] > [$box dx]} {
            set middle [expr {([$box xMin] + [$box xMax]) / 2}]
            lappend ::trunk_blockages [odb::dbObstruction_create $block $layer \
                [expr {$middle - $pitch}] [$box yMin] [expr {$middle + $pitch}] [$box yMax]]
            set reserved [expr {$reserved + [$box dy] / 1000.0}]
        }
    }
    dict set ::trunk_guides $name $guides
}
utl::info FLW 935 "trunk nets routed first: [dict size $::trunk_guides] nets, two tracks kept\
    over [format %.1f $reserved] um of M6 and M7, [llength $set_aside] nets set aside for it"
