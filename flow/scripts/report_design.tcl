# Utilization, SLVT share, scan balance and clock tree of one database, for example
#   ODB=build/flow/results/asap7/lira_imc/base/4_cts.odb openroad -exit -no_init flow/scripts/report_design.tcl
# REPORT_CASE names a script that edits the database first (a case from tests/cases/).
# The clock figures need one session per corner, so the script runs itself
# again with REPORT_CORNER set for each corner once the tree is built.

set platform $::env(FLOW_HOME)/platforms/asap7
set libs $platform/lib/NLDM
set threads [expr {[info exists ::env(REPORT_THREADS)] ? $::env(REPORT_THREADS) : 3}]
set passed 0
set failed 0

proc check {name ok {detail ""}} {
    global passed failed
    if {$ok} {
        incr passed
        puts "pass  $name[expr {$detail eq "" ? "" : " ($detail)"}]"
    } else {
        incr failed
        puts "FAIL  $name: $detail"
    }
}

proc finish {} {
    global passed failed
    puts "$passed passed, $failed failed"
    exit [expr {$failed > 0}]
}

proc um2 {value} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    return [expr {$value / double($dbu) / $dbu}]
}

proc signal_cell {master} {
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            return 1
        }
    }
    return 0
}

# Clock root (port name) of a clock pin's net, through buffers, inverters and gates
proc clock_root {net} {
    set steps 0
    while {$net ne "NULL" && [incr steps] < 100} {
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

# Flops whose D is in the fan-out of an input port, or whose QN is in the
# fan-in of an output port, through combinational cells
proc port_registers {block pattern} {
    set registers {}
    set seen {}
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]] && [$bterm getIoType] eq "INPUT"} {
            lappend nets [$bterm getNet]
        }
    }
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isInputSignal] || [$master isBlock] || [regexp {^(DLL|ICG)} [$master getName]]} {
                continue
            }
            if {[string match SDFH* [$master getName]]} {
                if {[[$iterm getMTerm] getName] eq "D"} {
                    dict set registers [$inst getName] 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend nets [$output getNet]
                }
            }
        }
    }

    set seen {}
    set nets {}
    foreach bterm [$block getBTerms] {
        if {[regexp $pattern [$bterm getName]] && [$bterm getIoType] eq "OUTPUT"} {
            lappend nets [$bterm getNet]
        }
    }
    for {set index 0} {$index < [llength $nets]} {incr index} {
        set net [lindex $nets $index]
        if {$net eq "NULL" || [dict exists $seen $net]} {
            continue
        }
        dict set seen $net 1
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {![$iterm isOutputSignal] || [$master isBlock] || [regexp {^(DLL|ICG)} [$master getName]]} {
                continue
            }
            if {[string match SDFH* [$master getName]]} {
                dict set registers [$inst getName] 1
                continue
            }
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend nets [$input getNet]
                }
            }
        }
    }
    return $registers
}

if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "FAIL  database: ODB is not set or not readable"
    exit 1
}

# Liberty of one corner, only in the clock sessions
if {[info exists ::env(REPORT_CORNER)]} {
    set corner $::env(REPORT_CORNER)
    set tags {typ TT slow SS fast FF}
    if {![dict exists $tags $corner]} {
        puts "FAIL  corner '$corner' is none of [dict keys $tags]"
        exit 1
    }
    set tag [dict get $tags $corner]
    foreach vt {LVT SLVT RVT} {
        foreach group {AO INVBUF OA SIMPLE} {
            read_liberty [lindex [glob $libs/asap7sc7p5t_${group}_${vt}_${tag}_nldm_*.lib*] 0]
        }
        read_liberty [lindex [glob $libs/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_*.lib] 0]
    }
    foreach macro {fakeram_256x128 fakeram_256x64 fakeregfile_64x64} {
        read_liberty $libs/$macro.lib
    }
}

read_db $::env(ODB)
if {[info exists ::env(REPORT_CASE)]} {
    source $::env(REPORT_CASE)
}
set block [ord::get_db_block]

# Registers on port paths, macro clock pins and every clock pin, with the
# arrival and slew of each at this corner
if {[info exists ::env(REPORT_CORNER)]} {
    read_sdc constraints/func.sdc
    source flow/scripts/layer_rc.tcl
    set_propagated_clock [all_clocks]

    # A routed database is judged on its extracted wires (REPORT_SPEF), a
    # placed one on the placer's estimate
    if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
        if {![file exists $::env(REPORT_SPEF)]} {
            puts "FAIL  no parasitics: $::env(REPORT_SPEF) is missing"
            exit 1
        }
        read_spef $::env(REPORT_SPEF)
        puts "parasitics $corner extracted ($::env(REPORT_SPEF))"
    } else {
        estimate_parasitics -placement
        puts "parasitics $corner placement estimate"
    }

    set registers [port_registers $block {^(ev|pr|dw|mf|ahb)_}]

    foreach clock {clk hclk} {
        puts "period $corner $clock [get_property [get_clocks $clock] period]"
    }
    set sinks 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$inst getName]
        if {[$master isBlock]} {
            set group sram
        } elseif {[dict exists $registers $name]} {
            set group port
        } else {
            set group other
        }
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK} || ![$iterm isInputSignal]} {
                continue
            }
            set pin_name [[$iterm getMTerm] getName]
            if {!([$master isBlock] && $pin_name in {clk rclk wclk}) && !(![$master isBlock] && $pin_name eq "CLK")} {
                continue
            }
            set pin [get_pins -quiet "$name/$pin_name"]
            if {$pin eq ""} {
                puts "FAIL  pin $name/$pin_name not found in the timer"
                exit 1
            }
            set root [clock_root [$iterm getNet]]
            set arrival [get_property $pin arrival_max_rise]
            set slew [get_property $pin slew_max_rise]
            if {$arrival eq "" || $slew eq ""} {
                puts "FAIL  no arrival or slew at $name/$pin_name"
                exit 1
            }
            puts "sink $corner $root $group [format %.2f $arrival] [format %.2f $slew] $name/$pin_name"
            incr sinks
        }
    }
    puts "sinks $corner $sinks"
    exit 0
}

# Utilization: standard cells with signal pins and macros over the core
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set macro_area 0.0
set physical_area 0.0
set cells 0
set slvt 0
set slvt_area 0.0
set rvt 0
set other_vt 0
set flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![signal_cell $master]} {
        set physical_area [expr {$physical_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
            set slvt_area [expr {$slvt_area + $area}]
        } elseif {[string match *_ASAP7_75t_R [$master getName]]} {
            incr rvt
        } elseif {![string match *_ASAP7_75t_L [$master getName]]} {
            incr other_vt
        }
        if {[string match SDFH* [$master getName]]} {
            lappend flops $inst
        }
    }
}
set utilization [expr {100 * ($cell_area + $macro_area) / $core_area}]
puts "core [format %.1f [um2 $core_area]] um2, standard cells [format %.1f [um2 $cell_area]] um2 ($cells cells),\
    macros [format %.1f [um2 $macro_area]] um2, taps and fillers [format %.1f [um2 $physical_area]] um2 (not counted)"
check utilization [expr {$cells > 0 && $utilization < 100}] "[format %.1f $utilization]% of the core in standard cells and macros"

# SLVT share. The requirements bound SLVT alone; RVT, which the
# threshold-swap ECO uses as the slower twin of LVT, is counted and printed.
set share [expr {$cells ? 100.0 * $slvt / $cells : 100.0}]
set area_share [expr {$cell_area > 0 ? 100 * $slvt_area / $cell_area : 100.0}]
check slvt_share [expr {$share <= 35.0 && $other_vt == 0}] \
    "$slvt of $cells cells, [format %.1f $share]% by count (at most 35%), [format %.1f $area_share]% by area, $rvt RVT, $other_vt of neither LVT, SLVT nor RVT"

# Scan chains from scan_in through SI, QN, buffers, inverters and lockup latches to scan_out
proc scan_loads {net depth} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {[string match SDFH* $master] && $pin eq "SI" || [string match DLL* $master] && $pin eq "D"} {
            lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master] && $pin eq "A" && $depth < 16} {
            set found [concat $found [scan_loads [[$inst findITerm Y] getNet] [expr {$depth + 1}]]]
        }
    }
    foreach bterm [$net getBTerms] {
        lappend found $bterm
    }
    return $found
}

set lengths {}
set faults {}
set chained 0
for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
    set count 0
    set ends 0
    set steps 0
    while {$net ne "NULL" && [incr steps] <= [llength $flops] + 64} {
        set next "NULL"
        set branches 0
        foreach load [scan_loads $net 0] {
            if {[string match *dbBTerm $load]} {
                if {[$load getName] eq "scan_out\[$chain\]"} {
                    set ends 1
                }
                continue
            }
            incr branches
            set inst [$load getInst]
            if {[string match SDFH* [[$inst getMaster] getName]]} {
                incr count
                set next [[$inst findITerm QN] getNet]
            } else {
                set next [[$inst findITerm Q] getNet]
            }
        }
        if {$branches > 1} {
            lappend faults "chain $chain forks at [$net getName]"
            break
        }
        if {$ends} {
            break
        }
        set net $next
    }
    if {!$ends} {
        lappend faults "chain $chain does not reach scan_out\[$chain\]"
    }
    lappend lengths $count
    incr chained $count
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
puts "scan chain lengths: $lengths"
check scan_chains [expr {[llength $faults] == 0 && $chained == [llength $flops]}] \
    "$chained of [llength $flops] scan flops in 16 chains[expr {[llength $faults] ? ", [join [lrange $faults 0 2] {; }]" : ""}]"
check scan_balance [expr {$longest > 0 && $longest - $shortest <= 0.02 * $longest}] \
    "chains of $shortest to $longest flops, spread [format %.2f [expr {$longest ? 100.0 * ($longest - $shortest) / $longest : 100}]]% (at most 2%)"

# Clock tree: a built tree leaves only buffers and gates on the clock ports
set trees {}
foreach clock {clk hclk} {
    set loads [llength [[[$block findBTerm $clock] getNet] getITerms]]
    dict set trees $clock $loads
}
if {[dict get $trees clk] > 64 && [dict get $trees hclk] > 64} {
    puts "NOT RUN  clock tree: no tree built in $::env(ODB) (clk drives [dict get $trees clk] pins,\
        hclk [dict get $trees hclk]), so skew, latency and clock-pin slew are not measured"
    finish
}
check clock_tree_built [expr {[dict get $trees clk] <= 64 && [dict get $trees hclk] <= 64}] \
    "clk port drives [dict get $trees clk] pins, hclk [dict get $trees hclk]"

# Clock figures, one session per corner
foreach corner {typ slow fast} {
    set start [clock seconds]
    set status [catch {exec env REPORT_CORNER=$corner timeout 3600 openroad -exit -no_init -threads $threads [info script] 2>@1} output]
    set arrivals {}
    set slews {}
    set periods {}
    set sinks -1
    set unparsed {}
    set parasitics "parasitics not reported"
    foreach line [split $output "\n"] {
        if {[regexp {^sink (\S+) (\S*) (\S+) (\S+) (\S+) (\S+)$} $line -> line_corner root group arrival slew pin]} {
            dict lappend arrivals "$root $group" [list $arrival $pin]
            lappend slews [list $slew $pin]
        } elseif {[regexp {^period (\S+) (\S+) (\S+)$} $line -> line_corner clock period]} {
            dict set periods $clock $period
        } elseif {[regexp {^sinks (\S+) (\d+)$} $line -> line_corner sinks]} {
        } elseif {[regexp {^parasitics \S+ (.+)$} $line -> parasitics]} {
        } elseif {[regexp {^(sink|period|sinks|FAIL)} $line]} {
            lappend unparsed $line
        }
    }
    if {$status || $sinks < 0 || [llength $unparsed] || $sinks != [llength $slews]} {
        check "clocks $corner" 0 "corner session failed (exit status $status, [llength $slews] of $sinks sinks read,\
            unparsed: [lrange $unparsed 0 2]); last lines: [lrange [split $output "\n"] end-5 end]"
        continue
    }
    puts "corner $corner: $sinks clock pins in [expr {[clock seconds] - $start}] s, $parasitics"

    foreach clock {clk hclk} {
        set period [dict get $periods $clock]
        set limit [expr {max(0.05 * $period, 30.0)}]
        if {![dict exists $arrivals "$clock port"]} {
            check "port registers $clock $corner" 0 "no register on a port path found on $clock"
            continue
        }
        set values [lmap item [dict get $arrivals "$clock port"] {lindex $item 0}]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        set worst [lindex [lsort -real -decreasing -index 0 [lmap item [dict get $arrivals "$clock port"] \
            {list [expr {abs([lindex $item 0] - $mean)}] [lindex $item 1]}]] 0]
        check "port registers $clock $corner" [expr {[lindex $worst 0] <= $limit}] \
            "[llength $values] registers, latency [format %.1f [tcl::mathfunc::min {*}$values]] to\
            [format %.1f [tcl::mathfunc::max {*}$values]] ps, mean [format %.1f $mean] ps, furthest\
            [format %.1f [lindex $worst 0]] ps from the mean at [lindex $worst 1] (at most [format %.1f $limit] ps)"
        foreach group {sram other} {
            if {[dict exists $arrivals "$clock $group"]} {
                set values [lmap item [dict get $arrivals "$clock $group"] {lindex $item 0}]
                set offset [expr {[tcl::mathop::+ {*}$values] / [llength $values] - $mean}]
                puts "      $clock $group clock pins at $corner: [llength $values], latency\
                    [format %.1f [tcl::mathfunc::min {*}$values]] to [format %.1f [tcl::mathfunc::max {*}$values]] ps,\
                    skew [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]] ps,\
                    mean [format %+.1f $offset] ps from the port registers"
            }
        }
    }
    set sram_pins [expr {[dict exists $arrivals "clk sram"] ? [llength [dict get $arrivals "clk sram"]] : 0}]
    check "sram clock pins $corner" [expr {$sram_pins == 26}] "$sram_pins on clk (18 macros, the register files with two each)"
    if {$corner eq "typ"} {
        set worst [lindex [lsort -real -decreasing -index 0 $slews] 0]
        check "clock pin slew typ" [expr {[lindex $worst 0] <= 60.0}] \
            "worst [format %.1f [lindex $worst 0]] ps at [lindex $worst 1] over $sinks pins (at most 60 ps)"
    }
}

finish
