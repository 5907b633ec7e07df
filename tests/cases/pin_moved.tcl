# ev_addr[5] moved 3 um east, past ev_addr[25], out of its place in the pin order
set bterm [[ord::get_db_block] findBTerm {ev_addr[5]}]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
place_pin -pin_name {ev_addr[5]} -layer M7 -pin_size {0.032 0.25} -force_to_die_boundary \
    -location [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu + 3.0}] 0.125]
