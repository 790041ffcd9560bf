# Scan stitching by location, run as POST_GLOBAL_PLACE_TCL.
# Eight chains for core_clk and one for apb_pclk, scan_in[k] to scan_out[k], one clock
# domain each. A synchronizer's first stage is always followed by its second stage, so
# that its output feeds only that flop and no chain ends on it.

source $::env(GRADE2_TCL)

set block [ord::get_db_block]
set core_chains 8
set chain_clocks [list core_clk core_clk core_clk core_clk core_clk core_clk core_clk core_clk apb_pclk]

set scan_masters $grade2_scan_flops

# The pin or port that drives a net
proc ::scan_driver {net} {
    if {$net eq "NULL"} {
        return NULL
    }
    if {[info exists ::scan_drivers($net)]} {
        return $::scan_drivers($net)
    }
    set driver NULL
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
            break
        }
    }
    if {$driver eq "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                set driver $bterm
            }
        }
    }
    set ::scan_drivers($net) $driver
    return $driver
}

proc ::scan_is_buffer {master} {
    return [regexp {^(BUF|HB|INV|CKINV)} [$master getName]]
}

proc ::scan_input_pin {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# The clock port behind a clock pin, through clock gates and buffers
proc ::scan_clock_of {iterm} {
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [::scan_driver [$iterm getNet]]
        if {$driver eq "NULL"} {
            return ""
        }
        if {[string match *dbBTerm* $driver]} {
            return [$driver getName]
        }
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match ICG* [$master getName]]} {
            set iterm [$inst findITerm CLK]
        } elseif {[::scan_is_buffer $master]} {
            set iterm [::scan_input_pin $inst]
        } else {
            return ""
        }
    }
    return ""
}

# The flop that drives a data pin through buffers and inverters only
proc ::scan_source_flop {iterm} {
    for {set depth 0} {$depth < 16} {incr depth} {
        set driver [::scan_driver [$iterm getNet]]
        if {$driver eq "NULL" || [string match *dbBTerm* $driver]} {
            return NULL
        }
        set inst [$driver getInst]
        if {[[$inst getMaster] isSequential]} {
            return $inst
        }
        if {![::scan_is_buffer [$inst getMaster]]} {
            return NULL
        }
        set iterm [::scan_input_pin $inst]
    }
    return NULL
}

# Scan flops and their domains
array unset ::scan_drivers
set flops {}
set domain [dict create]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni $scan_masters} {
        continue
    }
    set clock [::scan_clock_of [$inst findITerm CLK]]
    if {$clock ni {core_clk apb_pclk}} {
        utl::error FLW 911 "[$inst getName] is clocked from '$clock', not a chain clock"
    }
    dict set domain $inst $clock
    lappend flops $inst
}

# Synchronizer first stages: fed straight from a flop of the other domain. Each one
# is bound to the flop that it feeds, which follows it on the chain.
set follower [dict create]
set bound [dict create]
foreach inst $flops {
    set source [::scan_source_flop [$inst findITerm D]]
    if {$source eq "NULL" || ![dict exists $domain $source]} {
        continue
    }
    if {[dict get $domain $source] eq [dict get $domain $inst]} {
        continue
    }
    set net [[$inst findITerm QN] getNet]
    set next {}
    foreach other $flops {
        if {[::scan_source_flop [$other findITerm D]] eq $inst} {
            lappend next $other
        }
    }
    if {[llength $next] != 1} {
        utl::error FLW 912 "synchronizer stage [$inst getName] feeds [llength $next] flops"
    }
    dict set follower $inst [lindex $next 0]
    dict set bound [lindex $next 0] 1
}
utl::info FLW 913 "scan stitch: [llength $flops] scan flops, [dict size $follower] synchronizer first stages"

# Units in chain order: a first stage and its follower travel together, placed at the follower
proc ::scan_units {members follower bound} {
    set units {}
    foreach inst $members {
        if {[dict exists $bound $inst]} {
            continue
        }
        set unit [list $inst]
        set last $inst
        while {[dict exists $follower $last]} {
            set last [dict get $follower $last]
            lappend unit $last
        }
        set box [[lindex $unit end] getBBox]
        lappend units [list [expr {[$box xMin] + [$box getDX] / 2}] [expr {[$box yMin] + [$box getDY] / 2}] $unit]
    }
    return $units
}

# A strip's units go north along its west half and come back south along its east half,
# so that the chain starts and ends near the scan pins on the south edge.
proc ::scan_order {units} {
    set units [lsort -integer -index 0 $units]
    set half [expr {[llength $units] / 2}]
    set north [lsort -integer -index 1 [lrange $units 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $units $half end]]
    set order {}
    foreach unit [concat $north $south] {
        lappend order {*}[lindex $unit 2]
    }
    return $order
}

proc ::scan_port_net {block name} {
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
        utl::error FLW 914 "no port $name"
    }
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    # An input port buffer, if the flow added one, drives the chain
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [::scan_is_buffer [$inst getMaster]] && [llength [$net getITerms]] == 1} {
            set out [[$inst getFirstOutput] getNet]
            if {$out ne "NULL"} {
                return $out
            }
        }
    }
    # The flow buffers no port that the RTL leaves unread or ties off, so the scan ports get
    # their buffer here, as buffer_ports gives every other port.
    regsub -all {[][]} $name _ stem
    set out [odb::dbNet_create $block "${stem}buffered"]
    set inst [::scan_port_buffer $block $bterm]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    return $out
}

# A port buffer of the kind that buffer_ports inserts, at the port's place inside the core;
# detailed placement legalizes it.
proc ::scan_port_buffer {block bterm} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
    if {$master eq "NULL"} {
        utl::error FLW 919 "no BUFx2_ASAP7_75t_L for the scan port buffers"
    }
    regsub -all {[][]} [$bterm getName] _ stem
    set inst [odb::dbInst_create $block $master "scan_port_buffer_${stem}"]
    set core [$block getCoreArea]
    set box [$bterm getBBox]
    set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

# The scan output port takes the last flop's output in place of the RTL's tie-off,
# at the input of the port buffer if the flow added one.
proc ::scan_drive_output {block name net} {
    set bterm [$block findBTerm $name]
    set port_net [$bterm getNet]
    set driver [::scan_driver $port_net]
    if {$driver ne "NULL" && [$driver getObjectType] eq "dbITerm"} {
        set inst [$driver getInst]
        if {[::scan_is_buffer [$inst getMaster]] && ![regexp {^INV} [[$inst getMaster] getName]]} {
            set input [::scan_input_pin $inst]
            set tie [$input getNet]
            $input disconnect
            $input connect $net
            ::scan_drop_tie $tie
            return
        }
    }
    # No port buffer: one is added between the chain's last flop and the port
    $bterm disconnect
    regsub -all {[][]} $name _ stem
    set out [odb::dbNet_create $block "${stem}buffered"]
    $bterm connect $out
    set inst [::scan_port_buffer $block $bterm]
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $out
    if {$port_net ne "NULL"} {
        ::scan_drop_tie $port_net
    }
}

proc ::scan_drop_tie {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        return
    }
    set driver [::scan_driver $net]
    set loads [expr {[llength [$net getITerms]] - ($driver ne "NULL" ? 1 : 0)}]
    if {$loads > 0} {
        return
    }
    if {$driver ne "NULL" && [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} {
        odb::dbInst_destroy [$driver getInst]
    }
    odb::dbNet_destroy $net
}

# Core chains by strips of equal flop count, west to east; the APB chain whole
set core_units {}
set apb_units {}
foreach unit [::scan_units $flops $follower $bound] {
    if {[dict get $domain [lindex $unit 2 0]] eq "core_clk"} {
        lappend core_units $unit
    } else {
        lappend apb_units $unit
    }
}
set core_units [lsort -integer -index 0 $core_units]
set core_count 0
foreach unit $core_units {
    incr core_count [llength [lindex $unit 2]]
}
set strips [lrepeat $core_chains {}]
set taken 0
foreach unit $core_units {
    set strip [expr {min($core_chains - 1, $taken * $core_chains / $core_count)}]
    lset strips $strip [concat [lindex $strips $strip] [list $unit]]
    incr taken [llength [lindex $unit 2]]
}
lappend strips $apb_units

set chain 0
foreach units $strips {
    set order [::scan_order $units]
    if {![llength $order]} {
        utl::error FLW 915 "scan chain $chain is empty"
    }
    set net [::scan_port_net $block "scan_in\[$chain\]"]
    foreach inst $order {
        if {[dict get $domain $inst] ne [lindex $chain_clocks $chain]} {
            utl::error FLW 916 "[$inst getName] is not on [lindex $chain_clocks $chain]"
        }
        [$inst findITerm SI] connect $net
        set out [$inst findITerm QN]
        set net [$out getNet]
        if {$net eq "NULL"} {
            set net [odb::dbNet_create $block "scan_chain_${chain}_[$inst getId]"]
            $out connect $net
        }
    }
    if {[dict exists $follower [lindex $order end]]} {
        utl::error FLW 917 "scan chain $chain ends on a synchronizer first stage"
    }
    ::scan_drive_output $block "scan_out\[$chain\]" $net
    utl::info FLW 918 "scan chain $chain: [llength $order] flops on [lindex $chain_clocks $chain]"
    incr chain
}

# The scan enable tree is placed now, so later repair may size, move and buffer it
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        $inst setDoNotTouch 0
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL"} {
                [$iterm getNet] setDoNotTouch 0
            }
        }
    }
}
[[$block findBTerm scan_en] getNet] setDoNotTouch 0

# Supplies of the cells that placement added (port buffers and repair)
global_connect
