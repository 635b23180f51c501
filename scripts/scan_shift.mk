# ============================================================================
# scan_shift.mk  Shift simulation through every scan chain
# ============================================================================

ifndef DATABASE_scan_stitch
include flow/flow.mk
endif
ifndef BENCH_MODELS
include tb/bench.mk
endif
ifndef netlist_sim
include tools/netlist_sim.mk
endif

.PHONY: scan_shift scan_shift_bad

SCAN_SHIFT_DIR      ?= build/checks/scan_shift
SCAN_SHIFT_DATABASE ?= $(DATABASE_scan_stitch)
SCAN_SHIFT_CHAINS   ?= $(FLOW_DIR)/05_scan_chains.txt
SCAN_SHIFT_NETLIST   = $(SCAN_SHIFT_DIR)/$(notdir $(SCAN_SHIFT_DATABASE:.odb=.v))

$(SCAN_SHIFT_NETLIST): $(SCAN_SHIFT_DATABASE) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DATABASE=$< NETLIST_VERILOG=$@ $(PNR) scripts/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# $(call scan_shift_run,NETLIST,NAME): chain lengths from the flow's chain
# list, exit status in SCAN_SHIFT_DIR/NAME.status
define scan_shift_run
	@start=$$(date +%s); \
	lengths=$$(awk '{ count[$$1]++ } END { for (chain = 0; chain < 8; chain++) printf "+length%d=%d ", chain, count[chain] }' \
	    $(SCAN_SHIFT_CHAINS)); \
	$(call netlist_sim,scan_shift_tb,$(BENCH_MODELS) $(1) tb/scan_shift_tb.sv $$lengths) \
	    > $(SCAN_SHIFT_DIR)/$(2).log 2>&1; \
	echo $$? > $(SCAN_SHIFT_DIR)/$(2).status; \
	grep -h "^chain\|SCAN SHIFT" $(SCAN_SHIFT_DIR)/$(2).log | head -16; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

scan_shift: $(SCAN_SHIFT_NETLIST) tb/scan_shift_tb.sv
	$(call scan_shift_run,$(SCAN_SHIFT_NETLIST),scan_shift)
	@test "$$(cat $(SCAN_SHIFT_DIR)/scan_shift.status)" = 0
	@grep -q "SCAN SHIFT PASS" $(SCAN_SHIFT_DIR)/scan_shift.log

# A copy of the netlist with scan_in[3] cut must fail on chain 3.
scan_shift_bad: $(SCAN_SHIFT_NETLIST) tb/scan_shift_tb.sv
	@sed -E "s/\(\s*scan_in\[3\]\s*\)/(1'b0)/g" $(SCAN_SHIFT_NETLIST) > $(SCAN_SHIFT_DIR)/scan_in_3_cut.v
	$(call scan_shift_run,$(SCAN_SHIFT_DIR)/scan_in_3_cut.v,scan_shift_bad)
	@! test "$$(cat $(SCAN_SHIFT_DIR)/scan_shift_bad.status)" = 0
	@grep -q "SCAN SHIFT FAIL: 1 of 8" $(SCAN_SHIFT_DIR)/scan_shift_bad.log
	@echo "scan_shift_bad: failed on the cut chain, as it must"
