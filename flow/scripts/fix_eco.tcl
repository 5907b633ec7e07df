# Functional ECO on the routed layout
# The steps of flow/fix/patch.txt are made on the routed database: new cells
# are legalized with every other cell locked, and only the nets that change,
# with those of the new cells' neighbours, are routed again.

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
                lappend flops [db_name $module $name]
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
# The new flops take scan enable from the anchor flop's net and join its
# chain right after it.
set anchor [find_cell buffer_ctrl [dict get $anchors buffer_ctrl]]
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
foreach name $flops {
    set flop [$block findInst $name]
    [$flop findITerm SE] connect $enable
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
}
$next_si connect $previous
puts "fix: [llength $flops] flops join the chain after [$anchor getName], ahead of [[$next_si getInst] getName]"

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

# Nets of the neighbours
# A kept wire next to a new cell can leave a pin without an access point, so
# every signal net with a pin on a cell within one row and 1 um of a new cell
# is routed again too. Clock nets other than the new flops' own keep their wires.
set reach_x $dbu
set reach_y [expr {round(0.27 * $dbu)}]
set neighbours 0
foreach inst $added {
    set box [$inst getBBox]
    set x0 [expr {[$box xMin] - $reach_x}]
    set x1 [expr {[$box xMax] + $reach_x}]
    set y0 [expr {[$box yMin] - $reach_y}]
    set y1 [expr {[$box yMax] + $reach_y}]
    foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] < $x0 || [$other_box xMin] > $x1
                || [$other_box yMax] < $y0 || [$other_box yMin] > $y1} {
            continue
        }
        foreach iterm [$other getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [dict exists $::touched [$net getName]]} {
                continue
            }
            dict set ::touched [$net getName] 1
            incr neighbours
        }
    }
}
puts "fix: $neighbours nets of neighbouring cells routed again as well"

set rerouted {}
foreach name [dict keys $::touched] {
    set net [$block findNet $name]
    if {$net ne "NULL" && ![$net isSpecial]} {
        lappend rerouted $name
    }
}
set listing [open $::env(REPORTS_DIR)/6_0_fix_nets.rpt w]
puts $listing [join [lsort $rerouted] \n]
close $listing
global_route -end_incremental -allow_congestion
write_db $::env(RESULTS_DIR)/6_0_patched.odb

# Detailed routing of the changed nets
# The router can stop with DRT-1231 (a pin without an access point) on a net
# that the patch did not touch, because its pin access counts the wires
# already in place. That net's wires are then destroyed too and the route
# runs again, up to eight times.
set destroyed 0
foreach name $rerouted {
    set wire [[$block findNet $name] getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
puts "fix: wires of $destroyed of [llength $rerouted] nets destroyed, every other wire kept"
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
