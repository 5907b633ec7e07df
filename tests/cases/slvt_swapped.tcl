# Logic cells swapped from LVT to their SLVT twins until SLVT holds 40% of
# the cells, past the 35% bar, whatever share the design starts with
set db [ord::get_db]
# Fill, tap and decap cells are not counted
set insts {}
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match DECAP* [$master getName]]} {
        continue
    }
    lappend insts $inst
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
}
set target [expr {int(0.40 * [llength $insts]) + 1}]
set swapped 0
foreach inst $insts {
    if {$slvt >= $target} {
        break
    }
    set name [[$inst getMaster] getName]
    if {[regexp {^(INV|BUF|AND|OR|NAND|NOR|XOR|XNOR|AO|OA)} $name] && [regsub {_ASAP7_75t_L$} $name _ASAP7_75t_SL twin]} {
        set master [$db findMaster $twin]
        if {$master ne "NULL"} {
            $inst swapMaster $master
            incr swapped
            incr slvt
        }
    }
}
puts "case: $swapped cells swapped to SLVT, $slvt of [llength $insts] cells SLVT"
