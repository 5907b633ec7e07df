# Clock nets without wide rules
# The tree's root nets carry a double-spacing rule. Over the buffer macros,
# where the horizontal layers are short of tracks, those rules left overflows
# that the global router answered by dropping one rule every five rounds, for
# most of an hour. The rules come off every net before global routing.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
        incr cleared
    }
}
puts "Non-default rules removed from $cleared nets"

# Clock layers
# The platform's set_routing_layers -clock M4-M7 is sourced at the floorplan
# and does not reach this stage: route 8 put 47% of its clock wire (58% of the
# leaf nets') on M2 and M3, while the tree was balanced for an upper layer
# (runs/correlation-8.rst). The range is set again here, where the global
# router reads it.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
puts "Routing layers: signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER),\
    clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)"

# Track capacity
# The platform keeps 25% of every layer's tracks in reserve. With one reserve
# of 10% on every layer (route 4), global routing left no overflow but put
# the wire on M2 to M4, and the detailed router's first pass met 80,822
# violations, most of them on M2 and M3, where every cell pin is. These
# reserves move about 30% of M2's wire to the upper layers, with no overflow
# at global routing and 0.1% more wire.
set_global_routing_layer_adjustment M2 0.40
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4 0.00
set_global_routing_layer_adjustment M5 0.05
set_global_routing_layer_adjustment M6 0.00
set_global_routing_layer_adjustment M7 0.05

# Repair margins on global-route parasitics
# Route 5's repair here left +2.76 ps of setup on global-route parasitics,
# and the extracted wires of the routed block read -45.4 ps on the same
# paths (runs/route-5.rst). Route 6 aimed 45 ps above zero setup, 15 ps
# above zero hold and 20% below the slew and capacitance limits; its repair
# reached +41.2 ps and +15.0 ps on the estimate, and sign-off on the routed
# block read -32.2 ps setup at SS (a placement-buffer chain at 252 ps slew
# into 39 fF), -4.8 ps hold at FF and 44 pins over the slew limit
# (runs/route-6.rst): the estimate is 48 to 73 ps optimistic on setup and
# about 20 ps on hold. Route 7 aimed 80 ps above setup and 20 ps above
# hold: setup reached +61.8 ps on the estimate in 41 minutes, but hold repair
# found 14,669 endpoints under its margin and took 2.7 hours for 853 buffers
# (route 6: 48 minutes at 15 ps), ending at -4.8 ps of its margin. Repair here
# therefore aims 80 ps above zero setup, 15 ps above zero hold (the ECO stage
# repairs hold from the extraction) and 30% below the slew and capacitance
# limits. The clock-tree stage keeps its own margins (flow/route.mk).
#
# Route 9 estimates with layer parasitics fitted to route 8's extraction
# (flow/scripts/layer_rc.tcl), which put the capacitance and via resistance
# that made most of route 8's 118 ps into the estimate, and keeps the clock
# on the layers that the tree was built for. The setup margin is lowered to
# 50 ps for the residual that the fit leaves (the worst path's nets carried
# 26% to 35% more capacitance than the estimate, against 18% over all nets,
# and the launch clock came 66 ps after the capture clock); the residual is
# to be measured on route 9's extraction. Hold keeps 15 ps.
set ::env(SETUP_SLACK_MARGIN) 50
set ::env(HOLD_SLACK_MARGIN) 15
set ::env(SLEW_MARGIN) 30
set ::env(CAP_MARGIN) 30
puts "Global-route repair margins: setup $::env(SETUP_SLACK_MARGIN) ps,\
    hold $::env(HOLD_SLACK_MARGIN) ps, slew $::env(SLEW_MARGIN)%, capacitance $::env(CAP_MARGIN)%"

# Input-port hold margin
# Route 6's repair here reached +15.0 ps of hold on the estimate, and sign-off
# read -4.8 ps at FF on 23 endpoints, every one a path from an ev_data port
# into u_ingress/u_queue (runs/route-6.rst). A 20 ps margin on every endpoint
# cost 2.7 hours on route 7. So only the input ports' hold budgets are
# tightened for this repair: each minimum input delay of the constraints
# that the stage read is lowered by 10 ps, which puts those
# paths 25 ps above zero hold on the estimate and leaves the other endpoints
# at 15 ps. flow/scripts/grt_post.tcl restores the budgets before the stage
# writes its SDC. Budgets and reference pins come from the stage's SDC as
# written by the flow (one port a line, "-min -add_delay").
#
# The ECO stage sources this file too (flow/scripts/eco.tcl), with
# ::grt_keep_budgets set: its repair reads extracted wires and keeps the
# constraints' budgets.
if {[info exists ::grt_keep_budgets]} {
    puts "Input-port hold budgets kept as the constraints give them"
} else {
    set grt_input_hold_margin 10
    set ::grt_input_hold_lines {}
    set grt_sdc_file $::env(RESULTS_DIR)/4_cts.sdc
    set grt_sdc [open $grt_sdc_file]
    set tightened 0
    while {[gets $grt_sdc line] >= 0} {
        if {![string match "set_input_delay *" $line] || ![string match "* -min -add_delay *" $line]} {
            continue
        }
        if {![regexp {^set_input_delay (\S+) (.*)$} $line -> budget rest]} {
            error "grt_pre.tcl: unparsed input delay in $grt_sdc_file: $line"
        }
        set rest [string map {" -add_delay" ""} $rest]
        lappend ::grt_input_hold_lines "set_input_delay $budget $rest"
        eval "set_input_delay [expr {$budget - $grt_input_hold_margin}] $rest"
        incr tightened
    }
    close $grt_sdc
    if {$tightened == 0} {
        error "grt_pre.tcl: no minimum input delay found in $grt_sdc_file"
    }
    puts "Input-port hold budgets lowered by $grt_input_hold_margin ps on $tightened constraint lines"

    # SRAM input hold margin
    # Route 9's extraction read -16.5 ps of hold at FF on 47 write-data pins
    # of the record SRAMs, which this repair had left 15 ps above zero on the
    # estimate (runs/route-9.rst), so the estimate is about 31 ps optimistic
    # at the SRAM inputs. Every SRAM clock pin carries 30 ps more hold
    # uncertainty for this repair, which puts the SRAM input paths 45 ps
    # above zero hold on the estimate. flow/scripts/grt_post.tcl takes it off.
    # The register files clock their writes on wclk and their reads on rclk.
    set grt_sram_hold_margin 30
    set ::grt_sram_clock_pins {}
    set grt_srams 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} {
            set found 0
            foreach name {clk wclk rclk} {
                set pin [get_pins -quiet "[$inst getName]/$name"]
                if {$pin ne ""} {
                    lappend ::grt_sram_clock_pins $pin
                    incr found
                }
            }
            if {$found == 0} {
                error "grt_pre.tcl: no clock pin on SRAM [$inst getName]"
            }
            incr grt_srams
        }
    }
    if {$grt_srams != 18} {
        error "grt_pre.tcl: $grt_srams SRAMs found, 18 expected"
    }
    set_clock_uncertainty -hold $grt_sram_hold_margin $::grt_sram_clock_pins
    puts "Hold uncertainty of $grt_sram_hold_margin ps on [llength $::grt_sram_clock_pins] clock pins of $grt_srams SRAMs"
}
