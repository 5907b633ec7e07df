# Procedures of the threshold-swap ECO (flow/scripts/vt_eco.tcl)
#
# A cell is swapped only for its twin of another threshold flavour. The
# twins of ASAP7 share footprint, pins and pin shapes, so no cell moves and
# no wire changes: the layout needs a new GDS but no routing.

namespace eval ::vt {
    variable swapped {}
}

# The twin of a master one step slower (RVT after LVT, LVT after SLVT) or
# faster; "" when there is none
proc ::vt::twin {master direction} {
    if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavour]} {
        return ""
    }
    set order {SL L R}
    set at [lsearch $order $flavour]
    set at [expr {$direction eq "slower" ? $at + 1 : $at - 1}]
    if {$at < 0 || $at >= [llength $order]} {
        return ""
    }
    set name $stem[lindex $order $at]
    if {[[ord::get_db] findMaster $name] eq "NULL"} {
        return ""
    }
    return $name
}

# Swaps an instance (by its timing name) to its twin; returns the new master
# or "" when it has none
proc ::vt::swap {name direction reason} {
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    set old [[$inst getMaster] getName]
    set new [::vt::twin $old $direction]
    if {$new eq ""} {
        return ""
    }
    $inst swapMaster [[ord::get_db] findMaster $new]
    lappend ::vt::swapped [list $name $old $new $reason]
    puts "vt: $name $old -> $new ($reason)"
    return $new
}

proc ::vt::undo {name} {
    set last [lindex $::vt::swapped end]
    lassign $last last_name old new
    if {$last_name ne $name} {
        error "vt: undo of $name, but the last swap was $last_name"
    }
    set inst [sta::sta_to_db_inst [sta::find_instance $name]]
    $inst swapMaster [[ord::get_db] findMaster $old]
    set ::vt::swapped [lrange $::vt::swapped 0 end-1]
    puts "vt: $name back to $old"
}

# Rising clock arrival of a register's clock pin at one corner: the mean of
# the early and the late latency, in seconds, or "" when the clock does not
# reach it
proc ::vt::arrival {pin corner clock} {
    set vertex [lindex [$pin vertices] 0]
    set times {}
    foreach side {min max} {
        set best ""
        set paths [$vertex path_iterator rise $side]
        while {[$paths has_next]} {
            set path [$paths next]
            if {![regexp {^\S+ (\S+) \S+ (\S+) \^ \(clock prop} [$path tag] -> at_corner at_clock]} {
                continue
            }
            if {$at_corner ne $corner || $at_clock ne $clock} {
                continue
            }
            set time [$path arrival]
            if {$best eq "" || ($side eq "max" ? $time > $best : $time < $best)} {
                set best $time
            }
        }
        $paths finish
        if {$best eq ""} {
            return ""
        }
        lappend times $best
    }
    return [expr {([lindex $times 0] + [lindex $times 1]) / 2.0}]
}

# Clock pins of the registers on port paths: those that an input's data
# reaches without another register, and those that reach an output. Ports in
# skip (clocks, asynchronous and static inputs) have no budget against the
# clock.
proc ::vt::port_registers {skip} {
    set found {}
    foreach port [get_ports -filter "direction == input"] {
        if {[get_full_name $port] in $skip} {
            continue
        }
        foreach pin [get_fanout -from $port -endpoints_only -flat] {
            if {[$pin is_top_level_port]} {
                continue
            }
            set clock_pin [sta::find_pin [get_full_name [$pin instance]]/CLK]
            if {$clock_pin ne "NULL" && $clock_pin ne ""} {
                dict set found [get_full_name $clock_pin] $clock_pin
            }
        }
    }
    foreach port [get_ports -filter "direction == output"] {
        if {[get_full_name $port] in $skip} {
            continue
        }
        foreach pin [get_fanin -to $port -startpoints_only -flat] {
            if {![$pin is_top_level_port]} {
                dict set found [get_full_name $pin] $pin
            }
        }
    }
    return [dict values $found]
}

# {mean {pin arrival ...}}: the mean arrival over every register of the
# clock, and the arrival at each of the given clock pins
proc ::vt::arrivals {clock corner pins} {
    sta::worst_slack_cmd max
    set sum 0.0
    set count 0
    foreach pin [all_registers -clock_pins -clock $clock] {
        set time [::vt::arrival $pin $corner $clock]
        if {$time ne ""} {
            set sum [expr {$sum + $time}]
            incr count
        }
    }
    set mean [expr {$sum / $count}]
    set at {}
    foreach pin $pins {
        set time [::vt::arrival $pin $corner $clock]
        if {$time ne ""} {
            dict set at [get_full_name $pin] $time
        }
    }
    return [list $mean $at]
}

# The clock buffer that drives a clock pin
proc ::vt::clock_driver {pin} {
    set net [$pin net]
    if {$net eq "NULL"} {
        return ""
    }
    set found ""
    set pins [$net pin_iterator]
    while {[$pins has_next]} {
        set other [$pins next]
        if {[$other is_driver] && ![$other is_top_level_port]} {
            set found [$other instance]
        }
    }
    $pins finish
    if {$found eq "" || [$found liberty_cell] eq "NULL" || ![[$found liberty_cell] is_buffer]} {
        return ""
    }
    return $found
}

# The next clock buffer up the tree from a buffer
proc ::vt::clock_parent {buffer} {
    set input [sta::find_pin [get_full_name $buffer]/A]
    if {$input eq "NULL" || $input eq ""} {
        return ""
    }
    return [::vt::clock_driver $input]
}

# Time in picoseconds, for the log
proc ::vt::ps {seconds} {
    format %.2f [expr {$seconds * 1e12}]
}

# One round of port-skew repair at one corner. A register on a port path
# whose clock arrives more than window - margin before the mean of all the
# clock's registers gets its clock buffer swapped to the slower twin; one
# that arrives that much after it, to the faster twin. A buffer already
# swapped passes the swap to the buffer that drives it. Returns the number
# of swaps; the window is in seconds.
proc ::vt::skew_round {clock corner pins window margin} {
    lassign [::vt::arrivals $clock $corner $pins] mean at
    set early {}
    set late {}
    set first ""
    set last ""
    dict for {name time} $at {
        if {$first eq "" || $time < [lindex $first 1]} {
            set first [list $name $time]
        }
        if {$last eq "" || $time > [lindex $last 1]} {
            set last [list $name $time]
        }
        if {$time < $mean - $window + $margin} {
            lappend early $name
        } elseif {$time > $mean + $window - $margin} {
            lappend late $name
        }
    }
    set skew [expr {max($mean - [lindex $first 1], [lindex $last 1] - $mean)}]
    puts "vt: $clock at $corner: mean arrival [::vt::ps $mean] ps over every register;\
        [dict size $at] registers on port paths from [::vt::ps [lindex $first 1]] ps ([lindex $first 0])\
        to [::vt::ps [lindex $last 1]] ps ([lindex $last 0]); port skew [::vt::ps $skew] ps;\
        [llength $early] early and [llength $late] late by more than [::vt::ps [expr {$window - $margin}]] ps"
    set ::vt::port_skew $skew
    set changed 0
    foreach names [list $early $late] direction {slower faster} {
        set buffers {}
        foreach name $names {
            set buffer [::vt::clock_driver [sta::find_pin $name]]
            while {$buffer ne "" && [dict exists $::vt::clock_done [get_full_name $buffer]]} {
                set buffer [::vt::clock_parent $buffer]
            }
            if {$buffer eq ""} {
                puts "vt: no clock buffer left to swap for $name"
                continue
            }
            dict set buffers [get_full_name $buffer] 1
        }
        foreach buffer [dict keys $buffers] {
            dict set ::vt::clock_done $buffer 1
            if {[::vt::swap $buffer $direction "port skew"] ne ""} {
                incr changed
            }
        }
    }
    return $changed
}
set ::vt::clock_done {}

# Registers, latches, clock gates and macros (which the timer counts among
# the registers), which keep their cells
proc ::vt::fixed_cells {} {
    set found {}
    foreach inst [all_registers -cells] {
        dict set found [get_full_name $inst] 1
    }
    foreach inst [get_cells -filter "is_clock_gate == 1" *] {
        dict set found [get_full_name $inst] 1
    }
    return $found
}
set ::vt::fixed ""

# Worst slack at a corner, in the session's unit (ps)
proc ::vt::wns {corner side} {
    sta::worst_slack -corner $corner -$side
}

# One round of hold repair at the fast corner. For each endpoint under the
# margin (ps), the cells of its worst hold path, from the start, are tried
# in turn: a cell is swapped to its slower twin and kept when setup at the
# slow corner stays at the floor (ps) or above, or at the setup slack it had,
# if that was lower. Clock cells and the endpoint's own register are left
# alone. Returns the number of swaps.
proc ::vt::hold_round {fast slow margin floor} {
    set ends [find_timing_paths -path_delay min -corner $fast -slack_max $margin \
        -group_path_count 1000 -endpoint_path_count 1]
    # The paths are read out before any swap, since a swap invalidates them
    set work {}
    foreach end $ends {
        set cells {}
        foreach pin [lreverse [[$end path] pins]] {
            if {[$pin is_top_level_port] || [sta::pin_direction $pin] ne "output" || [sta::is_clock $pin]} {
                continue
            }
            set inst [get_full_name [$pin instance]]
            if {$::vt::fixed eq ""} {
                set ::vt::fixed [::vt::fixed_cells]
            }
            if {[dict exists $::vt::fixed $inst]} {
                continue
            }
            lappend cells $inst
        }
        lappend work [get_full_name [[$end vertex] pin]] $cells
    }
    set changed 0
    foreach {name cells} $work {
        # An earlier swap of this round may have mended it
        if {[get_property [sta::find_pin $name] slack_min] >= $margin} {
            continue
        }
        set floor_now [expr {min($floor, [::vt::wns $slow max])}]
        set mended 0
        foreach cell $cells {
            if {[dict exists $::vt::hold_done $cell]} {
                continue
            }
            if {[::vt::swap $cell slower "hold at $name"] eq ""} {
                continue
            }
            set setup [::vt::wns $slow max]
            if {$setup < $floor_now} {
                ::vt::undo $cell
                continue
            }
            dict set ::vt::hold_done $cell 1
            incr changed
            set mended 1
            break
        }
        if {!$mended} {
            puts "vt: no cell on the hold path to $name could be swapped"
        }
    }
    return $changed
}
set ::vt::hold_done {}

# Setup and hold of each corner, in one log line each
proc ::vt::report {label corners} {
    foreach corner $corners {
        puts [format "vt %-7s %-5s setup WNS %8.2f ps  TNS %10.2f ps  hold WNS %8.2f ps  TNS %10.2f ps" $label $corner \
            [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
            [sta::worst_slack -corner $corner -min] [sta::total_negative_slack -corner $corner -min]]
    }
}
