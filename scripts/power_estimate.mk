# ============================================================================
# power_estimate.mk  Workload power of a placed or clock tree database
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

ESTIMATE_FLOW_DIR ?= $(LOW_POWER_DIR)
ESTIMATE_STAGE    ?= cts
ESTIMATE_RTL      ?= $(LOW_POWER_SRC)/rtl
ESTIMATE_BENCH    ?= $(LOW_POWER_SRC)/tb/zaratite_tb.sv
ESTIMATE_SDC      ?= constraints/zaratite_func.sdc
ESTIMATE_BEGIN_NS ?= 219303
ESTIMATE_END_NS   ?= 290446
ESTIMATE_FLOOR    ?= 99
ESTIMATE_THREADS  ?= 4
ESTIMATE_NAME     ?= $(notdir $(ESTIMATE_FLOW_DIR))_$(ESTIMATE_STAGE)

# Release 1.5 is laid out with the cell Liberty that sign-off times with
# and its own wire step; release 1.0 in build/flow with the kit's Liberty.
# Another layout names its own.
ESTIMATE_CELL_LIBERTY_DIR ?= $(if $(filter $(FLOW_DIR),$(ESTIMATE_FLOW_DIR)),,$(FAST_LIBERTY))
ESTIMATE_GRADE_STEPS      ?= $(if $(filter $(LOW_POWER_DIR),$(ESTIMATE_FLOW_DIR)),$(LOW_POWER_STEPS))

ESTIMATE_DATABASE_global_place := 04_global_place.odb
ESTIMATE_DATABASE_scan_stitch  := 05_scan_stitch.odb
ESTIMATE_DATABASE_detail_place := 06_detail_place.odb
ESTIMATE_DATABASE_cts          := 07_cts.odb

ESTIMATE_ROOT      := build/checks/power_estimate
ESTIMATE_DIR       := $(ESTIMATE_ROOT)/$(ESTIMATE_NAME)
ESTIMATE_DB        := $(ESTIMATE_FLOW_DIR)/$(ESTIMATE_DATABASE_$(ESTIMATE_STAGE))
ESTIMATE_SCOPE     := zaratite_tb.dut
ESTIMATE_BIND      := scripts/power_activity.sv
ESTIMATE_RTL_FILES  = $(sort $(wildcard $(ESTIMATE_RTL)/*.sv))

# The bench and its dumps depend on the sources alone, so every stage and
# layout of one release shares them.
ESTIMATE_SOURCE    := $(subst /,_,$(patsubst %/,%,$(ESTIMATE_RTL)))
ESTIMATE_SIM_DIR   := $(ESTIMATE_ROOT)/sim_$(ESTIMATE_SOURCE)
ESTIMATE_BENCH_BIN := $(ESTIMATE_SIM_DIR)/bench/main/Vzaratite_tb
ESTIMATE_WINDOW    := $(ESTIMATE_SIM_DIR)/window_$(ESTIMATE_BEGIN_NS)_$(ESTIMATE_END_NS)

.PHONY: power-estimate power-estimate_bad

# ----------------------------------------------------------------------------
# Workload dump
# ----------------------------------------------------------------------------

# The locked bench is built with the window's dump bound beside it and the
# simulator's value dump turned on.
$(ESTIMATE_BENCH_BIN): $(ESTIMATE_RTL_FILES) $(ESTIMATE_BENCH) $(ESTIMATE_BIND)
	@test -n "$(ESTIMATE_RTL_FILES)" || { echo "power-estimate: no RTL in $(ESTIMATE_RTL)"; exit 1; }
	@mkdir -p $(ESTIMATE_SIM_DIR)
	$(MAKE) -s -f tb/bench.mk bench-build BENCH_DIR=$(ESTIMATE_SIM_DIR)/bench \
	    BENCH_RTL="$(ESTIMATE_RTL_FILES)" BENCH_FILES="$(ESTIMATE_BENCH) $(ESTIMATE_BIND)" \
	    BENCH_VERILATOR="$(BENCH_VERILATOR) --trace"

# Runs that share a dump may start together, so each writes a file of its
# own and renames it when it is complete.
$(ESTIMATE_WINDOW).vcd: $(ESTIMATE_BENCH_BIN)
	@part=$@.$$$$.part; log=$(ESTIMATE_WINDOW).$$$$.log; \
	$(ESTIMATE_BENCH_BIN) +test=workload +period_ns=$(BENCH_PERIOD) +activity_file=$$part \
	    +activity_begin_ns=$(ESTIMATE_BEGIN_NS) +activity_end_ns=$(ESTIMATE_END_NS) < /dev/null > $$log 2>&1; \
	status=$$?; \
	mv $$log $(ESTIMATE_WINDOW).log; \
	if [ $$status -ne 0 ] || ! grep -qx 'BENCH PASS' $(ESTIMATE_WINDOW).log; then \
	    rm -f $$part; tail -n 20 $(ESTIMATE_WINDOW).log; echo "power-estimate: the workload did not pass"; exit 1; fi; \
	if ! grep -q '^activity: window closed' $(ESTIMATE_WINDOW).log; then \
	    rm -f $$part; echo "power-estimate: the run ended before the window closed at $(ESTIMATE_END_NS) ns"; exit 1; fi; \
	grep '^workload:\|^activity:' $(ESTIMATE_WINDOW).log; \
	mv $$part $@

$(ESTIMATE_WINDOW)_bits.vcd: $(ESTIMATE_WINDOW).vcd scripts/power_activity.py
	@part=$@.$$$$.part; \
	python3 scripts/power_activity.py --dump $< --scope $(ESTIMATE_SCOPE) \
	    --begin-ns $(ESTIMATE_BEGIN_NS) --end-ns $(ESTIMATE_END_NS) --out $$part || { rm -f $$part; exit 1; }; \
	mv $$part $@

# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

power-estimate: $(ESTIMATE_WINDOW)_bits.vcd
	@test -f $(ESTIMATE_DB) || { echo "power-estimate: no database $(ESTIMATE_DB) for the stage $(ESTIMATE_STAGE)"; exit 1; }
	@mkdir -p $(ESTIMATE_DIR)
	@echo "power-estimate: $(ESTIMATE_DB) with $(notdir $<)"
	@start=$$(date +%s); \
	ESTIMATE_DB=$(ESTIMATE_DB) ESTIMATE_ACTIVITY=$< ESTIMATE_REPORT=$(ESTIMATE_DIR)/report.txt \
	ESTIMATE_SCOPE=$(subst .,/,$(ESTIMATE_SCOPE)) ESTIMATE_BEGIN_NS=$(ESTIMATE_BEGIN_NS) ESTIMATE_END_NS=$(ESTIMATE_END_NS) \
	ESTIMATE_CLOCK_TREE=$(if $(filter cts,$(ESTIMATE_STAGE)),1,0) ESTIMATE_SDC=$(ESTIMATE_SDC) \
	ESTIMATE_FLOOR=$(ESTIMATE_FLOOR) ESTIMATE_THREADS=$(ESTIMATE_THREADS) \
	CELL_LIBERTY_DIR=$(ESTIMATE_CELL_LIBERTY_DIR) FLOW_GRADE_STEPS=$(ESTIMATE_GRADE_STEPS) \
	    $(PNR) scripts/power_estimate.tcl > $(ESTIMATE_DIR)/estimate.log 2>&1; \
	status=$$?; \
	echo "power-estimate: $$(( $$(date +%s) - start )) s" > $(ESTIMATE_DIR)/estimate.time; \
	if [ $$status -ne 0 ]; then tail -n 30 $(ESTIMATE_DIR)/estimate.log; exit 1; fi
	@grep '^PASS' $(ESTIMATE_DIR)/estimate.log

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# A window that ends after the workload run must stop the dump, and the
# conversion of a whole dump must refuse it too. Release 1.0's activity
# must fall below the floor on release 1.5's layout, whose held constant
# registers it does not name.
ESTIMATE_LATE_END_NS := 300000

power-estimate_bad: $(ESTIMATE_WINDOW).vcd
	@mkdir -p $(ESTIMATE_ROOT)/bad
	@if python3 scripts/power_activity.py --dump $(ESTIMATE_WINDOW).vcd --scope $(ESTIMATE_SCOPE) \
	    --begin-ns $(ESTIMATE_BEGIN_NS) --end-ns $(ESTIMATE_LATE_END_NS) --out $(ESTIMATE_ROOT)/bad/late_window_bits.vcd.$$$$ \
	    > $(ESTIMATE_ROOT)/bad/late_conversion.log 2>&1; then \
	    echo "power-estimate_bad: the conversion took a window past the dump"; exit 1; fi
	@grep -m1 "before the window's end" $(ESTIMATE_ROOT)/bad/late_conversion.log \
	    || { cat $(ESTIMATE_ROOT)/bad/late_conversion.log; echo "power-estimate_bad: the late conversion failed for another reason"; exit 1; }
	@rm -f $(ESTIMATE_ROOT)/bad/late_window_bits.vcd.*
	@if $(MAKE) -s power-estimate ESTIMATE_END_NS=$(ESTIMATE_LATE_END_NS) ESTIMATE_NAME=bad_late_window \
	    > $(ESTIMATE_ROOT)/bad/late_window.log 2>&1; then \
	    echo "power-estimate_bad: a window ending at $(ESTIMATE_LATE_END_NS) ns was accepted"; exit 1; fi
	@grep -m1 "the run ended before the window closed" $(ESTIMATE_ROOT)/bad/late_window.log \
	    || { tail -n 20 $(ESTIMATE_ROOT)/bad/late_window.log; echo "power-estimate_bad: the late window failed for another reason"; exit 1; }
	@if $(MAKE) -s power-estimate ESTIMATE_FLOW_DIR=$(LOW_POWER_DIR) ESTIMATE_STAGE=cts \
	    ESTIMATE_RTL=rtl ESTIMATE_BENCH=tb/zaratite_tb.sv ESTIMATE_NAME=bad_release_1_0_activity \
	    > $(ESTIMATE_ROOT)/bad/other_release.log 2>&1; then \
	    echo "power-estimate_bad: release 1.0's activity was accepted on release 1.5's layout"; exit 1; fi
	@grep -m1 "below the floor" $(ESTIMATE_ROOT)/bad/other_release.log \
	    || { tail -n 20 $(ESTIMATE_ROOT)/bad/other_release.log; echo "power-estimate_bad: the other release's activity failed for another reason"; exit 1; }
	@echo "power-estimate_bad: the late window, its conversion and release 1.0's activity on release 1.5's layout were refused"
