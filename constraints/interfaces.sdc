# Port drivers, loads and budgets of lira_imc, shared by every mode
# (times in ps, capacitance in fF)

set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# Budgets count from the registers' mean clock arrival once the tree is built.
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# South buses: eviction, probe, DRAM write and metadata fill
set south_in [get_ports -filter "direction == input" {ev_* pr_* dw_* mf_*}]
set south_out [get_ports -filter "direction == output" {ev_* pr_* dw_* mf_*}]
set_input_delay {*}$core -max $south_budget $south_in
set_input_delay {*}$core -min 0 $south_in
set_output_delay {*}$core -max $south_budget $south_out
set_output_delay {*}$core -min 0 $south_out

# AHB-Lite
set ahb_in [get_ports -filter "direction == input" ahb_*]
set ahb_out [get_ports -filter "direction == output" ahb_*]
set_input_delay {*}$fabric -max $ahb_budget $ahb_in
set_input_delay {*}$fabric -min 0 $ahb_in
set_output_delay {*}$fabric -max $ahb_budget $ahb_out
set_output_delay {*}$fabric -min 0 $ahb_out

# Scan ports
set_input_delay {*}$core -max $scan_budget [get_ports scan_in*]
set_input_delay {*}$core -min 0 [get_ports scan_in*]
set_output_delay {*}$core -max $scan_budget [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]

# Asynchronous inputs
# The resets are asynchronous to both clocks and each enters through an
# imc_sync, so it is bounded to one core period, with no hold check. The
# zero input delay only gives the bound a start.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock hclk [get_ports hresetn]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n hresetn}]
set_false_path -hold -from [get_ports {rst_n hresetn}]

# A test control that the mode leaves free is static while either clock
# runs, so it gets the same bound as the resets.
if {[llength $free_test_controls]} {
    set_input_delay 0 -clock clk [get_ports $free_test_controls]
    set_max_delay 1000 -ignore_clock_latency -from [get_ports $free_test_controls]
    set_false_path -hold -from [get_ports $free_test_controls]
}
