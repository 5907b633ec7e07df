# Pin placement from the committed pin order, on routing tracks at the die edge

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Pin order
set south {}
set west {}
set order [open $::env(PIN_ORDER_FILE)]
while {[gets $order line] >= 0} {
    if {[regexp {^(south|west)\s+(\S+)} $line -> edge pin]} {
        lappend $edge $pin
    }
}
close $order

# Every port has its place in the order, and nothing else does.
set ports [lmap bterm [$block getBTerms] {$bterm getName}]
foreach pin [concat $south $west] {
    if {$pin ni $ports} {
        error "pin order names $pin, which is no port of [$block getName]"
    }
}
foreach port $ports {
    if {$port ni $south && $port ni $west} {
        error "port $port has no place in the pin order"
    }
}

# Track of a layer nearest to a position (dbu), across the layer's direction
proc nearest_track {layer position} {
    set layer [[ord::get_db_tech] findLayer $layer]
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {[$layer getDirection] eq "VERTICAL"} {
        lassign [$grid getGridPatternX 0] origin count step
    } else {
        lassign [$grid getGridPatternY 0] origin count step
    }
    set index [expr {min($count - 1, max(0, round(double($position - $origin) / $step)))}]
    return [expr {$origin + $index * $step}]
}

# Pins are drawn at the layer's width and 0.25 um deep, which is above the
# minimum area on M4 to M7.
proc place_on_track {pin layer edge position} {
    set width [expr {[[[ord::get_db_tech] findLayer $layer] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set track [expr {[nearest_track $layer $position] / double($dbu)}]
    set die [[ord::get_db_block] getDieArea]
    if {$edge eq "south"} {
        set location [list $track [expr {[$die yMin] / double($dbu) + 0.125}]]
        set size [list $width 0.25]
    } else {
        set location [list [expr {[$die xMin] / double($dbu) + 0.125}] $track]
        set size [list 0.25 $width]
    }
    place_pin -pin_name $pin -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# South edge
# The 2,340 bus pins are spread evenly over the core width, alternately on M5
# and M7, so that pins on one layer stand two pin pitches apart.
set first [expr {[$core xMin] + 2 * $dbu}]
set last [expr {[$core xMax] - 2 * $dbu}]
set step [expr {double($last - $first) / ([llength $south] - 1)}]
set index 0
foreach pin $south {
    set layer [expr {$index % 2 ? "M7" : "M5"}]
    place_on_track $pin $layer south [expr {round($first + $index * $step)}]
    incr index
}

# West edge
# The core clock, reset and test pins sit beside the south band, where the
# clock trunk starts; hclk, hresetn and AHB-Lite sit beside the logic column
# under the macro row's west end.
set tallest 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set tallest [expr {max($tallest, [[$inst getMaster] getHeight])}]
    }
}
set band_top [expr {[$core yMax] - $tallest}]
set split [lsearch -exact $west hclk]
set groups [list \
    [lrange $west 0 [expr {$split - 1}]] [expr {[$core yMin] + 4 * $dbu}] [expr {$band_top - 4 * $dbu}] \
    [lrange $west $split end] [expr {$band_top + 2 * $dbu}] [expr {[$core yMax] - 2 * $dbu}]]
foreach {pins low high} $groups {
    set step [expr {double($high - $low) / ([llength $pins] - 1)}]
    set index 0
    foreach pin $pins {
        place_on_track $pin M4 west [expr {round($low + $index * $step)}]
        incr index
    }
}
