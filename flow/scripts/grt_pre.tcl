# Clock nets without wide rules
# The tree's root nets carry a double-spacing rule. Over the buffer macros,
# where the horizontal layers are short of tracks, those rules left overflows
# that the global router answered by dropping one rule every five rounds, for
# most of an hour. The rules come off every net before global routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "Non-default rules removed from $cleared nets"

# Track capacity
# The platform keeps 25% of every layer's tracks in reserve. With the rules
# off, 120 overflows were left over the buffer macros, and the router's own
# advice (GRT-0704) was a reserve of 9%; it is set to 10%.
set_global_routing_layer_adjustment M2-M7 0.10
