# Functional ECO on the routed layout
# The steps of flow/fix/patch.txt are made on the routed database, and the
# new cells are legalized with every other cell locked. The global router
# renews the guides of the nets that the patch touched, and the detailed
# router then routes the block again from the guides.

source $::env(SCRIPTS_DIR)/util.tcl

foreach key {FIX_ODB FIX_SDC FIX_PATCH} {
    if {![file exists $::env($key)]} {
        error "fix: $::env($key) is missing"
    }
}
read_db $::env(FIX_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Module prefixes in the flat database, and the cell each module's new cells start beside
set ::prefixes {buffer_ctrl u_buffer_ctrl/ core_regs u_core_regs/}
set anchors {buffer_ctrl any_retry_q$_SDFF_PP0_ core_regs _1059_}
set chain_anchors {buffer_ctrl any_retry_q$_SDFF_PP0_ core_regs inval_valid_r$_SDFFE_PP0P_}

proc db_name {module name} {
    return [dict get $::prefixes $module][string map {[ \\[ ] \\]} $name]
}

proc find_cell {module name} {
    set inst [[ord::get_db_block] findInst [db_name $module $name]]
    if {$inst eq "NULL"} {
        error "fix: no cell [db_name $module $name]"
    }
    return $inst
}

# Nets of the patch's references; every net touched is routed again
set ::touched {}
proc net_of {module reference} {
    set block [ord::get_db_block]
    lassign [split $reference :] kind name
    set name [string range $reference [expr {[string length $kind] + 1}] end]
    switch $kind {
        n {
            set full [db_name $module $name]
            set net [$block findNet $full]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $full]
            }
        }
        port {
            set net [$block findNet [string map {[ \\[ ] \\]} $name]]
        }
        pin {
            set split [string last / $name]
            set inst [find_cell $module [string range $name 0 [expr {$split - 1}]]]
            set iterm [$inst findITerm [string range $name [expr {$split + 1}] end]]
            if {$iterm eq "NULL"} {
                error "fix: no pin $name"
            }
            set net [$iterm getNet]
        }
        default {
            error "fix: bad net reference $reference"
        }
    }
    if {$net eq "NULL"} {
        error "fix: $reference of $module has no net"
    }
    dict set ::touched [$net getName] 1
    return $net
}

# Layers and track reserves of the flow's global routing, without its budgets
remove_fillers
source_env_var_if_exists FASTROUTE_TCL
set ::grt_keep_budgets 1
source_env_var_if_exists PRE_GLOBAL_ROUTE_TCL
global_route -start_incremental

# Patch
set added {}
set flops {}
set patch [open $::env(FIX_PATCH)]
foreach line [split [read $patch] \n] {
    set line [string trim [lindex [split $line #] 0]]
    if {$line eq ""} {
        continue
    }
    set words [regexp -all -inline {\S+} $line]
    set step [lindex $words 0]
    set module [lindex $words 1]
    switch $step {
        cell {
            set name [lindex $words 2]
            set master_name [lindex $words 3]
            if {$master_name eq "DFF"} {
                set master_name SDFHx1_ASAP7_75t_L
                dict lappend flops $module [db_name $module $name]
            }
            set master [[ord::get_db] findMaster $master_name]
            if {$master eq "NULL"} {
                error "fix: no cell $master_name"
            }
            set inst [odb::dbInst_create $block $master [db_name $module $name]]
            set anchor [find_cell $module [dict get $anchors $module]]
            lassign [$anchor getLocation] x y
            $inst setLocation $x $y
            $inst setPlacementStatus PLACED
            foreach item [lrange $words 4 end] {
                set equal [string first = $item]
                set pin [string range $item 0 [expr {$equal - 1}]]
                [$inst findITerm $pin] connect [net_of $module [string range $item [expr {$equal + 1}] end]]
            }
            lappend added $inst
        }
        move {
            set inst [find_cell $module [lindex $words 2]]
            set iterm [$inst findITerm [lindex $words 3]]
            dict set ::touched [[$iterm getNet] getName] 1
            $iterm disconnect
            $iterm connect [net_of $module [lindex $words 4]]
        }
        moveall {
            set old [net_of $module [lindex $words 2]]
            set new [net_of $module [lindex $words 3]]
            set moved 0
            foreach iterm [$old getITerms] {
                set inst [$iterm getInst]
                if {[$iterm isOutputSignal] || [lsearch $added $inst] >= 0
                        || ![string match [dict get $::prefixes $module]* [$inst getName]]} {
                    continue
                }
                $iterm disconnect
                $iterm connect $new
                incr moved
            }
            puts "fix: $moved pins of [$old getName] moved to [$new getName]"
        }
        default {
            error "fix: unknown step $step"
        }
    }
}
close $patch
puts "fix: [llength $added] cells added"

# Scan
# The new flops of a module take scan enable from a flop of that module and
# join its chain right after it.
foreach module [dict keys $flops] {
    set anchor [find_cell $module [dict get $chain_anchors $module]]
    set enable [[$anchor findITerm SE] getNet]
    set previous [[$anchor findITerm QN] getNet]
    set next_si {}
    foreach iterm [$previous getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            lappend next_si $iterm
        }
    }
    if {[llength $next_si] != 1} {
        error "fix: [llength $next_si] chain pins on [$previous getName]"
    }
    set next_si [lindex $next_si 0]
    $next_si disconnect
    dict set ::touched [$enable getName] 1
    dict set ::touched [$previous getName] 1
    foreach name [dict get $flops $module] {
        set flop [$block findInst $name]
        [$flop findITerm SE] connect $enable
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    $next_si connect $previous
    puts "fix: [llength [dict get $flops $module]] flops join the chain after [$anchor getName], ahead of [[$next_si getInst] getName]"
}

# Legalize the new cells only
set held {}
foreach inst [$block getInsts] {
    if {[lsearch $added $inst] < 0} {
        lappend held $inst [$inst getPlacementStatus]
        $inst setPlacementStatus LOCKED
    }
}
detailed_placement
foreach {inst status} $held {
    $inst setPlacementStatus $status
}
check_placement -verbose
foreach inst $added {
    lassign [$inst getLocation] x y
    puts [format "fix: %-45s %-22s at %8.3f %8.3f" [$inst getName] [[$inst getMaster] getName] \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Nets that the patch touched, whose guides the global router renews
set touched_nets {}
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend touched_nets $name
    }
}
set listing [open $::env(REPORTS_DIR)/6_0_fix_nets.rpt w]
puts $listing [join [lsort $touched_nets] \n]
close $listing
global_route -end_incremental -allow_congestion
write_db $::env(RESULTS_DIR)/6_0_patched.odb

# Detailed routing of every signal net from its guides
# Routed again alone, the changed nets and their neighbours left 540 router
# violations against kept wires in 64 passes, and the same 540 came back
# after the wires on both sides of each were destroyed, so the router does
# not move the kept wires that it runs into. Every signal wire is therefore
# destroyed and the whole block routed again from the guides, which only
# the patch's nets changed.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "fix: wires of $destroyed nets destroyed, guides kept"
source flow/scripts/drt_pre.tcl
set route_args [list -output_drc $::env(REPORTS_DIR)/6_0_fix_drc.rpt]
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
        error "fix: detailed routing stopped on attempt $attempt: $message"
    }
    set pin_name [lindex $pins end]
    set split [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$split - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
        error "fix: DRT-1231 names $pin_name, whose cell is not in the database"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$split + 1}] end]] getNet]
    puts "fix: attempt $attempt stopped with DRT-1231 at $pin_name, so the wires of [$net getName] are destroyed"
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr attempt
}
puts "fix: detailed routing ended on attempt $attempt"

# Rounds on the router's last violations
# The router leaves violations between a net that it routed again and a
# kept wire that it does not move. The wires of every net in the report,
# on both sides, are destroyed and the route runs again, up to four rounds.
proc drc_report_nets {path} {
    set nets {}
    set report [open $path]
    foreach line [split [read $report] \n] {
        if {![regexp {^\s*srcs:} $line]} {
            continue
        }
        foreach word [lrange [split [string trim $line]] 1 end] {
            if {[string match net:* $word]} {
                dict set nets [string range $word 4 end] 1
            }
        }
    }
    close $report
    return [dict keys $nets]
}
set round 1
while {[drt::detailed_route_num_drvs] > 0 && $round <= 4} {
    set destroyed 0
    foreach name [drc_report_nets $::env(REPORTS_DIR)/6_0_fix_drc.rpt] {
        set net [$block findNet [string map {\\ {}} $name]]
        if {$net eq "NULL"} {
            set net [$block findNet $name]
        }
        if {$net eq "NULL" || [$net isSpecial]} {
            continue
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr destroyed
        }
    }
    puts "fix: round $round on [drt::detailed_route_num_drvs] violations, wires of $destroyed nets destroyed"
    detailed_route {*}$route_args
    incr round
}

# A patch that leaves router violations or open nets writes no layout
set drc [drt::detailed_route_num_drvs]
puts "fix: the detailed router left $drc violations (listed in $::env(REPORTS_DIR)/6_0_fix_drc.rpt)"
if {$drc > 0 || ![design_is_routed]} {
    write_db $::env(RESULTS_DIR)/6_1_fill-failed.odb
    error "fix: the patch left $drc router violations or unrouted nets, so it writes no layout"
}
check_antennas -report_file $::env(REPORTS_DIR)/6_0_fix_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement
write_db $::env(RESULTS_DIR)/6_1_fill.odb

# The flow's final report reads the routed stage's constraints
file copy -force $::env(FIX_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(FIX_SDC) $::env(RESULTS_DIR)/5_route.sdc
