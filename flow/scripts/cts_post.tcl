# After the clock tree: SRAM clock buffers, constraints again, repair

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port at the root of a net, through buffers and inverters only, or ""
# for a net behind a clock gate or other logic
proc clock_root {net} {
    for {set depth 0} {$depth < 64} {incr depth} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|CKINV|HB)} [[$driver getMaster] getName]]} {
            return ""
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# Buffers one level above the leaves of each clock's register tree, with
# their places. A macro fed from there through its own buffer is clocked
# about when the registers are.
proc drives_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[string match clkbuf_leaf_* [[$iterm getInst] getName]] && [$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set taps {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]] || [string match clkbuf_leaf_* [$inst getName]]} {
        continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || ![drives_leaf $net]} {
        continue
    }
    set root [clock_root $net]
    if {$root ne ""} {
        lassign [$inst getLocation] x y
        dict lappend taps $root [list $net $x $y]
    }
}

# One buffer in each macro's pin channel, at its clock pins, driven from the
# nearest tap of its own clock
set buffer_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set macros {}
foreach entry $::sram_clock_pins {
    lassign $entry name pin root
    dict lappend macros $name [list $pin $root]
}
dict for {name pins} $macros {
    set inst [$block findInst $name]
    set root [lindex $pins 0 1]
    if {![dict exists $taps $root]} {
        error "no clock tree tap of $root for $name"
    }
    set box [[$inst findITerm [lindex $pins 0 0]] getBBox]
    set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

    set best ""
    set best_distance 0
    foreach tap [dict get $taps $root] {
        lassign $tap net x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # No '/' in the names: SPEF readers take it as a hierarchy divider and
    # drop the net's parasitics
    set flat [string map {/ _} $name]
    set buffer [odb::dbInst_create $block $buffer_master "sram_clkbuf_$flat"]
    set net [odb::dbNet_create $block "sram_clk_$flat"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $best
    [$buffer findITerm Y] connect $net
    foreach pin $pins {
        [$inst findITerm [lindex $pin 0]] connect $net
    }

    # Just outside the macro edge that carries the pins
    set macro_box [$inst getBBox]
    set side [expr {abs($pin_x - [$macro_box xMin]) < abs($pin_x - [$macro_box xMax]) ? -1 : 1}]
    set x [expr {$pin_x + $side * 2 * $dbu}]
    $buffer setLocation $x [expr {$pin_y - $dbu / 4}]
    $buffer setPlacementStatus PLACED
    puts "SRAM clock: $name from [$best getName], [format %.1f [expr {double($best_distance) / $dbu}]] um"
}

# Scan chains in tree order
# Stitched by place before the tree existed, about 17,000 chain links joined
# flops on different leaves and missed hold by up to 80 ps. Reordered leaf by
# leaf, about 2,300 links cross leaves, and hold repair takes the rest.
source flow/scripts/scan_reorder.tcl

# Constraints with the built tree
# Port budgets count from the mean clock arrival at the registers, which the
# constraints read once the tree is built.
set ::clock_tree_built 1
foreach clock [all_clocks] {
    unset_path_exceptions -from $clock
}
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Repair on placement parasitics, then legalize
estimate_parasitics -placement

# Electrical repair of the new chain links
# A reordered chain can end on a flop far from its scan_out port, or join
# flops across a leaf, on a net that no buffer drives yet.
repair_design -verbose

# Setup repair first
# On the worst fifth of the endpoints and with at most 20 passes each, the
# tree of route 3 went from -86.6 to -5.9 ps in 15 minutes on four threads.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -max_passes 20 -skip_last_gasp -verbose
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
