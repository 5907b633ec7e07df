# Timing ECO on the routed database that routes only the changed nets again,
# one step a session (ECO_STEP timing or repair)

source $::env(SCRIPTS_DIR)/util.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set inputs {ECO_ODB}
if {$::env(ECO_STEP) eq "repair"} {
    lappend inputs ECO_SDC ECO_SPEF
}
foreach key $inputs {
    if {![file exists $::env($key)]} {
        error "eco: $::env($key) is missing"
    }
}
read_db $::env(ECO_ODB)
set block [ord::get_db_block]

# Names that netlist and SPEF readers refuse
# The SRAM clock buffers and their nets are created at the top with the
# macro's path in their names. A SPEF reader takes the '/' as a hierarchy
# divider and drops their parasitics, so they are renamed here, in every
# step ahead of the extraction, so that the SPEF and the repair step's
# database name them alike.
set renamed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match sram_clkbuf_*/* $name]} {
        $inst rename [string map {/ _} $name]
        incr renamed
    }
}
foreach net [$block getNets] {
    set name [$net getName]
    if {[string match sram_clk_*/* $name]} {
        $net rename [string map {/ _} $name]
        incr renamed
    }
}

# A lockup latch and its output net share one name, which a netlist reader
# refuses, so the net takes a suffix
foreach net [$block getNets] {
    set name [$net getName]
    if {[$block findInst $name] ne "NULL"} {
        $net rename "${name}_q"
        incr renamed
    }
}
puts "eco: $renamed cells and nets renamed"

# Parasitics
# The timing step extracts, and the repair step reads what it wrote. The
# extraction rules hold one process corner, so both timing corners read the
# same SPEF.
if {$::env(ECO_STEP) eq "timing"} {
    file delete -force $::env(ECO_SPEF)
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $::env(RCX_RULES)
    write_spef $::env(ECO_SPEF)
    if {![file exists $::env(ECO_SPEF)]} {
        error "eco: no SPEF written, so $::env(ECO_ODB) has no routed wires"
    }
}
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Constraints with the built tree, read as after the clock tree
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Setup and hold of each corner, and the number of corners that fail either
proc report_eco_slack {label} {
    set failing 0
    foreach corner $::env(CORNERS) {
        set setup_wns [sta::worst_slack -corner $corner -max]
        set setup_tns [sta::total_negative_slack -corner $corner -max]
        set hold_wns [sta::worst_slack -corner $corner -min]
        set hold_tns [sta::total_negative_slack -corner $corner -min]
        puts [format "eco %-8s %-4s  setup WNS %8.2f ps  TNS %10.2f ps  hold WNS %8.2f ps  TNS %10.2f ps" \
            $label $corner $setup_wns $setup_tns $hold_wns $hold_tns]
        if {$setup_wns < 0 || $hold_wns < 0} {
            incr failing
        }
    }
    return $failing
}

set failing [report_eco_slack $::env(ECO_LABEL)]
if {$::env(ECO_STEP) eq "timing"} {
    exit
}

# Cell, place and connections of every instance
proc instance_records {block} {
    set records {}
    foreach inst [$block getInsts] {
        set pins {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} {
                lappend pins [[$iterm getMTerm] getName] [$net getName]
            }
        }
        dict set records [$inst getName] \
            [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $pins]
    }
    return $records
}

source flow/scripts/layer_rc.tcl
source flow/scripts/supply_rc.tcl
set_dont_use $::env(DONT_USE_CELLS)
# Scan flops may change drive here. The flow keeps SDF* from synthesis and
# the resizer because its own scan script makes them, but on the routed
# database most pins left over the slew limit were scan flops' QN pins,
# which only a stronger flop mends. SDFH is the family that scan_swap.tcl
# places and that the chain scripts look for.
unset_dont_use [get_lib_cells SDFH*]


# Nets of the router's last violations
# The router's own passes could not clear these, so their wires are
# destroyed and routed again with new guides.
set drc_nets {}
if {![file exists $::env(ECO_DRC)]} {
    error "eco: $::env(ECO_DRC) is missing"
}
set report [open $::env(ECO_DRC)]
foreach line [split [read $report] \n] {
    if {![regexp {^\s*srcs:} $line]} {
        continue
    }
    foreach word [lrange [split [string trim $line]] 1 end] {
        if {[string match net:* $word]} {
            dict set drc_nets [string range $word 4 end] 1
        }
    }
}
close $report
set drc_nets [dict keys $drc_nets]
puts "eco: [llength $drc_nets] nets in the router's last violations: [join $drc_nets {, }]"

set slew_violations [sta::max_slew_violation_count]
puts "eco: $slew_violations pins over their slew limit"

if {!$failing && ![llength $drc_nets] && !$slew_violations} {
    puts "eco: no setup, hold, slew or routing violation, so the routed design is written unchanged"
} else {
    # The global router watches every net that changes from here on
    remove_fillers
    source_env_var_if_exists FASTROUTE_TCL
    set ::grt_keep_budgets 1
    source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
    global_route -start_incremental
    set before [instance_records $block]

    # Wire load of new nets
    # The nets that the repair creates have no parasitics in the SPEF, and
    # the resizer then times them without wire: in route 5's first ECO
    # round a slew buffer's 60 um net read that way, and 22 endpoints
    # behind it missed setup by 46 ps once routed. Each new net gets the
    # capacitance of its pins' bounding box at the signal wire capacitance
    # of flow/scripts/layer_rc.tcl, with a quarter more for detours, so
    # that the repairs after it see its load.
    set ::eco_known_nets {}
    foreach net [get_nets *] {
        dict set ::eco_known_nets [get_full_name $net] 1
    }
    proc load_new_nets {} {
        set dbu [[ord::get_db_block] getDbUnitsPerMicron]
        set loaded 0
        set total 0.0
        foreach net [get_nets *] {
            set name [get_full_name $net]
            if {[dict exists $::eco_known_nets $name]} {
                continue
            }
            dict set ::eco_known_nets $name 1
            set db_net [sta::sta_to_db_net $net]
            set xs {}
            set ys {}
            foreach iterm [$db_net getITerms] {
                lassign [$iterm getAvgXY] found x y
                if {!$found} {
                    lassign [[$iterm getInst] getLocation] x y
                }
                lappend xs $x
                lappend ys $y
            }
            foreach bterm [$db_net getBTerms] {
                set box [$bterm getBBox]
                lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
                lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
            }
            if {[llength $xs] < 2} {
                continue
            }
            set length [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
                + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
            set cap [expr {$length * 0.206 * 1.25}]
            set_load $cap $net
            incr loaded
            set total [expr {$total + $length}]
        }
        puts [format "eco: %d new nets loaded as wire, %.1f um in all" $loaded $total]
    }

    # Slew
    # Routed wires are longer than the estimates that the repair after the
    # tree saw, so some nets exceed the Liberty slew limit. The resizer's
    # own estimate reads low against the extraction, so it works with a
    # margin.
    if {$slew_violations} {
        repair_design -slew_margin 20 -verbose
        load_new_nets
        puts "eco: [sta::max_slew_violation_count] pins over their slew limit after repair_design"
        set failing [report_eco_slack slew]
    }

    # Setup, then hold
    # Setup repair keeps to sizing and Vt swap, because on a routed database
    # the resizer's buffering moves stopped with RSZ-0074 or crashed the tool.
    # The router moves wires under the repaired paths again, so it works
    # with 5 ps in hand. Hold repair adds buffers, with 15 ps in hand as at
    # global routing.
    # Only the changed nets are routed again here and every other wire stays,
    # so the repair's view holds after routing within a few ps, and hold
    # repair works with 3 ps in hand. The full reroute of the first round
    # moved fast-corner hold by up to 27 ps and needed 15.
    set setup_margin 5
    set hold_margin 3
    if {$failing} {
        repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -max_passes 20 \
            -skip_buffering -skip_pin_swap -skip_gate_cloning -skip_buffer_removal -skip_last_gasp -verbose
        repair_timing -hold -setup_margin $setup_margin -hold_margin $hold_margin \
            -verbose
        load_new_nets
        report_eco_slack repaired
    }

    # Legalize the new and resized cells only
    # Every other cell is locked while the placer runs, so that no routed net
    # moves under it.
    set held {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {[dict exists $before $name]
                && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
            lappend held $inst [$inst getPlacementStatus]
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach {inst status} $held {
        $inst setPlacementStatus $status
    }
    check_placement -verbose

    # Wires of every net whose cells, pins or places changed
    set after [instance_records $block]
    set dirty {}
    set added 0
    set changed 0
    dict for {name record} $after {
        if {![dict exists $before $name]} {
            incr added
        } elseif {[dict get $before $name] ne $record} {
            incr changed
            foreach {pin net} [lindex [dict get $before $name] 3] {
                dict set dirty $net 1
            }
        } else {
            continue
        }
        foreach {pin net} [lindex $record 3] {
            dict set dirty $net 1
        }
    }
    dict for {name record} $before {
        if {![dict exists $after $name]} {
            foreach {pin net} [lindex $record 3] {
                dict set dirty $net 1
            }
        }
    }
    foreach name $drc_nets {
        dict set dirty $name 1
    }

    # Nets of the neighbours
    # Route 8's second round stopped three times with DRT-1231 at scan-enable
    # pins of flops that sat beside new or moved cells, each about ten minutes
    # into the first pass, because the kept wires of those pins left the router
    # no access point once the neighbour changed. Every signal net with a pin
    # on a cell within one row and 1 um of a changed cell is routed again
    # with the changed nets. Clock nets keep their wires.
    set dbu [$block getDbUnitsPerMicron]
    set bin_size [expr {5 * $dbu}]
    set bins {}
    foreach inst [$block getInsts] {
        set box [$inst getBBox]
        for {set bx [expr {[$box xMin] / $bin_size}]} {$bx <= [$box xMax] / $bin_size} {incr bx} {
            for {set by [expr {[$box yMin] / $bin_size}]} {$by <= [$box yMax] / $bin_size} {incr by} {
                dict lappend bins $bx,$by $inst
            }
        }
    }
    set reach_x [expr {$dbu}]
    set reach_y [expr {round(0.27 * $dbu)}]
    set neighbours 0
    dict for {name record} $after {
        if {[dict exists $before $name] && [dict get $before $name] eq $record} {
            continue
        }
        set box [[$block findInst $name] getBBox]
        set x0 [expr {[$box xMin] - $reach_x}]
        set x1 [expr {[$box xMax] + $reach_x}]
        set y0 [expr {[$box yMin] - $reach_y}]
        set y1 [expr {[$box yMax] + $reach_y}]
        for {set bx [expr {$x0 / $bin_size}]} {$bx <= $x1 / $bin_size} {incr bx} {
            for {set by [expr {$y0 / $bin_size}]} {$by <= $y1 / $bin_size} {incr by} {
                if {![dict exists $bins $bx,$by]} {
                    continue
                }
                foreach other [dict get $bins $bx,$by] {
                    set other_box [$other getBBox]
                    if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1
                            || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
                        continue
                    }
                    foreach iterm [$other getITerms] {
                        set net [$iterm getNet]
                        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                            continue
                        }
                        if {![dict exists $dirty [$net getName]]} {
                            dict set dirty [$net getName] 1
                            incr neighbours
                        }
                    }
                }
            }
        }
    }
    puts "eco: $neighbours nets of neighbouring cells routed again as well"
    set rerouted {}
    foreach name [dict keys $dirty] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        lappend rerouted $name
    }
    set listing [open $::env(REPORTS_DIR)/6_0_eco_nets.rpt w]
    puts $listing [join [lsort $rerouted] \n]
    close $listing
    puts "eco: $added cells added, $changed resized or moved, [llength $rerouted] nets with new guides"
    global_route -end_incremental -allow_congestion

    # The repaired, legalized database with its guides and its old wires, so
    # that the detailed routing below can be tried again without repeating
    # the repair
    write_db $::env(RESULTS_DIR)/6_0_repaired.odb

    # Detailed routing of the changed nets
    # Their wires are destroyed and every other wire stays. The router can
    # stop with DRT-1231 (a pin without an access point) on a net that the
    # repair did not touch, because its pin access counts the wires already
    # in place. That net's wires are then destroyed too and the route runs
    # again, up to eight times.
    set destroyed 0
    foreach name $rerouted {
        set wire [[$block findNet $name] getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "eco: wires of $destroyed changed nets destroyed, every other wire kept"
    source flow/scripts/drt_pre.tcl
    set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_eco_drc.rpt]
    append_env_var route_args OR_SEED -or_seed 1
    append_env_var route_args OR_K -or_k 1
    append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
    append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
    append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
    append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
    append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
    lappend route_args -verbose 1
    set attempt 1
    # The error carries only its number, so the pin is read from the log
    set log_name $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    while {[catch {detailed_route {*}$route_args} message]} {
        set pins {}
        if {$message eq "DRT-1231" && [file exists $log_name]} {
            set log [open $log_name]
            set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
            close $log
        }
        if {![llength $pins] || $attempt >= 8} {
            error "eco: detailed routing stopped on attempt $attempt: $message"
        }
        # The database may keep the escapes of a bus bit in the name
        set pin_name [lindex $pins end]
        set split [string last / $pin_name]
        set inst_name [string range $pin_name 0 [expr {$split - 1}]]
        set inst [$block findInst $inst_name]
        if {$inst eq "NULL"} {
            set inst [$block findInst [string map {\\ {}} $inst_name]]
        }
        if {$inst eq "NULL"} {
            error "eco: DRT-1231 names $pin_name, whose cell is not in the database"
        }
        set iterm [$inst findITerm [string range $pin_name [expr {$split + 1}] end]]
        set net [$iterm getNet]
        puts "eco: attempt $attempt stopped with DRT-1231 at $pin_name, so the wires of [$net getName] are destroyed"
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr attempt
    }
    puts "eco: detailed routing ended on attempt $attempt"

    # A round that leaves router violations or open nets writes no layout,
    # so that no later step takes it for a clean one.
    set drc [drt::detailed_route_num_drvs]
    puts "eco: the detailed router left $drc violations (listed in $::env(REPORTS_DIR)/6_0_eco_drc.rpt)"
    if {$drc > 0 || ![design_is_routed]} {
        write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
        error "eco: the round left $drc router violations or unrouted nets, so it writes no layout"
    }
    check_antennas -report_file $::env(REPORTS_DIR)/6_0_eco_antennas.log

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
}

write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The flow's final report reads the constraints that the routed stage
# wrote. Its do-6_final.sdc copies them from the routing stage's name.
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(ECO_SDC) $::env(RESULTS_DIR)/5_route.sdc
