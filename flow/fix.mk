# Functional ECO on the vt layout, as the flow variant fix (included by the
# top Makefile after flow/vt.mk). It brings the layout, routed from the RTL
# of LAYOUT_RTL_COMMIT (flow/Makefile), to the RTL of this tree with the
# steps of flow/fix/patch.txt. The same steps make the synthesized netlist
# that sign-off compares the final one with (fix/1_2_yosys.v).

FIX_RESULTS = $(dir $(FLOW_RESULTS))fix
FIX_LOGS    = $(subst /results/,/logs/,$(FIX_RESULTS))
FIX_REPORTS = $(subst /results/,/reports/,$(FIX_RESULTS))

FIX_INPUTS = flow/fix.mk flow/fix/patch.txt flow/scripts/fix_eco.tcl flow/scripts/fix_netlist.py flow/scripts/drt_pre.tcl

# The layout holds RVT cells from the vt stage
FIX_SETTINGS = FLOW_VARIANT=fix ASAP7_USE_VT="LVT SLVT RVT"

FIX_NETLIST = mkdir -p $(FIX_RESULTS) \
	&& python3 flow/scripts/fix_netlist.py flow/fix/patch.txt $(FLOW_RESULTS)/1_2_yosys.v $(FIX_RESULTS)/1_2_yosys.v

FIX_RUN = $(ORFS_LATE) $(FIX_SETTINGS) run RUN_SCRIPT=flow/scripts/fix_eco.tcl RUN_LOG_NAME_STEM=6_0_fix \
	FIX_ODB=$(VT_RESULTS)/6_final.odb FIX_SDC=$(VT_RESULTS)/6_final.sdc FIX_PATCH=flow/fix/patch.txt

ORFS_FIX = rm -rf $(FIX_RESULTS) $(FIX_LOGS) $(FIX_REPORTS) && $(FIX_NETLIST) && $(FIX_RUN) \
	&& $(ORFS_LATE) $(FIX_SETTINGS)

$(eval $(call flow_stage,fix,vt,$(FIX_INPUTS),do-6_final.sdc do-6_report do-gds,ORFS_FIX))

# Layout for sign-off, views and the final checks: the fix variant's final
# layout, with the extraction that its final report writes. The ECO rounds
# of flow/eco.mk and flow/eco2.mk are kept for a layout that needs them.
LAYOUT_STAGE   = fix
LAYOUT_RESULTS = $(FIX_RESULTS)
LAYOUT_SPEF    = $(FIX_RESULTS)/6_final.spef
