# Threshold-swap ECO on the routed layout, as the flow variant vt (included
# by the top Makefile after flow/eco2.mk). Clock buffers of registers on port
# paths that the tree clocks too early, and cells on the paths of the last
# hold misses, change to their twins of another threshold flavour
# (flow/scripts/vt_eco.tcl). Twins share footprint and pins, so no wire
# changes and the router does not run; the flow's final steps then write the
# extraction and the GDS of the changed layout.

VT_RESULTS = $(dir $(FLOW_RESULTS))vt
VT_LOGS    = $(subst /results/,/logs/,$(VT_RESULTS))
VT_REPORTS = $(subst /results/,/reports/,$(VT_RESULTS))

VT_INPUTS = flow/vt.mk flow/scripts/vt_eco.tcl flow/scripts/vt_procs.tcl

# The variant reads the RVT cells too (LEF, Liberty and GDS), as the slower
# twins of the LVT cells.
# Port window: the specification's port skew limit, 5% of the 1,000 ps
# period; the swaps aim 4 ps inside it. Hold: every endpoint at 3 ps or more
# at the fast corner, with setup at the slow corner kept at 2 ps or more.
VT_SETTINGS = FLOW_VARIANT=vt ASAP7_USE_VT="LVT SLVT RVT" \
	VT_PORT_WINDOW=50 VT_PORT_MARGIN=4 VT_HOLD_MARGIN=3 VT_SETUP_FLOOR=2

VT_RUN = $(ORFS_LATE) $(VT_SETTINGS) run RUN_SCRIPT=flow/scripts/vt_eco.tcl RUN_LOG_NAME_STEM=6_0_vt \
	VT_ODB=$(FLOW_RESULTS)/6_final.odb VT_SDC=$(FLOW_RESULTS)/6_final.sdc VT_SPEF=$(FLOW_RESULTS)/6_final.spef

ORFS_VT = rm -rf $(VT_RESULTS) $(VT_LOGS) $(VT_REPORTS) && $(VT_RUN) && $(ORFS_LATE) $(VT_SETTINGS)

$(eval $(call flow_stage,vt,final,$(VT_INPUTS),do-6_final.sdc do-6_report do-gds,ORFS_VT))

