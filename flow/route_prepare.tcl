# Before global routing, run as PRE_GLOBAL_ROUTE_TCL

set_dont_use $::env(BACKEND_DONT_USE)

# Layers. The router gives the clock range to clock nets that drive no register clock pin,
# which are the trunk nets, and routes the leaf nets with the signals.
set signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -signal $signal -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $signal $::env(ROUTING_LAYER_ADJUSTMENT)

# Trunk nets at double width and spacing. A net that reaches a flop or macro clock pin
# is a leaf net and keeps the default rule.
create_ndr -name clock_trunk -width "$::env(MIN_CLK_ROUTING_LAYER):$::env(MAX_ROUTING_LAYER) *2" \
    -spacing "$::env(MIN_CLK_ROUTING_LAYER):$::env(MAX_ROUTING_LAYER) *2"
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
