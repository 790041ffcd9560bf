# Before the clock tree, run as PRE_CTS_TCL

set_dont_use $::env(BACKEND_DONT_USE)

# The platform's clock wire figure (51 ohm/um) is far above the routed trunk and leaf layers.
set_wire_rc -clock -layer $::env(CLOCK_WIRE_LAYER)

# The tree builder sizes its stages to the Liberty slew limit, hundreds of ps. The first routed
# pass had 160 clock pins over the specification's 45 ps at SS, 65 of them inputs of leaf
# buffers on trunk nets, so the builder gets 38 ps and the route the rest.
configure_cts_characterization -max_slew $::env(CTS_MAX_SLEW_PS)

# The tree builder would give the SRAMs a macro tree of their own, balanced apart from the
# flops. Their clock pins are taken off here and join the register tree in cts_finish.tcl.
set ::macro_clock_nets {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK" || [[$iterm getMTerm] getName] eq "clk"} {
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                continue
            }
            lappend ::macro_clock_nets [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
            $iterm disconnect
        }
    }
}
utl::info FLW 931 "clock tree: [llength $::macro_clock_nets] macro clock pins held off the tree"

# Clock gates of more than CLOCK_GATE_SINKS registers are copied, and the tree step gets the
# gated nets as clock nets of their own (flow/clock_trunk.tcl)
source $::env(PROJECT_ROOT)/flow/clock_trunk.tcl
::split_clock_gates
