# Sizes the die from the synthesized netlist, for example
#   SYNTH_ODB=build/flow/results/asap7/lira_imc/base/1_synth.odb openroad -exit -no_init flow/scripts/outline.tcl
# The die is a 2.5:1 rectangle and the core sits at least 1.08 um (four rows)
# inside it, sized so that standard cells and SRAMs (their LEF outlines) fill
# 52% of the core.

set utilization 0.52
set aspect 2.5
set margin 1.08
set row 0.27
set site 0.054

read_db $::env(SYNTH_ODB)
set cells 0.0
set macros 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macros [expr {$macros + $area}]
    } else {
        set cells [expr {$cells + $area}]
    }
}
set chip [expr {$cells + $macros}]
set core [expr {$chip / $utilization}]

# Smallest core height, in whole row pairs, that holds the area. Its top edge
# must lie on an M4 track, so that the SRAMs flush with it have their M4 pins
# on track: the bottom margin grows by whole rows until it does.
set pairs 1
while {1} {
    set core_height [expr {2 * $pairs * $row}]
    set bottom [expr {round($margin / $row)}]
    while {round(1000 * $row * $bottom + 1000 * $core_height) % 48} {
        incr bottom
    }
    set bottom [expr {$bottom * $row}]
    set die_height [expr {$bottom + $core_height + $margin}]
    set die_width [expr {$aspect * $die_height}]
    set core_width [expr {floor(($die_width - 2 * $margin) / $site) * $site}]
    if {$core_width * $core_height >= $core} {
        break
    }
    incr pairs
}

puts [format "standard cells  %9.1f um2" $cells]
puts [format "SRAMs           %9.1f um2" $macros]
puts [format "core at %2.0f%%    %9.1f um2" [expr {100 * $utilization}] $core]
puts [format "core            %.3f x %.3f um (%.1f um2, %.1f%%)" $core_width $core_height \
    [expr {$core_width * $core_height}] [expr {100 * $chip / ($core_width * $core_height)}]]
puts [format "die             %.3f x %.3f um" $die_width $die_height]
puts [format "export DIE_AREA  = 0 0 %.3f %.3f" $die_width $die_height]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" $margin $bottom \
    [expr {$margin + $core_width}] [expr {$bottom + $core_height}]]
