# Gate netlist of a stitched database for the scan shift bench (ODB in, NETLIST out)

read_db $::env(ODB)
set block [ord::get_db_block]

# Verilator rejects an instance and a net of one name, which the stitcher
# gives each lockup latch and its output, so such nets get a suffix here
set renamed 0
foreach inst [$block getInsts] {
    set net [$block findNet [$inst getName]]
    if {$net ne "NULL"} {
        $net rename "[$inst getName]_net"
        incr renamed
    }
}

# Taps, fillers and other cells without signal pins stay out
set physical {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}
write_verilog -remove_cells $physical $::env(NETLIST)
puts "netlist $::env(NETLIST) written from $::env(ODB), without [llength $physical] physical cell types, $renamed nets renamed"
