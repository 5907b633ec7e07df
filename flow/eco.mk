# Timing ECO on the routed database, as the flow variant eco (included by the
# top Makefile after flow/Makefile). Only the nets that the repair changes,
# and those of their neighbours, are routed again (flow/scripts/eco.tcl).

ECO_BASE_ODB ?= $(FLOW_RESULTS)/6_final.odb
ECO_BASE_SDC ?= $(FLOW_RESULTS)/6_final.sdc
ECO_RESULTS   = $(dir $(FLOW_RESULTS))eco
ECO_LOGS      = $(subst /results/,/logs/,$(ECO_RESULTS))
ECO_BASE_DRC ?= $(subst /results/,/reports/,$(FLOW_RESULTS))/5_route_drc.rpt
ECO_REPORTS   = $(subst /results/,/reports/,$(ECO_RESULTS))

ECO_INPUTS = flow/eco.mk flow/scripts/eco.tcl flow/scripts/layer_rc.tcl flow/route.mk flow/scripts/supply_rc.tcl flow/scripts/drt_pre.tcl

# Each step is a session of its own, run through the flow's own environment
# (libraries per corner, fill cells, routing settings) with make run.
# Extraction and repair could not share one session on this kit, so the
# timing step extracts and the repair step only reads the SPEF.
ECO_RUN = $(ORFS_LATE) FLOW_VARIANT=eco run RUN_SCRIPT=flow/scripts/eco.tcl

ECO_TIMING_BEFORE = $(ECO_RUN) RUN_LOG_NAME_STEM=6_0_timing_before ECO_STEP=timing ECO_LABEL=before \
	ECO_ODB=$(ECO_BASE_ODB) ECO_SPEF=$(ECO_RESULTS)/6_0_before.spef

ECO_REPAIR = $(ECO_RUN) RUN_LOG_NAME_STEM=6_0_eco ECO_STEP=repair ECO_LABEL=before \
	ECO_ODB=$(ECO_BASE_ODB) ECO_SDC=$(ECO_BASE_SDC) ECO_SPEF=$(ECO_RESULTS)/6_0_before.spef \
	ECO_DRC=$(ECO_BASE_DRC)

ECO_TIMING_AFTER = $(ECO_RUN) RUN_LOG_NAME_STEM=6_0_timing_after ECO_STEP=timing ECO_LABEL=after \
	ECO_ODB=$(ECO_RESULTS)/6_1_fill.odb ECO_SPEF=$(ECO_RESULTS)/6_0_after.spef

# Before and after, per corner, in one log
ECO_SUMMARY = grep -h '^eco ' $(ECO_LOGS)/6_0_timing_before.log $(ECO_LOGS)/6_0_timing_after.log \
	> $(ECO_LOGS)/6_0_summary.log && cat $(ECO_LOGS)/6_0_summary.log

# The flow's own final steps then write eco/6_final.odb and eco/6_final.gds.
ORFS_ECO = rm -rf $(ECO_RESULTS) $(ECO_LOGS) $(ECO_REPORTS) && $(ECO_TIMING_BEFORE) && $(ECO_REPAIR) && $(ECO_TIMING_AFTER) \
	&& $(ECO_SUMMARY) && $(ORFS_LATE) FLOW_VARIANT=eco

$(eval $(call flow_stage,eco,final,$(ECO_INPUTS),do-6_final.sdc do-6_report do-gds,ORFS_ECO))
