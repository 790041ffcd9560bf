# Scan flop swap, run as PRE_FLOORPLAN_TCL so that floorplan repair sees the scan flops.
# OpenROAD's scan_replace crashes on asap7, so each plain flop is rebuilt by odb as its
# scan twin under the same name, with SE on scan_en and SI left open until stitching.

source $::env(GRADE2_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    utl::error FLW 901 "scan_en drives no net"
}

set swapped 0
foreach inst [$block getInsts] {
    set plain [[$inst getMaster] getName]
    if {![dict exists $grade2_scan_twins $plain]} {
        continue
    }
    set twin [$db findMaster [dict get $grade2_scan_twins $plain]]
    if {$twin eq "NULL"} {
        utl::error FLW 902 "scan twin of $plain is not loaded"
    }
    set name [$inst getName]
    set scan_flop [odb::dbInst_create $block $twin "scan_swap_$swapped"]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$scan_flop findITerm SE] connect $scan_enable
    odb::dbInst_destroy $inst
    $scan_flop rename $name
    incr swapped
}

# Scan enable tree. A port net on every flop makes each repair during timing-driven
# placement re-estimate that net, so the loads are split into leaves of 24 in name order
# (which follows the hierarchy) under trunks of 24. The buffers and their nets are
# dont_touch until global placement has placed them, because the placer first removes
# every buffer, and its repair stops on a net whose loads are dont_touch.
set fanout 24
set loads {}
foreach iterm [$scan_enable getITerms] {
    if {[$iterm isInputSignal]} {
        lappend loads [list [[$iterm getInst] getName] $iterm]
    }
}
set loads [lsort -index 0 $loads]
set leaf_master [$db findMaster BUFx4_ASAP7_75t_L]
set trunk_master [$db findMaster BUFx8_ASAP7_75t_L]
set leaves {}
for {set first 0} {$first < [llength $loads]} {incr first $fanout} {
    set index [llength $leaves]
    set buffer [odb::dbInst_create $block $leaf_master "scan_enable_leaf_$index"]
    set net [odb::dbNet_create $block "scan_enable_leaf_net_$index"]
    [$buffer findITerm Y] connect $net
    foreach load [lrange $loads $first [expr {$first + $fanout - 1}]] {
        set iterm [lindex $load 1]
        $iterm disconnect
        $iterm connect $net
    }
    lappend leaves $buffer
}
set trunks 0
for {set first 0} {$first < [llength $leaves]} {incr first $fanout} {
    set buffer [odb::dbInst_create $block $trunk_master "scan_enable_trunk_$trunks"]
    set net [odb::dbNet_create $block "scan_enable_trunk_net_$trunks"]
    [$buffer findITerm Y] connect $net
    [$buffer findITerm A] connect $scan_enable
    foreach leaf [lrange $leaves $first [expr {$first + $fanout - 1}]] {
        [$leaf findITerm A] connect $net
    }
    $buffer setDoNotTouch 1
    incr trunks
}
foreach leaf $leaves {
    $leaf setDoNotTouch 1
}
foreach net [$block getNets] {
    if {[string match scan_enable_* [$net getName]]} {
        $net setDoNotTouch 1
    }
}
$scan_enable setDoNotTouch 1
utl::info FLW 904 "scan enable: [llength $loads] loads under [llength $leaves] leaf and $trunks trunk buffers"

set plain_left 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[$inst isCore] && [[$inst getMaster] isSequential] && ![string match SDF* $master]
        && ![string match ICG* $master] && $master ni $grade2_unscanned_flops} {
        incr plain_left
    }
}
utl::info FLW 903 "scan swap: $swapped flops swapped, $plain_left sequential cells left without scan"
