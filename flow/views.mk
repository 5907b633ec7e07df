# Hand-off views of the routed block, run from the repository root
# (included by the top Makefile after flow/Makefile)

VIEWS_WORK    ?= build/views
VIEWS_STAGE   ?= $(LAYOUT_STAGE)
VIEWS_ODB     ?= $(LAYOUT_RESULTS)/6_final.odb
VIEWS_GDS     ?= $(LAYOUT_RESULTS)/6_final.gds
VIEWS_MODES    = func mbist shift
VIEWS_CORNERS  = slow fast
VIEWS_LOGS     = $(VIEWS_WORK)/logs

VIEWS = $(addprefix $(VIEWS_WORK)/lira_imc,.gds .lef .v .spef _scan_chains.txt \
	$(VIEWS_CORNERS:%=_%.lib) $(VIEWS_MODES:%=_%.sdc))

# Liberty of each corner as the flow reads it, from flow/config.mk and the
# platform, with the settings of the layout's variant: the vt layout has RVT
# cells too (flow/vt.mk)
VIEWS_LIB_SETTINGS = $(if $(filter vt fix,$(LAYOUT_STAGE)),$(VT_SETTINGS))
VIEWS_LIBS_slow = $(shell $(ORFS) $(VIEWS_LIB_SETTINGS) print-SLOW_LIB_FILES | cut -d: -f2-)
VIEWS_LIBS_fast = $(shell $(ORFS) $(VIEWS_LIB_SETTINGS) print-FAST_LIB_FILES | cut -d: -f2-)

OPENROAD_VIEWS = openroad -exit -no_init -threads $(FLOW_THREADS)

.PHONY: views check-views
views: $(VIEWS_STAGE)
	$(MAKE) --no-print-directory $(VIEWS)

# The views against each other and against the final layout, as make views
# left them. A copy of the LEF with one pin moved and a copy of the chain
# list with one flop renamed must fail.
VIEWS_PYTHON ?= $(or $(PYTHON_EXE),python3)
CHECK_VIEWS   = $(VIEWS_PYTHON) tests/check_views.py --views $(VIEWS_WORK) --def $(LAYOUT_RESULTS)/6_final.def \
	--pin-order $(PIN_ORDER_FILE)

check-views:
	@mkdir -p $(CHECK_WORK)
	$(CHECK_VIEWS)
	@if $(CHECK_VIEWS) --move-lef-pin 'ev_addr[5]' > $(CHECK_WORK)/views_pin_moved.log 2>&1; then \
		echo "check_views passed a LEF with ev_addr[5] moved, which it must fail"; exit 1; \
	else \
		grep -F 'FAIL  lef_pins: ev_addr[5] ' $(CHECK_WORK)/views_pin_moved.log; \
	fi
	@if $(CHECK_VIEWS) --rename-scan-flop > $(CHECK_WORK)/views_flop_renamed.log 2>&1; then \
		echo "check_views passed a chain list with a flop renamed, which it must fail"; exit 1; \
	else \
		grep -F 'FAIL  scan_chain_cells: not in the netlist: ' $(CHECK_WORK)/views_flop_renamed.log; \
	fi

$(VIEWS_ODB) $(VIEWS_GDS):
	@echo "views: $@ is missing, so no view can be written from it" >&2; exit 1

$(VIEWS_WORK)/lira_imc.gds: $(VIEWS_GDS)
	@mkdir -p $(VIEWS_WORK)
	cp $< $@

# Chain list traced in the views' netlist, since the fix stage puts its new
# flops into chains that the stitcher's list (scan_chains.txt) leaves out
$(VIEWS_WORK)/lira_imc_scan_chains.txt: $(VIEWS_WORK)/lira_imc.v tests/scan_shift/chains.py
	@mkdir -p $(VIEWS_LOGS)
	python3 tests/scan_shift/chains.py $< --list $@ > $(VIEWS_LOGS)/chains.log \
		|| { rm -f $@; cat $(VIEWS_LOGS)/chains.log; exit 1; }

# Abstract, netlist and parasitics come from one session on the database
$(VIEWS_WORK)/lira_imc.lef $(VIEWS_WORK)/lira_imc.v $(VIEWS_WORK)/lira_imc.spef &: $(VIEWS_ODB) flow/scripts/views.tcl
	@mkdir -p $(VIEWS_LOGS)
	FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) VIEWS_WORK=$(VIEWS_WORK) \
		$(OPENROAD_VIEWS) flow/scripts/views.tcl > $(VIEWS_LOGS)/views.log 2>&1 \
		|| { rm -f $(VIEWS_WORK)/lira_imc.lef $(VIEWS_WORK)/lira_imc.v; tail -n 20 $(VIEWS_LOGS)/views.log; exit 1; }

# Constraints of each mode, resolved against the extracted layout. Only the
# flow sets SCAN_ENABLE_FREE: the func view holds the test controls at 0.
$(VIEWS_WORK)/lira_imc_%.sdc: $(VIEWS_ODB) $(VIEWS_WORK)/lira_imc.spef constraints/%.sdc \
		constraints/clocks.sdc constraints/interfaces.sdc flow/scripts/views_sdc.tcl
	@mkdir -p $(VIEWS_LOGS)
	env -u SCAN_ENABLE_FREE FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) VIEWS_MODE=$* \
		VIEWS_SPEF=$(VIEWS_WORK)/lira_imc.spef VIEWS_SDC=$@ \
		VIEWS_SLOW_LIBS="$(VIEWS_LIBS_slow)" VIEWS_FAST_LIBS="$(VIEWS_LIBS_fast)" \
		$(OPENROAD_VIEWS) flow/scripts/views_sdc.tcl > $(VIEWS_LOGS)/sdc_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VIEWS_LOGS)/sdc_$*.log; exit 1; }

# Timing view of each corner, from the functional constraints
$(VIEWS_WORK)/lira_imc_%.lib: $(VIEWS_ODB) $(VIEWS_WORK)/lira_imc.spef $(VIEWS_WORK)/lira_imc_func.sdc \
		flow/scripts/views_liberty.tcl
	@mkdir -p $(VIEWS_LOGS)
	FLOW_HOME=$(FLOW_HOME) VIEWS_ODB=$(VIEWS_ODB) VIEWS_CORNER=$* VIEWS_LIBS="$(VIEWS_LIBS_$*)" \
		VIEWS_SPEF=$(VIEWS_WORK)/lira_imc.spef VIEWS_SDC=$(VIEWS_WORK)/lira_imc_func.sdc VIEWS_LIBERTY=$@ \
		$(OPENROAD_VIEWS) flow/scripts/views_liberty.tcl > $(VIEWS_LOGS)/liberty_$*.log 2>&1 \
		|| { rm -f $@; tail -n 20 $(VIEWS_LOGS)/liberty_$*.log; exit 1; }
