# Second ECO round on the first round's routed database, as the flow variant
# eco2 (included by the top Makefile after flow/eco.mk). It runs the same
# script as the first round on that round's layout, for what the first
# round's routing left.

ECO2_RESULTS  = $(dir $(FLOW_RESULTS))eco2
ECO2_LOGS     = $(subst /results/,/logs/,$(ECO2_RESULTS))
ECO2_REPORTS  = $(subst /results/,/reports/,$(ECO2_RESULTS))
ECO2_BASE_DRC = $(ECO_REPORTS)/6_0_eco_drc.rpt

ECO2_INPUTS = flow/eco2.mk $(ECO_INPUTS)

ECO2_RUN = $(ORFS_LATE) FLOW_VARIANT=eco2 run RUN_SCRIPT=flow/scripts/eco.tcl

ECO2_TIMING_BEFORE = $(ECO2_RUN) RUN_LOG_NAME_STEM=6_0_timing_before ECO_STEP=timing ECO_LABEL=before \
	ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_SPEF=$(ECO2_RESULTS)/6_0_before.spef

ECO2_REPAIR = $(ECO2_RUN) RUN_LOG_NAME_STEM=6_0_eco ECO_STEP=repair ECO_LABEL=before \
	ECO_ODB=$(ECO_RESULTS)/6_final.odb ECO_SDC=$(ECO_RESULTS)/6_final.sdc ECO_SPEF=$(ECO2_RESULTS)/6_0_before.spef \
	ECO_DRC=$(ECO2_BASE_DRC)

ECO2_TIMING_AFTER = $(ECO2_RUN) RUN_LOG_NAME_STEM=6_0_timing_after ECO_STEP=timing ECO_LABEL=after \
	ECO_ODB=$(ECO2_RESULTS)/6_1_fill.odb ECO_SPEF=$(ECO2_RESULTS)/6_0_after.spef

ECO2_SUMMARY = grep -h '^eco ' $(ECO2_LOGS)/6_0_timing_before.log $(ECO2_LOGS)/6_0_timing_after.log \
	> $(ECO2_LOGS)/6_0_summary.log && cat $(ECO2_LOGS)/6_0_summary.log

ORFS_ECO2 = rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) $(ECO2_REPORTS) && $(ECO2_TIMING_BEFORE) && $(ECO2_REPAIR) \
	&& $(ECO2_TIMING_AFTER) && $(ECO2_SUMMARY) && $(ORFS_LATE) FLOW_VARIANT=eco2

$(eval $(call flow_stage,eco2,eco,$(ECO2_INPUTS),do-6_final.sdc do-6_report do-gds,ORFS_ECO2))
