# Threshold-swap ECO on the routed database (flow/vt.mk)
#
# Cells change only to their twins of another threshold flavour, which share
# footprint, pins and pin shapes, so no cell moves and no wire changes, and
# the routed wires and their extraction stay valid.
#
# 1. Port skew, at the slow corner: a register on a port path whose clock
#    arrives more than VT_PORT_WINDOW - VT_PORT_MARGIN ps before the mean of
#    all registers of the clock gets its clock buffer swapped to the slower
#    twin (LVT to RVT), and one as far after it to the faster twin. The
#    window is the specification's port skew limit of 5% of the period.
#    A buffer swapped once passes a second swap to the buffer above it.
# 2. Hold, at the fast corner: each endpoint under VT_HOLD_MARGIN ps gets one
#    cell of its worst path, from the start, swapped to the slower twin,
#    kept only when setup at the slow corner stays at VT_SETUP_FLOOR ps or
#    at what it was, if less.
#
# The session reads the routing stage's extraction (6_final.spef) for both
# corners, and writes 6_1_fill.odb and .sdc of the flow variant vt, from
# which the flow's own final steps write 6_final.odb, .spef and .gds.

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

foreach key {VT_ODB VT_SDC VT_SPEF} {
    if {![file exists $::env($key)]} {
        error "vt: $::env($key) is missing"
    }
}
read_db $::env(VT_ODB)

# The slower twins of the LVT cells are RVT, which the routed database has no
# LEF of: the variant's platform settings name its LEF among the others.
set have {}
foreach lib [[ord::get_db] getLibs] {
    dict set have [$lib getName] 1
}
set rvt_read 0
foreach lef $::env(ADDITIONAL_LEFS) {
    set name [file rootname [file tail $lef]]
    if {[string match *_R_1x_* $name] && ![dict exists $have $name]} {
        read_lef -library $lef
        incr rvt_read
    }
}
if {!$rvt_read && ![dict exists $have asap7sc7p5t_28_R_1x_220121a]} {
    error "vt: no RVT LEF among ADDITIONAL_LEFS; run the variant with RVT in ASAP7_USE_VT"
}

foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(VT_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(FUNC_SDC_FILE)
set_propagated_clock [all_clocks]

# Every driver with a load must have its parasitics. The list of drivers
# without holds the tree's dummy loads, whose outputs have no net, and the
# unread AHB inputs.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set section ""
set counted {}
set listed {unannotated 0 partial 0}
set loaded {}
foreach line [split $annotation \n] {
    if {[regexp {^Found (\d+) (unannotated|partially unannotated) drivers\.$} $line -> count kind]} {
        set section [expr {$kind eq "unannotated" ? "unannotated" : "partial"}]
        dict set counted $section $count
        continue
    }
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    if {$section eq ""} {
        error "vt: cannot read report_parasitic_annotation: $line"
    }
    dict incr listed $section
    if {$section eq "partial"} {
        lappend loaded $name
        continue
    }
    set pin [sta::find_pin $name]
    if {$pin ne "NULL" && $pin ne ""} {
        if {[$pin net] ne "NULL" && [$pin net] ne ""} {
            lappend loaded $name
        }
        continue
    }
    set net [get_nets -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $net] && [llength [get_pins -quiet -of_objects $net]]} {
        lappend loaded $name
    }
}
foreach section {unannotated partial} {
    if {![dict exists $counted $section] || [dict get $counted $section] != [dict get $listed $section]} {
        error "vt: cannot read report_parasitic_annotation (counts $counted, lines $listed)"
    }
}
puts "vt: [dict get $counted unannotated] unannotated and [dict get $counted partial] partially annotated drivers;\
    [llength $loaded] of them drive a net with loads"
if {[llength $loaded]} {
    error "vt: no full parasitics for [join [lrange $loaded 0 9] {, }] in $::env(VT_SPEF)"
}

source flow/scripts/vt_procs.tcl
lassign $::env(CORNERS) slow fast
::vt::report before $::env(CORNERS)
set slew_before [sta::max_slew_violation_count]

# 1. Port skew
set skip {clk hclk rst_n hresetn test_mode scan_en}
set pins [::vt::port_registers $skip]
set window [expr {$::env(VT_PORT_WINDOW) * 1e-12}]
set margin [expr {$::env(VT_PORT_MARGIN) * 1e-12}]
set clk_regs {}
foreach pin [all_registers -clock_pins -clock clk] {
    dict set clk_regs [get_full_name $pin] 1
}
set clk_pins {}
foreach pin $pins {
    if {[dict exists $clk_regs [get_full_name $pin]]} {
        lappend clk_pins $pin
    }
}
for {set round 1} {$round <= 6} {incr round} {
    if {![::vt::skew_round clk $slow $clk_pins $window $margin]} {
        break
    }
}
set skew_swaps [llength $::vt::swapped]
puts "vt: $skew_swaps clock buffers swapped for port skew"
::vt::report skew $::env(CORNERS)

# 2. Hold
for {set round 1} {$round <= 4} {incr round} {
    if {![::vt::hold_round $fast $slow $::env(VT_HOLD_MARGIN) $::env(VT_SETUP_FLOOR)]} {
        break
    }
}
puts "vt: [expr {[llength $::vt::swapped] - $skew_swaps}] cells swapped for hold"

# Result
::vt::report after $::env(CORNERS)
lassign [::vt::arrivals clk $slow $clk_pins] mean at
set values [dict values $at]
set skew [expr {max($mean - [tcl::mathfunc::min {*}$values], [tcl::mathfunc::max {*}$values] - $mean)}]
puts "vt: port skew of clk at $slow after the swaps: [::vt::ps $skew] ps (limit $::env(VT_PORT_WINDOW) ps)"
set slew_after [sta::max_slew_violation_count]
puts "vt: pins over their slew limit: $slew_before before, $slew_after after"
if {$slew_after > $slew_before} {
    error "vt: the swaps added slew violations"
}
foreach corner $::env(CORNERS) {
    if {[sta::worst_slack -corner $corner -max] < 0 || [sta::worst_slack -corner $corner -min] < 0} {
        puts "vt: WARNING: $corner still misses (see the lines above)"
    }
}

# The list of swaps, for the run record
set list [open $::env(REPORTS_DIR)/6_0_vt_swaps.txt w]
puts $list "# instance  old master  new master  reason (written by flow/scripts/vt_eco.tcl)"
foreach swap $::vt::swapped {
    puts $list [join $swap "\t"]
}
close $list

write_db $::env(RESULTS_DIR)/6_1_fill.odb
# The flow's final steps read the constraints under the names its own steps
# wrote. Its do-6_final.sdc copies them from the routing stage's name.
file copy -force $::env(VT_SDC) $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $::env(VT_SDC) $::env(RESULTS_DIR)/5_route.sdc
