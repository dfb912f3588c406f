# Updraft-BGS
.DEFAULT_GOAL := flow

include flow/flow.mk
include scripts/checks.mk

.PHONY: ci check clean_flow

# The test command of CI
ci:
	scripts/ci.sh

# The project's own checks and their bad cases
check: check_floorplan check_floorplan_bad check_four_state check_four_state_bad \
       check_clock_report_bad check_scan_shift_bad

clean_flow:
	rm -rf $(FLOW_BUILD)
