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
