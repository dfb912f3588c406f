# Updraft-BGS
.DEFAULT_GOAL := flow

include flow/flow.mk
include flow/views.mk
include scripts/checks.mk

.PHONY: ci check clean_flow signoff final_checks views publish_views

# The test command of CI
ci:
	scripts/ci.sh

# The project's own checks and their bad cases
check: check_floorplan check_floorplan_bad check_four_state check_four_state_bad \
       check_clock_report_bad check_scan_shift_bad check_eco_bad check_rtl_equiv check_rtl_equiv_bad

# Hand-off views of the routed block (flow/views.mk), on sign-off's own extraction of the layout
EXTRACT_OUT := build/signoff/extract

$(EXTRACT_OUT).done: $(RESULTS)/final.odb $(RESULTS)/final.gds
	@rm -rf $(EXTRACT_OUT) && mkdir -p $(dir $(EXTRACT_OUT))
	signoff run signoff/updraft_bgs.toml --only parasitics --out $(EXTRACT_OUT) > $(EXTRACT_OUT).log 2>&1 || \
	    { tail -n 20 $(EXTRACT_OUT).log; exit 1; }
	touch $@

views: $(EXTRACT_OUT).done
	$(MAKE) --no-print-directory handoff

# The LEF and Liberty abstracts are committed, and every whole sign-off run compares them with the build
publish_views: views
	mkdir -p views
	cp $(HANDOFF_OUT)/updraft_bgs.lef $(foreach c,$(HANDOFF_CORNERS),$(HANDOFF_OUT)/updraft_bgs_$(c).lib) views/

# Everything from a clean checkout to GDS and the views, then the whole sign-off and the own checks on the
# final layout. The run's status and each check's are printed at the end.
SIGNOFF_OUT := build/signoff/updraft_bgs
# Extra arguments of the whole run, for example SIGNOFF_ARGS="-j 14 --record"
SIGNOFF_ARGS ?=
SIGNOFF_SPEF := $(SIGNOFF_OUT)/parasitics

signoff: gds
	$(MAKE) --no-print-directory views
	@status=0; \
	signoff run signoff/updraft_bgs.toml $(SIGNOFF_ARGS) || status=1; \
	$(MAKE) --no-print-directory final_checks || status=1; \
	exit $$status

final_checks:
	@status=0; \
	SCAN_STITCHED=1 $(CHECK_FLOORPLAN) $(RESULTS)/final.odb flow/settings.tcl || status=1; \
	for corner in ss_100C_1v60 ff_n40C_1v95; do \
	    CLOCK_DB=$(RESULTS)/final.odb CLOCK_SPEF=$(SIGNOFF_SPEF)/$$corner.spef CLOCK_CORNER=$$corner \
	        CLOCK_OUT=$(CHECKS_BUILD)/clock_report/final_$$corner openroad -no_init -exit scripts/clock_report.tcl || status=1; \
	done; \
	scripts/scan_shift.sh $(RESULTS)/final.v || status=1; \
	scripts/four_state.sh $(RESULTS)/final.v || status=1; \
	exit $$status

clean_flow:
	rm -rf $(FLOW_BUILD)
