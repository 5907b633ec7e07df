# Clock tree set-up

# Clock wires are estimated on M4 and M5, where global routing keeps them
# (flow/scripts/grt_pre.tcl). Route 8 built the tree on M5 alone while 58% of
# its leaf wire went to M2 and M3 (runs/correlation-8.rst).
set_wire_rc -clock -layers {M4 M5}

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
