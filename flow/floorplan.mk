# Floorplan, pins and power grid

# Outline from the first synthesis at 52% utilization, by
# flow/scripts/outline.tcl (see the specification, section Floorplan)
export DIE_AREA  = 0 0 386.100 154.440
export CORE_AREA = 1.080 2.700 385.020 153.360

# Timing is repaired once the cells are placed. At the floorplan the flow only
# takes out the synthesis buffers: a repair on wire-load estimates ran for
# hours at this size and bought little.
export REMOVE_ABC_BUFFERS = 1

export FOOTPRINT_TCL       = flow/scripts/pins.tcl
export PIN_ORDER_FILE      = flow/pin_order.txt
export POST_FLOORPLAN_TCL  = flow/scripts/scan_swap.tcl
export MACRO_PLACEMENT_TCL = flow/scripts/macros.tcl
export MACRO_ROWS_HALO_X   = 1.0
export MACRO_ROWS_HALO_Y   = 1.0
export PDN_TCL             = flow/scripts/pdn.tcl

# Resistance of the mesh layers for the flow's grid analysis
export PRE_FINAL_REPORT_TCL = flow/scripts/supply_rc.tcl
