# Lira-IMC: bench, models, flow and sign-off from a clean checkout

SIGNOFF_CONFIG = signoff/lira_imc.toml
PLACED_ODB     = build/flow/results/asap7/lira_imc/base/3_3_place_gp.odb

include flow/Makefile flow/eco.mk flow/eco2.mk flow/vt.mk flow/fix.mk flow/views.mk

.PHONY: all test ci model early signoff
# The included flow makefile names its first stage first, so the goal is set here.
.DEFAULT_GOAL := all
all: $(LAYOUT_STAGE)

# The README's test command
TEST_JOBS ?=
test:
	signoff run $(SIGNOFF_CONFIG) $(if $(TEST_JOBS),-j $(TEST_JOBS)) --only lock,design,bench,coverage,mutants

# Murphi models of the ordering protocol; outside CI
model:
	bash model/murphi/run.sh

early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_ODB)

# Continuous integration. The test command and check-xcheck run beside the
# flow through global placement, then the four checks of the placed design
# run side by side. Each part writes build/ci/PART.log, printed when the part
# ends, and any part that fails or never starts fails CI.
CI_WORK       = build/ci
CI_PARTS      = test check-xcheck place check-floorplan early check-design check-scan-shift

# Cores of the test command, beside the flow's threads
CI_TEST_JOBS ?= 6

.PHONY: ci ci-parts $(addprefix ci-,$(CI_PARTS))

ci:
	@rm -rf $(CI_WORK) && mkdir -p $(CI_WORK)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j ci-parts; \
	failed=""; \
	skipped=""; \
	for part in $(CI_PARTS); do \
		if [ ! -f $(CI_WORK)/$$part.status ]; then \
			skipped="$$skipped $$part"; \
			printf 'ci: %-17s not run\n' $$part; \
			continue; \
		fi; \
		read status seconds < $(CI_WORK)/$$part.status; \
		if [ $$status -eq 0 ]; then result=pass; else result=FAIL; failed="$$failed $$part"; fi; \
		printf 'ci: %-17s %-4s %5d s\n' $$part $$result $$seconds; \
	done; \
	total=$$(echo $(CI_PARTS) | wc -w); \
	passed=$$(( total - $$(echo $$failed $$skipped | wc -w) )); \
	echo "ci: $$passed of $$total parts passed after $$(( $$(date +%s) - start )) s"; \
	[ -z "$$failed" ] || echo "ci: FAIL in$$failed (logs in $(CI_WORK))"; \
	[ -z "$$skipped" ] || echo "ci: not run, after a failure:$$skipped"; \
	[ -z "$$failed$$skipped" ]

ci-parts: $(addprefix ci-,$(CI_PARTS))

# $(1) part, $(2) command. The part's own make runs one job at a time and
# stops at its first error, since the flow's stages must run in order.
CI_MAKE = $(MAKE) -j1 -S --no-print-directory

define ci_part
	@flock $(CI_WORK)/print echo "ci: $(1) started"
	@start=$$(date +%s); \
	$(2) > $(CI_WORK)/$(1).log 2>&1; \
	status=$$?; \
	seconds=$$(( $$(date +%s) - start )); \
	echo "$$status $$seconds" > $(CI_WORK)/$(1).status; \
	if [ $$status -eq 0 ]; then result=pass; else result="FAIL (exit $$status)"; fi; \
	flock $(CI_WORK)/print sh -c 'echo "==== ci: $(1) log ===="; cat $(CI_WORK)/$(1).log; \
		echo "==== ci: $(1) $$0 after $$1 s ===="' "$$result" "$$seconds"; \
	exit $$status
endef

ci-test:
	$(call ci_part,test,$(CI_MAKE) test TEST_JOBS=$(CI_TEST_JOBS))
ci-check-xcheck:
	$(call ci_part,check-xcheck,$(CI_MAKE) check-xcheck)
ci-place:
	$(call ci_part,place,$(CI_MAKE) place)
ci-check-floorplan: ci-place
	$(call ci_part,check-floorplan,$(CI_MAKE) check-floorplan)
ci-early: ci-place
	$(call ci_part,early,$(CI_MAKE) early)
ci-check-design: ci-place
	$(call ci_part,check-design,$(CI_MAKE) check-design)
ci-check-scan-shift: ci-place
	$(call ci_part,check-scan-shift,$(CI_MAKE) check-scan-shift)

# Every check on the routed layout; its report lands in build/signoff/lira_imc
signoff: $(LAYOUT_STAGE)
	signoff run $(SIGNOFF_CONFIG)

# Picture of the routed layout
.PHONY: route-picture
route-picture: $(LAYOUT_STAGE)
	klayout -zz -r flow/scripts/picture.py -rd source=$(LAYOUT_RESULTS)/6_final.def -rd lefs="$(PICTURE_LEFS)" \
		-rd image=$(FLOW_WORK)/route.png

# Small picture of the same layout: the SRAMs, the standard-cell area and the supply straps
.PHONY: block-picture
block-picture: $(LAYOUT_STAGE)
	klayout -zz -r flow/scripts/picture.py -rd show=block -rd source=$(LAYOUT_RESULTS)/6_final.def \
		-rd lefs="$(PICTURE_LEFS)" -rd image=$(FLOW_WORK)/block.png

# Project checks of the targets that signoff does not measure
CHECK_WORK   ?= build/checks
SCAN_STAGE   ?= place
SCAN_ODB     ?= $(FLOW_RESULTS)/3_3_place_gp.odb
DESIGN_STAGE ?= place
DESIGN_ODB   ?= $(FLOW_RESULTS)/3_3_place_gp.odb

.PHONY: check-scan-shift check-xcheck check-design checks-final

# Shift through every chain of the gate netlist; a netlist with one chain cut must fail.
# The chains are traced in the checked database's own netlist, because the
# clock-tree stage's scan reorder rewrites the stitcher's chain list. An
# existing database is checked as it is, so that no stage runs again. The
# intact and the cut netlist build side by side, each on half the threads.
SCAN_SHIFT = FLOW_HOME=$(FLOW_HOME) THREADS=$(shell echo $$(( ($(FLOW_THREADS) + 1) / 2 ))) \
	tests/scan_shift/run.sh $(SCAN_ODB) $(CHECK_WORK)/scan_shift

check-scan-shift: $(if $(wildcard $(SCAN_ODB)),,$(SCAN_STAGE))
	@mkdir -p $(CHECK_WORK)
	@echo "scan shift on $(SCAN_ODB)"
	@$(SCAN_SHIFT) > $(CHECK_WORK)/scan_shift_good.log 2>&1 & good=$$!; \
	$(SCAN_SHIFT) broken > $(CHECK_WORK)/scan_shift_broken.log 2>&1 & broken=$$!; \
	wait $$good; good_status=$$?; \
	wait $$broken; broken_status=$$?; \
	cat $(CHECK_WORK)/scan_shift_good.log; \
	if [ $$broken_status -eq 0 ]; then \
		echo "the scan shift passed a netlist with a cut chain, which it must fail"; exit 1; \
	fi; \
	grep FAIL $(CHECK_WORK)/scan_shift_broken.log; \
	exit $$good_status

# Four-state RTL simulation through reset; the write-out stage without its reset must fail
XCHECK = FLOW_HOME=$(FLOW_HOME) tests/xcheck/run.sh $(CHECK_WORK)/xcheck

check-xcheck:
	@mkdir -p $(CHECK_WORK)
	$(XCHECK)
	@if $(XCHECK) tests/cases/xcheck_write_out_unreset.v > $(CHECK_WORK)/xcheck_unreset.log 2>&1; then \
		echo "xcheck passed tests/cases/xcheck_write_out_unreset.v, which it must fail"; exit 1; \
	else \
		grep FAIL $(CHECK_WORK)/xcheck_unreset.log; \
	fi

# Utilization, SLVT share, scan balance and, with a clock tree, skew, latency and slew
DESIGN_SPEF  ?=
REPORT_DESIGN = FLOW_HOME=$(FLOW_HOME) ODB=$(DESIGN_ODB) REPORT_SPEF=$(DESIGN_SPEF) REPORT_THREADS=$(FLOW_THREADS) \
	timeout 5400 openroad -exit -no_init -threads $(FLOW_THREADS) flow/scripts/report_design.tcl

check-design: $(DESIGN_STAGE)
	@mkdir -p $(CHECK_WORK)
	$(REPORT_DESIGN)
	@if REPORT_CASE=tests/cases/slvt_swapped.tcl $(REPORT_DESIGN) > $(CHECK_WORK)/design_slvt_swapped.log 2>&1; then \
		echo "report_design passed tests/cases/slvt_swapped.tcl, which it must fail"; exit 1; \
	else \
		grep FAIL $(CHECK_WORK)/design_slvt_swapped.log; \
	fi

# The same checks on the routed layout, with its extracted wires
checks-final: $(LAYOUT_STAGE)
	$(MAKE) check-design DESIGN_STAGE=$(LAYOUT_STAGE) DESIGN_ODB=$(LAYOUT_RESULTS)/6_final.odb \
		DESIGN_SPEF=$(LAYOUT_SPEF) CHECK_WORK=build/checks-final
	$(MAKE) check-scan-shift SCAN_STAGE=$(LAYOUT_STAGE) SCAN_ODB=$(LAYOUT_RESULTS)/6_final.odb CHECK_WORK=build/checks-final
