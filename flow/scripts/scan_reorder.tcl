# Scan chains reordered along the built clock tree
#
# Links between flops on one leaf net of the tree share all of their clock
# path, so they keep hold at the fast corner without buffers. We take the
# flops leaf by leaf, and the leaves of one parent buffer together, in a
# short tour of each chain's band, and stitch the chains again.

set block [ord::get_db_block]
set db [ord::get_db]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set chains 16

proc place_of {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc is_repeater {master} {
    return [regexp {^(BUF|HB|INV)} $master]
}

# Next scan elements after a net, through buffers and inverters, each as
# {kind object pin first}: kind is flop, latch or port, pin the element's
# input and first the pin on the net itself that leads there
proc scan_successors {net} {
    set found {}
    set stack [list [list $net ""]]
    while {[llength $stack] > 0} {
        lassign [lindex $stack end] current first
        set stack [lrange $stack 0 end-1]
        foreach bterm [$current getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                lappend found [list port $bterm $bterm [expr {$first eq "" ? $bterm : $first}]]
            }
        }
        foreach iterm [$current getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin [[$iterm getMTerm] getName]
            set via [expr {$first eq "" ? $iterm : $first}]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                lappend found [list flop $inst $iterm $via]
            } elseif {[string match DLL* $master] && $pin eq "D"} {
                lappend found [list latch $inst $iterm $via]
            } elseif {[is_repeater $master] && $pin eq "A"} {
                set output [[$inst findITerm Y] getNet]
                if {$output ne "NULL"} {
                    lappend stack [list $output $via]
                }
            }
        }
    }
    return $found
}

# The pin that takes a chain's new last flop: the input of the buffers in
# front of the scan_out port that lead to the port alone, or the port
# itself. The first pin on the old last flop's net can belong to a
# functional buffer that also drives the port's buffer, and moving that pin
# rewired the logic behind it (route 5: place27279, the buffer of
# u_buffer_ctrl/age_row[20].age_bit[44].earlier, moved to
# u_buffer_ctrl/entry[4].loc[1], which sign-off's equiv found).
proc port_tail {bterm} {
    set tail $bterm
    set net [$bterm getNet]
    set loads_allowed 0
    while {$net ne "NULL"} {
        if {[llength [$net getBTerms]] != ($loads_allowed == 0 ? 1 : 0)} {
            break
        }
        set driver ""
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            } elseif {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads != $loads_allowed || $driver eq ""} {
            break
        }
        set inst [$driver getInst]
        if {![is_repeater [[$inst getMaster] getName]]} {
            break
        }
        set tail [$inst findITerm A]
        set net [$tail getNet]
        set loads_allowed 1
    }
    return $tail
}

proc scan_output {inst} {
    foreach pin {QN Q} {
        set iterm [$inst findITerm $pin]
        if {$iterm ne "NULL"} {
            return [$iterm getNet]
        }
    }
    return "NULL"
}

# Clock port at the root of a net, through clock gates and buffers
proc clock_source {net} {
    set root ""
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        set bterms [$net getBTerms]
        if {[llength $bterms] > 0} {
            set root [[lindex $bterms 0] getName]
            break
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            break
        }
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} {
            break
        }
        set net [$input getNet]
    }
    return $root
}

# Length, leaf nets and links across leaves of a list of elements
proc chain_figures {elements} {
    set flops 0
    set leaves {}
    set across 0
    set previous ""
    set length 0
    foreach inst $elements {
        if {![string match SDFH* [[$inst getMaster] getName]]} {
            continue
        }
        incr flops
        set leaf [[$inst findITerm CLK] getNet]
        dict set leaves $leaf 1
        if {$previous ne ""} {
            if {$leaf ne [[$previous findITerm CLK] getNet]} {
                incr across
            }
            lassign [place_of $previous] x0 y0
            lassign [place_of $inst] x1 y1
            incr length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
        }
        set previous $inst
    }
    return [list $flops [dict size $leaves] $across $length]
}

# Present chains, traced from each scan_in port
set chained {}
set old_figures {}
set heads {}
set tails {}
set old_latches {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
        error "scan_in\[$chain\] is missing or unconnected"
    }
    set net [$port getNet]
    set elements {}
    set head ""
    while 1 {
        set next [scan_successors $net]
        if {[llength $next] != 1} {
            error "chain $chain forks or ends at net [$net getName] after [llength $elements] elements"
        }
        lassign [lindex $next 0] kind object pin first
        if {$head eq ""} {
            set head [$pin getNet]
        }
        if {$kind eq "port"} {
            if {[$object getName] ne "scan_out\[$chain\]"} {
                error "chain $chain ends at [$object getName]"
            }
            lappend tails [port_tail $object]
            break
        }
        if {[dict exists $chained $object]} {
            error "[$object getName] is on chain $chain and chain [dict get $chained $object]"
        }
        dict set chained $object $chain
        lappend elements $object
        if {$kind eq "latch"} {
            lappend old_latches $object
        }
        set net [scan_output $object]
        if {$net eq "NULL"} {
            error "chain $chain ends at the unconnected output of [$object getName]"
        }
    }
    lappend heads $head
    lappend old_figures [chain_figures $elements]
}

# Flops with their leaf net, parent net, clock and place
# The parent is the net at the input of the leaf buffer, so that leaves of
# one buffer are visited together and their links keep most of the tree.
set flops {}
set trees {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    if {![dict exists $chained $inst]} {
        puts "Scan reorder: [$inst getName] was on no chain"
    }
    set leaf [[$inst findITerm CLK] getNet]
    if {![dict exists $trees $leaf]} {
        set parent $leaf
        foreach iterm [$leaf getITerms] {
            if {[$iterm isOutputSignal] && [is_repeater [[[$iterm getInst] getMaster] getName]]} {
                set input [[[$iterm getInst] findITerm A] getNet]
                if {$input ne "NULL"} {
                    set parent $input
                }
            }
        }
        dict set trees $leaf [list [clock_source $leaf] $parent]
    }
    lassign [dict get $trees $leaf] root parent
    if {$root ni {clk hclk}} {
        error "scan flop [$inst getName] is clocked from '$root', not clk or hclk"
    }
    lappend flops [list $inst $leaf $parent $root {*}[place_of $inst]]
}
set total [llength $flops]

proc centers {flops index} {
    set sums {}
    foreach flop $flops {
        set key [lindex $flop $index]
        lassign [lrange $flop 4 5] x y
        if {[dict exists $sums $key]} {
            lassign [dict get $sums $key] count sum_x sum_y
            dict set sums $key [list [incr count] [expr {$sum_x + $x}] [expr {$sum_y + $y}]]
        } else {
            dict set sums $key [list 1 $x $y]
        }
    }
    set result {}
    dict for {key sum} $sums {
        lassign $sum count sum_x sum_y
        dict set result $key [list $count [expr {double($sum_x) / $count}] [expr {double($sum_y) / $count}]]
    }
    return $result
}

# Bands of equal count, south to north, cut between whole parents and leaves
set parent_centers [centers $flops 2]
set leaf_centers [centers $flops 1]
set rank 0
set parent_rank {}
foreach entry [lsort -real -index 1 [lmap {key value} $parent_centers {list $key [lindex $value 2]}]] {
    dict set parent_rank [lindex $entry 0] [incr rank]
}
set keyed {}
foreach flop $flops {
    lassign $flop inst leaf parent
    lappend keyed [list [dict get $parent_rank $parent] [lindex [dict get $leaf_centers $leaf] 2] $leaf [lindex $flop 5] $flop]
}
set keyed [lsort -real -index 3 $keyed]
set keyed [lsort -index 2 $keyed]
set keyed [lsort -real -index 1 $keyed]
set keyed [lsort -integer -index 0 $keyed]
set ordered [lmap entry $keyed {lindex $entry 4}]

# Flops of a list in a nearest-neighbour walk from a point
proc walk {flops x y} {
    set result {}
    while {[llength $flops] > 0} {
        set best 0
        set best_distance -1
        set index 0
        foreach flop $flops {
            set distance [expr {abs([lindex $flop 4] - $x) + abs([lindex $flop 5] - $y)}]
            if {$best_distance < 0 || $distance < $best_distance} {
                set best $index
                set best_distance $distance
            }
            incr index
        }
        set flop [lindex $flops $best]
        set flops [lreplace $flops $best $best]
        lappend result $flop
        lassign [lrange $flop 4 5] x y
    }
    return $result
}

# Tour of a band: parents of the lower half eastwards, of the upper half back
# west, and within a parent its leaves and then their flops nearest first
set new_chains {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $ordered $first $last]
    set size [llength $band]

    set groups {}
    foreach flop $band {
        dict lappend groups [lindex $flop 2] $flop
    }
    set parents {}
    dict for {parent members} [centers $band 2] {
        lappend parents [list $parent {*}$members]
    }
    set lower {}
    set upper {}
    set count 0
    foreach entry [lsort -real -index 3 $parents] {
        set members [lindex $entry 1]
        if {$count + $members / 2.0 < $size / 2.0} {
            lappend lower $entry
        } else {
            lappend upper $entry
        }
        incr count $members
    }
    set tour [concat [lsort -real -index 2 $lower] [lsort -real -decreasing -index 2 $upper]]

    lassign [place_of [$block findBTerm "scan_in\[$chain\]"]] x y
    set order {}
    foreach entry $tour {
        set leaves {}
        foreach flop [dict get $groups [lindex $entry 0]] {
            dict lappend leaves [lindex $flop 1] $flop
        }
        set remaining [dict keys $leaves]
        while {[llength $remaining] > 0} {
            set best 0
            set best_distance -1
            set index 0
            foreach leaf $remaining {
                lassign [dict get $leaf_centers $leaf] count leaf_x leaf_y
                set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
                if {$best_distance < 0 || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
                incr index
            }
            set leaf [lindex $remaining $best]
            set remaining [lreplace $remaining $best $best]
            set walked [walk [dict get $leaves $leaf] $x $y]
            lassign [lrange [lindex $walked end] 4 5] x y
            lappend order {*}$walked
        }
    }

    # The hclk flops stay together, after at least one clk flop and before
    # the last, so the chain starts and ends on clk like the scan ports
    set fabric [lsearch -all -inline -index 3 $order hclk]
    if {[llength $fabric] > 0} {
        set at [lsearch -index 3 $order hclk]
        set core [lsearch -all -inline -index 3 $order clk]
        if {[llength $core] < 2} {
            error "chain $chain has fewer than two clk flops"
        }
        set at [expr {max(1, min($at, [llength $core] - 1))}]
        set order [concat [lrange $core 0 [expr {$at - 1}]] $fabric [lrange $core $at end]]
    }

    # Keep a synchronizer's first stage off a change of clock: a lockup latch
    # there would be a second load on the stage, which the crossing rules
    # forbid (route 5: u_regs/u_irq_sync/stage1 ahead of scan_lockup_14_1).
    # The stage trades places with the flop before it on the same clock.
    for {set index 1} {$index < [llength $order] - 1} {incr index} {
        set here [lindex $order $index]
        set before [lindex $order [expr {$index - 1}]]
        if {[lindex $here 3] ne [lindex $order [expr {$index + 1}] 3]
                && [string match *stage1* [[lindex $here 0] getName]]
                && [lindex $before 3] eq [lindex $here 3]
                && ![string match *stage1* [[lindex $before 0] getName]]} {
            set order [lreplace $order [expr {$index - 1}] $index $here $before]
        }
    }

    # Keep a synchronizer's first stage off the end of the chain
    set index [llength $order]
    while {[incr index -1] > 0} {
        set inst [lindex $order $index 0]
        if {![string match *stage1* [$inst getName]] && [lindex $order $index 3] eq "clk"} {
            break
        }
    }
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend new_chains $order
}

# Old lockup latches go, and their output nets with them, so that their
# names are free for the new latches
set touched {}
set removed_nets 0
set removed_cells 0
foreach latch $old_latches {
    set input [[$latch findITerm D] getNet]
    set output [[$latch findITerm Q] getNet]
    odb::dbInst_destroy $latch
    if {$input ne "NULL"} {
        lappend touched [$input getName]
    }
    if {$output ne "NULL"} {
        foreach iterm [$output getITerms] {
            $iterm disconnect
        }
        odb::dbNet_destroy $output
        incr removed_nets
    }
}

# Moves a pin to a net and returns the name of the net it left, if any
proc attach {term net} {
    set old [$term getNet]
    if {$old eq $net} {
        return ""
    }
    if {$old eq "NULL"} {
        $term connect $net
        return ""
    }
    set name [$old getName]
    $term disconnect
    $term connect $net
    return $name
}

# Stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
if {$latch_master eq "NULL"} {
    error "no DLLx1_ASAP7_75t_L in the libraries"
}
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lockups 0
set figures {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $new_chains $chain]
    set source [lindex $heads $chain]
    set previous ""
    set previous_root ""
    set elements {}
    foreach flop $order {
        lassign $flop inst leaf parent root
        if {$previous_root ne "" && $root ne $previous_root} {
            # A latch open while the launching clock is low holds the bit
            # across the skew between the two clocks.
            set name "scan_lockup_${chain}_$lockups"
            # The latch's output net takes a suffix, as in scan_stitch.tcl
            set stale [$block findNet ${name}_q]
            if {$stale ne "NULL"} {
                if {[llength [$stale getITerms]] > 0 || [llength [$stale getBTerms]] > 0} {
                    error "net ${name}_q is still in use"
                }
                odb::dbNet_destroy $stale
            }
            set latch [odb::dbInst_create $block $latch_master $name]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $source
            set source [odb::dbNet_create $block ${name}_q]
            [$latch findITerm Q] connect $source
            $latch setLocation {*}[place_of $previous]
            $latch setPlacementStatus PLACED
            puts $report "$chain $name lockup"
            lappend elements $latch
            incr lockups
        }
        lappend touched [attach [$inst findITerm SI] $source]
        puts $report "$chain [$inst getName] $root"
        lappend elements $inst
        set source [scan_output $inst]
        if {$source eq "NULL"} {
            set source [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $source
        }
        set previous $inst
        set previous_root $root
    }
    lappend touched [attach [lindex $tails $chain] $source]
    lappend figures [list [lindex $old_figures $chain] [chain_figures $elements]]
}
close $report

# Nets left without loads go, with any buffers that drove only them
set pending [lsearch -all -inline -not -exact [lsort -unique $touched] ""]
while {[llength $pending] > 0} {
    set net [$block findNet [lindex $pending end]]
    set pending [lrange $pending 0 end-1]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
        continue
    }
    set driver ""
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            incr loads
        }
    }
    if {$loads > 0} {
        if {$driver eq ""} {
            error "net [$net getName] has loads but no driver after restitching"
        }
        continue
    }
    if {$driver ne "" && [is_repeater [[$driver getMaster] getName]]} {
        set input [[$driver findITerm A] getNet]
        odb::dbInst_destroy $driver
        incr removed_cells
        if {$input ne "NULL"} {
            lappend pending [$input getName]
        }
    }
    odb::dbNet_destroy $net
    incr removed_nets
}

# Figures
set lengths {}
set sums {0 0 0 0 0 0}
puts "Scan reorder: flops, leaf nets, links across leaves and link length (um) per chain, before -> after"
for {set chain 0} {$chain < $chains} {incr chain} {
    lassign [lindex $figures $chain] before after
    lassign $before flops_before leaves_before across_before length_before
    lassign $after flops_after leaves_after across_after length_after
    puts [format "  chain %2d: %5d -> %5d flops, %4d -> %4d leaves, %5d -> %4d across, %6.0f -> %6.0f um" \
        $chain $flops_before $flops_after $leaves_before $leaves_after $across_before $across_after \
        [expr {$length_before / $micron}] [expr {$length_after / $micron}]]
    lappend lengths $flops_after
    set sums [lmap sum $sums value [list $across_before $across_after $length_before $length_after $leaves_before $leaves_after] {expr {$sum + $value}}]
}
lassign $sums across_before across_after length_before length_after leaves_before leaves_after
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "Scan reorder: $chains chains of $shortest to $longest flops ($total in all),\
    spread [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]%,\
    $across_before -> $across_after links across leaves, $leaves_before -> $leaves_after chain leaves,\
    [format %.0f [expr {$length_before / $micron}]] -> [format %.0f [expr {$length_after / $micron}]] um of links,\
    [llength $old_latches] -> $lockups lockup latches, $removed_nets nets and $removed_cells buffers removed"
