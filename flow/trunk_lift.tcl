# Guides of a trunk net on the clock layers, used by flow/eco.tcl after its incremental global
# route. A trunk net is a clock net that reaches no register or macro clock pin
# (flow/route_layers.tcl). The ECO stage's clock split turns a leaf net into one when it moves
# all of that net's registers onto new buffers, but the incremental route keeps the layers that
# it gave the net at its start, as a leaf net: in release 1.1 two such nets kept M2 to M5 runs
# (13.4 and 5.4 um of trunk wire below M6 outside pin access).
#
# Each guide run on M2 to M5 (longer than one routing cell) becomes a run on M6 and on M7 over
# the same cells; guides on M6 and M7 are repeated on the other of the two (M6 runs east-west,
# M7 north-south; see flow/route_finish.tcl for why both); and every routing cell that holds one
# of the net's pins gets a one-cell guide on each layer from the lowest that the net's guides
# use there (M2 at most) up to M7, so that the router can climb from the pin to the trunk layers.
# Returns the number of guides written.

proc ::trunk_net {net} {
    if {[$net getSigType] ne "CLOCK" || [$net isSpecial]} {
        return 0
    }
    foreach iterm [$net getITerms] {
        set master [[$iterm getInst] getMaster]
        if {[$iterm getIoType] eq "INPUT" && ([$master isBlock] ||
            ([$master isSequential] && ![string match ICG* [$master getName]]))} {
            return 0
        }
    }
    return 1
}

# Index of the grid interval that holds a coordinate, and that interval's bounds
proc ::grid_cell {lines value} {
    set low [lindex $lines 0]
    foreach line [lrange $lines 1 end] {
        if {$value < $line} {
            return [list $low $line]
        }
        set low $line
    }
    return [list $low $low]
}

proc ::lift_trunk_guides {net} {
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set order {M1 M2 M3 M4 M5 M6 M7}
    set grid [$block getGCellGrid]
    set xs [$grid getGridX]
    set ys [$grid getGridY]
    lappend xs [[$block getDieArea] xMax]
    lappend ys [[$block getDieArea] yMax]

    set guides {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guides [list [[$guide getLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {![llength $guides]} {
        utl::error FLW 988 "trunk lift: [$net getName] has no guides"
    }

    set boxes [dict create]
    foreach guide $guides {
        lassign $guide layer x_min y_min x_max y_max
        set rect [list $x_min $y_min $x_max $y_max]
        set dx [expr {$x_max - $x_min}]
        set dy [expr {$y_max - $y_min}]
        set run [expr {max($dx, $dy) > 1.5 * min($dx, $dy)}]
        if {$layer in {M6 M7} || ($run && $layer in {M2 M3 M4 M5})} {
            dict set boxes [list M6 {*}$rect] 1
            dict set boxes [list M7 {*}$rect] 1
        } elseif {!$run} {
            dict set boxes [list $layer {*}$rect] 1
        } else {
            utl::error FLW 989 "trunk lift: [$net getName] has a guide run on $layer"
        }
    }

    # Pin cells: a stack from the lowest guide layer there (M2 at most) up to M7
    foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        lassign [::grid_cell $xs [expr {([$pin xMin] + [$pin xMax]) / 2}]] x_min x_max
        lassign [::grid_cell $ys [expr {([$pin yMin] + [$pin yMax]) / 2}]] y_min y_max
        set lowest [lsearch -exact $order M2]
        foreach guide $guides {
            lassign $guide layer gx_min gy_min gx_max gy_max
            if {$gx_min < $x_max && $gx_max > $x_min && $gy_min < $y_max && $gy_max > $y_min} {
                set lowest [expr {min($lowest, [lsearch -exact $order $layer])}]
            }
        }
        foreach layer [lrange $order $lowest end] {
            dict set boxes [list $layer $x_min $y_min $x_max $y_max] 1
        }
    }

    $net clearGuides
    foreach box [dict keys $boxes] {
        lassign $box layer x_min y_min x_max y_max
        set layer [$tech findLayer $layer]
        odb::dbGuide_create $net $layer $layer [odb::new_Rect $x_min $y_min $x_max $y_max] 0
    }
    return [dict size $boxes]
}
