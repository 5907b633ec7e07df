# Scan flops
#
# Every DFFHQN becomes the SDFH of the same drive and Vt, with SE on scan_en.
# SI stays open until the chains are stitched after placement. No flop in the
# design has an asynchronous reset, so every one has a scan twin.

set db [ord::get_db]
set block [ord::get_db_block]

set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
    set scan_enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $scan_enable
}

set swapped 0
foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> drive vt]} {
        continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    if {$twin eq "NULL"} {
        error "no scan twin for [$inst getName] ([[$inst getMaster] getName])"
    }

    # The twin takes the flop's name and nets
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        set iterm [$inst findITerm $pin]
        dict set nets $pin [$iterm getNet]
        $iterm disconnect
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SE] connect $scan_enable
    incr swapped
}

# The swap deleted the flops that the crossing bounds end on, which leaves
# bounds from a clock to nothing. We drop those and read the constraints again.
foreach clock [all_clocks] {
    unset_path_exceptions -from $clock
}
read_sdc $::env(FUNC_SDC_FILE)

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] {[$inst getMaster] getName}] {^DFF}]]
if {$left} {
    error "$left flops have no scan twin"
}
puts "Scan swap: $swapped flops now SDFH, SE on scan_en"
