# Routing layers and the trunk nets' rule, for the global route and its trunk pass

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
