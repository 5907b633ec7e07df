# Clock tree set-up

# Clock nets are routed on M5, whose resistance is well below the platform's
# default estimate for clock wires.
set_wire_rc -clock -layer M5

# SRAM clock pins
# The macros come off the clock net before the tree is built, so the builder
# does not give them a macro tree of their own. cts_post.tcl hangs them on the
# register tree again through one buffer in each pin channel.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {$pin ni {clk wclk rclk}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            error "[$inst getName]/$pin has no clock net"
        }
        lappend ::sram_clock_pins [list [$inst getName] $pin [$net getName]]
        $iterm disconnect
    }
}
puts "Clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off the tree"
