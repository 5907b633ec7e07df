# Implementation flow of lira_imc through global placement, run from the
# repository root (make -f flow/Makefile, or included by the top Makefile)

FLOW_HOME    ?= /opt/orfs/flow
FLOW_WORK    ?= build/flow
FLOW_THREADS ?= 8
FLOW_STAMPS   = $(FLOW_WORK)/stamps
FLOW_RESULTS  = $(FLOW_WORK)/results/asap7/lira_imc/base

# The platform sets DONT_USE_CELLS itself, so ours goes on the command line.
# DFFHQx4 has no scan twin.
FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# From the clock tree on, the flow reads flow/route.mk, which includes
# flow/config.mk and adds the later stages' settings.
ORFS_LATE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=flow/route.mk WORK_HOME=$(FLOW_WORK) \
	NUM_CORES=$(FLOW_THREADS) DONT_USE_CELLS="$(FLOW_DONT_USE)"

# The routing stage also runs the detailed router's hook, which sets the
# router's own thread count
ORFS_ROUTE = $(ORFS_LATE) PRE_DETAIL_ROUTE_TCL=flow/scripts/drt_pre.tcl

# RTL of the routed layout
# The layout was routed from the RTL of LAYOUT_RTL_COMMIT, and the fix stage
# (flow/fix.mk) brings it to the RTL of this tree by a functional ECO. The
# flow synthesizes the layout's RTL, made in the build folder from the tree's
# RTL and the reverse patch flow/fix/layout_rtl.patch.
LAYOUT_RTL_COMMIT = 70d1c29e29d4dc4975673349ae0f79636e0a3782
LAYOUT_RTL_PATCH  = flow/fix/layout_rtl.patch
LAYOUT_RTL_DIR    = $(FLOW_WORK)/layout_rtl
FLOW_RTL = $(sort $(wildcard rtl/*.v))
PIN_ORDER_FILE ?= flow/pin_order.txt
FLOW_SDC = $(sort $(wildcard constraints/*.sdc))

SYNTH_INPUTS     = $(FLOW_RTL) $(FLOW_SDC) flow/config.mk
FLOORPLAN_INPUTS = flow/floorplan.mk flow/scripts/layer_rc.tcl $(PIN_ORDER_FILE) flow/scripts/pins.tcl flow/scripts/supply_rc.tcl \
	flow/scripts/macros.tcl flow/scripts/scan_swap.tcl flow/scripts/pdn.tcl
PLACE_INPUTS     = flow/place.mk flow/scripts/scan_stitch.tcl
CTS_INPUTS       = flow/route.mk flow/scripts/drop_blockages.tcl flow/scripts/cts_pre.tcl flow/scripts/cts_post.tcl \
	flow/scripts/scan_reorder.tcl
GRT_INPUTS       = flow/route.mk flow/scripts/grt_pre.tcl flow/scripts/grt_post.tcl
ROUTE_INPUTS     = flow/route.mk flow/scripts/drt_pre.tcl
FINAL_INPUTS     = flow/route.mk flow/scripts/supply_rc.tcl

# A stage runs again when the content of its inputs, its settings or the
# stage before it changes. Its stamp holds the hash of all of them.
# $(1) stage, $(2) stage before, $(3) input files, $(4) ORFS targets,
# $(5) the flow's command (default $(ORFS))
define flow_stage
.PHONY: $(1)
$(1): $(2)
	@mkdir -p $(FLOW_STAMPS)
	@hash=$$$$( { sha256sum $(3); echo '$(FLOW_DONT_USE) $(FLOW_THREADS) $(4)'; \
		$(if $(2),cat $(FLOW_STAMPS)/$(2);) } | sha256sum | cut -d' ' -f1); \
	if [ "$$$$hash" = "$$$$(cat $(FLOW_STAMPS)/$(1) 2>/dev/null)" ]; then \
		echo "$(1): inputs unchanged"; \
	else \
		rm -f $(FLOW_STAMPS)/$(1) && $(if $(5),$($(5)),$(ORFS)) $(4) && echo $$$$hash > $(FLOW_STAMPS)/$(1); \
	fi
endef

# Synthesis hashes the layout's RTL under its names in the tree. A patch
# that no longer applies to the tree's RTL stops it. Each call makes the
# RTL in a folder of its own, since CI runs several calls side by side, and
# only a call that synthesizes puts it in place.
.PHONY: synth
synth:
	@mkdir -p $(FLOW_STAMPS) $(LAYOUT_RTL_DIR)
	@work=$$(mktemp -d $(LAYOUT_RTL_DIR).XXXXXX) && mkdir -p $$work/rtl && cp $(FLOW_RTL) $$work/rtl/ \
		&& patch -s -p1 -d $$work < $(LAYOUT_RTL_PATCH) \
		|| { echo "synth: $(LAYOUT_RTL_PATCH) does not take the tree's RTL to that of $(LAYOUT_RTL_COMMIT)"; exit 1; }; \
	hash=$$( { (cd $$work && sha256sum $(FLOW_RTL)); sha256sum $(FLOW_SDC) flow/config.mk; \
		echo '$(FLOW_DONT_USE) $(FLOW_THREADS) clean_synth synth'; } | sha256sum | cut -d' ' -f1); \
	if [ "$$hash" = "$$(cat $(FLOW_STAMPS)/synth 2>/dev/null)" ]; then \
		rm -rf $$work; \
		echo "synth: inputs unchanged"; \
	else \
		rm -rf $(LAYOUT_RTL_DIR) && mv $$work $(LAYOUT_RTL_DIR) && rm -f $(FLOW_STAMPS)/synth \
			&& $(ORFS) VERILOG_FILES="$(addprefix $(LAYOUT_RTL_DIR)/,$(FLOW_RTL))" clean_synth synth \
			&& echo $$hash > $(FLOW_STAMPS)/synth; \
	fi
$(eval $(call flow_stage,floorplan,synth,$(FLOORPLAN_INPUTS),clean_floorplan do-floorplan))
$(eval $(call flow_stage,place,floorplan,$(PLACE_INPUTS),clean_place do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp))
$(eval $(call flow_stage,cts,place,$(CTS_INPUTS),clean_cts do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc do-4_1_cts do-4_cts,ORFS_LATE))
# Global routing with its repair, and detailed routing, are stages of their
# own, so that a detailed route that stops (route 8's was killed for want of
# memory at 49 GB) starts again from the repaired global route.
$(eval $(call flow_stage,grt,cts,$(GRT_INPUTS),clean_route do-5_1_grt,ORFS_LATE))
$(eval $(call flow_stage,route,grt,$(ROUTE_INPUTS),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc,ORFS_ROUTE))
$(eval $(call flow_stage,final,route,$(FINAL_INPUTS),clean_finish do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds,ORFS_LATE))

# The pin order is a deliverable, generated from the top's port list
floorplan: $(PIN_ORDER_FILE)
flow/pin_order.txt: rtl/lira_imc.v flow/scripts/pin_order.tcl
	tclsh flow/scripts/pin_order.tcl rtl/lira_imc.v > $@

# The check must pass on the placed design and fail on a case with one pin moved
CHECK_FLOORPLAN = CHECK_RESULTS=$(FLOW_RESULTS) PIN_ORDER_FILE=$(PIN_ORDER_FILE) \
	openroad -exit -no_init -threads $(FLOW_THREADS) tests/check_floorplan.tcl

.PHONY: check-floorplan
check-floorplan: place
	$(CHECK_FLOORPLAN)
	@if CHECK_CASE=tests/cases/pin_moved.tcl $(CHECK_FLOORPLAN) > $(FLOW_WORK)/check_pin_moved.log 2>&1; then \
		echo "check_floorplan passed tests/cases/pin_moved.tcl, which it must fail"; exit 1; \
	else \
		grep FAIL $(FLOW_WORK)/check_pin_moved.log; \
	fi

PLATFORM_LEF = $(FLOW_HOME)/platforms/asap7/lef
# The RVT cells are the vt layout's (flow/vt.mk)
PICTURE_LEFS = $(PLATFORM_LEF)/asap7_tech_1x_201209.lef $(PLATFORM_LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_LEF)/asap7sc7p5t_28_R_1x_220121a.lef \
	$(PLATFORM_LEF)/fakeram_256x128.lef \
	$(PLATFORM_LEF)/fakeram_256x64.lef $(PLATFORM_LEF)/fakeregfile_64x64.lef

# Picture and per-mode timing of the placed design
.PHONY: place-picture place-timing
place-picture: place
	echo "read_db $(FLOW_RESULTS)/3_3_place_gp.odb; write_def $(FLOW_WORK)/place.def" | openroad -no_init -exit
	klayout -zz -r flow/scripts/picture.py -rd source=$(FLOW_WORK)/place.def -rd lefs="$(PICTURE_LEFS)" \
		-rd image=$(FLOW_WORK)/place.png

place-timing: place
	for mode in func mbist shift; do \
		MODE=$$mode ODB=$(FLOW_RESULTS)/3_3_place_gp.odb openroad -exit -no_init -threads $(FLOW_THREADS) \
			flow/scripts/mode_timing.tcl > $(FLOW_WORK)/place_timing_$$mode.log || exit 1; \
	done

.PHONY: clean
clean:
	rm -rf $(FLOW_WORK)
