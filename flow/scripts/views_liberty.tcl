# Timing view of lira_imc at one corner. With both corners in one session,
# write_timing_model gives the fast view the slow clock-to-output, which
# would hide hold misses at the level above, so each corner has its own.

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
}

read_db $::env(VIEWS_ODB)
read_spef $::env(VIEWS_SPEF)
report_parasitic_annotation

# Functional constraints without the port drivers. write_timing_model would
# otherwise add the driver of the clock port to every arc.
set sdc [open $::env(VIEWS_SDC)]
set constraints [regsub -all -line {^set_driving_cell .*$} [read $sdc] ""]
close $sdc
eval $constraints
set_propagated_clock [all_clocks]

set corner $::env(VIEWS_CORNER)
set liberty $::env(VIEWS_LIBERTY)
write_timing_model -library_name lira_imc_$corner -cell_name lira_imc $liberty

# Supply pins
# write_timing_model makes a signal input pin of every port of the block,
# VDD and VSS included, and writes no voltage_map. The view is therefore
# edited here: the two supply ports become pg_pin groups, and every signal
# pin is related to them, as in the kit's cell libraries.
set supplies {}
foreach bterm [[ord::get_db_block] getBTerms] {
    set type [$bterm getSigType]
    if {$type in {POWER GROUND}} {
        dict lappend supplies $type [$bterm getName]
    }
}
foreach type {POWER GROUND} {
    if {![dict exists $supplies $type] || [llength [dict get $supplies $type]] != 1} {
        error "the block needs exactly one $type port, it has [expr {[dict exists $supplies $type] ? [dict get $supplies $type] : {none}}]"
    }
}
set power [dict get $supplies POWER]
set ground [dict get $supplies GROUND]

# Voltages of the corner's cell libraries. The macro libraries are typical
# only and map no voltage, so they take no part.
set voltages {}
foreach lib $::env(VIEWS_LIBS) {
    set stream [open $lib]
    if {[string match *.gz $lib]} {
        zlib push gunzip $stream
    }
    while {[gets $stream line] >= 0 && ![regexp {^\s*cell\s*\(} $line]} {
        if {[regexp {^\s*voltage_map\s*\(\s*(\w+)\s*,\s*([0-9.eE+-]+)\s*\)} $line -> name value]} {
            dict set voltages $name [expr {double($value)}] $lib
        }
    }
    close $stream
}
foreach name {VDD VSS} {
    if {![dict exists $voltages $name] || [dict size [dict get $voltages $name]] != 1} {
        error "the $corner libraries map $name to [expr {[dict exists $voltages $name] ? [dict keys [dict get $voltages $name]] : {no voltage}}]"
    }
}
set power_voltage [lindex [dict keys [dict get $voltages VDD]] 0]
set ground_voltage [lindex [dict keys [dict get $voltages VSS]] 0]

set stream [open $liberty]
set text [read $stream]
close $stream

# The model takes nom_voltage from the first library read, which must be a
# cell library of this corner and not a typical macro view.
if {![regexp {\n *nom_voltage *: *([0-9.]+) *;} $text -> nominal] || abs($nominal - $power_voltage) > 0.005} {
    error "the model's nom_voltage is [expr {[info exists nominal] ? $nominal : {missing}}], the $corner cell libraries' VDD $power_voltage"
}

set count [regsub {\n( *)nom_voltage[^\n]*\n} $text \
    "&\\1voltage_map ($power, $power_voltage);\n\\1voltage_map ($ground, $ground_voltage);\n" text]
foreach {name pg_type} [list $power primary_power $ground primary_ground] {
    incr count [regsub "\n( *)pin\\(\"$name\"\\) \\{\n\[^\{\}\]*\n *\\}\n" $text \
        "\n\\1pg_pin(\"$name\") {\n\\1  pg_type : $pg_type;\n\\1  voltage_name : \"$name\";\n\\1}\n" text]
}
if {$count != 3} {
    error "$liberty: the nom_voltage line or the pin groups of $power and $ground are not as write_timing_model writes them"
}
set signal_pins [regsub -all {\n( *)pin\("[^"]*"\) \{\n} $text \
    "&\\1  related_power_pin : $power;\n\\1  related_ground_pin : $ground;\n" text]

set stream [open $liberty w]
puts -nonewline $stream $text
close $stream
puts "views: $liberty has $power at $power_voltage V and $ground at $ground_voltage V, $signal_pins signal pins related to both"
