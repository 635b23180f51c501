# ============================================================================
# check_flow.mk  Constraint, macro and supply checks of the placed design
# ============================================================================

ifndef DATABASE_scan_stitch
include flow/flow.mk
endif

.PHONY: check_flow check_flow_bad

# The scan inputs stay open until the chains are stitched after global
# placement, so the check reads the stitched database, where they are not
# taken for unconstrained endpoints.
CHECK_FLOW_DIR      ?= build/checks/check_flow
CHECK_FLOW_DATABASE ?= $(DATABASE_scan_stitch)
CHECK_FLOW_SDC      ?= constraints/zaratite_func.sdc
CHECK_FLOW_BAD_SDC  := tests/cases/flow_bad/flow_bad.sdc

# $(call check_flow_run,SDC,NAME): exit status in CHECK_FLOW_DIR/NAME.status
define check_flow_run
	@mkdir -p $(CHECK_FLOW_DIR)
	@start=$$(date +%s); \
	CHECK_DATABASE=$(CHECK_FLOW_DATABASE) CHECK_SDC=$(1) CHECK_REPORT=$(CHECK_FLOW_DIR)/$(2).rpt \
	    $(PNR) scripts/check_flow.tcl > $(CHECK_FLOW_DIR)/$(2).log 2>&1; \
	echo $$? > $(CHECK_FLOW_DIR)/$(2).status; \
	cat $(CHECK_FLOW_DIR)/$(2).rpt 2> /dev/null || tail -20 $(CHECK_FLOW_DIR)/$(2).log; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

check_flow: $(CHECK_FLOW_DATABASE) scripts/check_flow.tcl
	$(call check_flow_run,$(CHECK_FLOW_SDC),check_flow)
	@test "$$(cat $(CHECK_FLOW_DIR)/check_flow.status)" = 0

# The bad constraints must fail on the name that matches nothing.
check_flow_bad: $(CHECK_FLOW_DATABASE) scripts/check_flow.tcl $(CHECK_FLOW_BAD_SDC)
	$(call check_flow_run,$(CHECK_FLOW_BAD_SDC),check_flow_bad)
	@test "$$(cat $(CHECK_FLOW_DIR)/check_flow_bad.status)" = 1
	@grep -q "stage_vaild_reg" $(CHECK_FLOW_DIR)/check_flow_bad.rpt
	@echo "check_flow_bad: failed on the bad constraints, as it must"
