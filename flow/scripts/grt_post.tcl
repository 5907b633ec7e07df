# After global-route repair: the input ports' hold budgets back to the
# constraints' own values and the SRAM clock pins' extra hold uncertainty
# off (flow/scripts/grt_pre.tcl set both for the repair), so that the SDC that the stage writes, and the routing, final and
# ECO stages read, is the constraints' own.
if {![info exists ::grt_input_hold_lines]} {
    error "grt_post.tcl: grt_pre.tcl kept no input-port hold budgets to restore"
}
foreach line $::grt_input_hold_lines {
    eval $line
}
puts "Input-port hold budgets restored on [llength $::grt_input_hold_lines] constraint lines"

if {![info exists ::grt_sram_clock_pins]} {
    error "grt_post.tcl: grt_pre.tcl kept no SRAM clock pins"
}
unset_clock_uncertainty -hold $::grt_sram_clock_pins
puts "Hold uncertainty taken off [llength $::grt_sram_clock_pins] SRAM clock pins"
