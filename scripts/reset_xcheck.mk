# ============================================================================
# reset_xcheck.mk  Unknown control outputs of a netlist after reset
# ============================================================================

ifndef NETLIST
include flow/flow.mk
endif
ifndef BENCH_MODELS
include tb/bench.mk
endif
ifndef netlist_sim
include tools/netlist_sim.mk
endif

.PHONY: reset_xcheck reset_xcheck_bad

RESET_XCHECK_DIR     ?= build/checks/reset_xcheck
RESET_XCHECK_NETLIST ?= $(NETLIST)

# $(call reset_xcheck_run,NETLIST,NAME): exit status in RESET_XCHECK_DIR/NAME.status
define reset_xcheck_run
	@mkdir -p $(RESET_XCHECK_DIR)
	@start=$$(date +%s); \
	$(call netlist_sim,reset_xcheck,$(BENCH_MODELS) $(1) tb/reset_xcheck.sv) \
	    > $(RESET_XCHECK_DIR)/$(2).log 2>&1; \
	echo $$? > $(RESET_XCHECK_DIR)/$(2).status; \
	grep -h "RESET XCHECK\|unknown in" $(RESET_XCHECK_DIR)/$(2).log | head -24; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

reset_xcheck: $(RESET_XCHECK_NETLIST) tb/reset_xcheck.sv
	$(call reset_xcheck_run,$(RESET_XCHECK_NETLIST),reset_xcheck)
	@test "$$(cat $(RESET_XCHECK_DIR)/reset_xcheck.status)" = 0
	@grep -q "RESET XCHECK PASS" $(RESET_XCHECK_DIR)/reset_xcheck.log

# A copy of the netlist with rst_n cut from every pin it drives must fail.
reset_xcheck_bad: $(RESET_XCHECK_NETLIST) tb/reset_xcheck.sv
	@mkdir -p $(RESET_XCHECK_DIR)
	@sed -E "s/\(\s*rst_n\s*\)/(1'b1)/g" $(RESET_XCHECK_NETLIST) > $(RESET_XCHECK_DIR)/rst_n_cut.v
	$(call reset_xcheck_run,$(RESET_XCHECK_DIR)/rst_n_cut.v,reset_xcheck_bad)
	@! test "$$(cat $(RESET_XCHECK_DIR)/reset_xcheck_bad.status)" = 0
	@grep -q "RESET XCHECK FAIL" $(RESET_XCHECK_DIR)/reset_xcheck_bad.log
	@echo "reset_xcheck_bad: failed on the cut reset, as it must"
