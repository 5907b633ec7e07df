# Scan chains, stitched by placement
#
# The flops are cut into 16 bands of equal count from south to north. Chain k
# runs through band k from scan_in[k] on the west edge, east along the lower
# half of its band and back west along the upper half to scan_out[k], so both
# ends stay near their pins. Within a chain the hclk flops come second and a
# lockup latch stands at each change of clock. No chain may end on the first
# stage of a synchronizer.

set block [ord::get_db_block]
set db [ord::get_db]
set chains 16

# The flow skips the first global placement when every pin is placed, so we
# run a quick one here to give the flops their locations.
set placed 1
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        set placed 0
        break
    }
}
if {!$placed} {
    global_placement -skip_io -density [place_density_with_lb_addon]
}

# Clock root (port name) of a clock net, through clock gates and buffers
proc clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver $iterm
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set input [$inst findITerm CLK]
        if {$input eq "NULL"} {
            set input [$inst findITerm A]
        }
        if {$input eq "NULL"} {
            return ""
        }
        set net [$input getNet]
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $iterm connect $net
    }
    return $net
}

# Scan flops with their clock and location
set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root ni {clk hclk}} {
        error "scan flop [$inst getName] is clocked from '$root', not clk or hclk"
    }
    lappend flops [list $inst $root {*}[center $inst]]
}
set total [llength $flops]
if {$total < $chains} {
    error "only $total scan flops for $chains chains"
}

# Bands of equal count, south to north
set flops [lsort -integer -index 3 $flops]
set chain_lists {}
for {set chain 0} {$chain < $chains} {incr chain} {
    set first [expr {$chain * $total / $chains}]
    set last [expr {($chain + 1) * $total / $chains - 1}]
    set band [lrange $flops $first $last]
    set half [expr {[llength $band] / 2}]
    set east [lsort -integer -index 2 [lrange $band 0 [expr {$half - 1}]]]
    set west [lsort -integer -decreasing -index 2 [lrange $band $half end]]
    set order [concat $east $west]

    # The few hclk flops go right after the chain's first flop, so that the
    # chain starts and ends on clk, like the scan ports' budgets
    set fabric [lsearch -all -inline -index 1 $order hclk]
    set core [lsearch -all -inline -index 1 $order clk]
    set order [concat [lrange $core 0 0] $fabric [lrange $core 1 end]]

    # Keep a synchronizer's first stage off the end of the chain
    set index [llength $order]
    while {[incr index -1] > 0 && [string match *stage1* [[lindex $order $index 0] getName]]} {}
    set order [concat [lreplace $order $index $index] [list [lindex $order $index]]]
    lappend chain_lists $order
}

# Stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set report [open $::env(RESULTS_DIR)/scan_chains.txt w]
set lengths {}
set lockups 0
for {set chain 0} {$chain < $chains} {incr chain} {
    set order [lindex $chain_lists $chain]
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]

    set source [$scan_in getNet]
    if {$source eq "NULL"} {
        set source [odb::dbNet_create $block "scan_in\[$chain\]"]
        $scan_in connect $source
    }
    set previous_root ""
    set previous ""
    foreach flop $order {
        lassign $flop inst root
        if {$previous_root ne "" && $root ne $previous_root} {
            # A latch open while the launching clock is low holds the bit
            # across the skew between the two clocks.
            set latch [odb::dbInst_create $block $latch_master "scan_lockup_${chain}_$lockups"]
            [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
            [$latch findITerm D] connect $source
            # The latch's output net takes a suffix: a netlist reader refuses a
            # cell and a net of one name.
            set source [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
            [$latch findITerm Q] connect $source
            $latch setLocation {*}[center $previous]
            $latch setPlacementStatus PLACED
            puts $report "$chain [$latch getName] lockup"
            incr lockups
        }
        [$inst findITerm SI] connect $source
        puts $report "$chain [$inst getName] $root"
        set source [net_of [$inst findITerm QN] "[$inst getName]_scan"]
        set previous_root $root
        set previous $inst
    }

    # scan_out leaves its tie cell for the last flop's output
    set tied [$scan_out getNet]
    if {$tied ne "NULL"} {
        $scan_out disconnect
        if {[llength [$tied getBTerms]] == 0} {
            set loads 0
            foreach iterm [$tied getITerms] {
                if {![$iterm isOutputSignal]} {
                    incr loads
                }
            }
            if {$loads == 0} {
                foreach iterm [$tied getITerms] {
                    odb::dbInst_destroy [$iterm getInst]
                }
                odb::dbNet_destroy $tied
            }
        }
    }
    $scan_out connect $source
    lappend lengths [llength $order]
}
close $report

set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
puts "Scan chains: $chains chains of $shortest to $longest flops ($total in all),\
    $lockups lockup latches, spread [format %.2f [expr {100.0 * ($longest - $shortest) / $longest}]]%"
