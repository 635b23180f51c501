# ============================================================================
# bench.mk  Build and run targets of the top-level testbench
# ============================================================================

# Runs start in the project root, where the bench finds tests/cases/.

ifndef SIM_RUN
-include tools/tools.mk
endif
-include tools/bench_sim.mk

# ----------------------------------------------------------------------------
# Sources
# ----------------------------------------------------------------------------

BENCH_DIR      ?= build/bench
BENCH_PERIOD   ?= 8.317
BENCH_THREADS  ?= 4
BENCH_TOP      := zaratite_tb
BENCH_FILES    := tb/zaratite_tb.sv
BENCH_RUNS     := tb/plusargs.txt
BENCH_RTL      := $(sort $(wildcard rtl/*.sv))

BENCH_SRAM     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
BENCH_MODELS   := $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(BENCH_SRAM)/RM_IHPSG13_2P_512x32_c2_bm_bist.v \
                  $(BENCH_SRAM)/RM_IHPSG13_1P_512x32_c2_bm_bist.v \
                  $(BENCH_SRAM)/RM_IHPSG13_1P_512x64_c2_bm_bist.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

# The kit models take their functional form without timing checks.
BENCH_VERILATOR := verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                   -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= --top-module $(BENCH_TOP) -j $(BENCH_THREADS)

# ----------------------------------------------------------------------------
# Verilator builds
# ----------------------------------------------------------------------------
# A -G option reaches only the top module, which is the bench, so the build
# at the other window depth compiles a copy of the top RTL file with its
# default changed.

BENCH_ALT_DEPTH := 8
BENCH_BIN       := $(BENCH_DIR)/main/V$(BENCH_TOP)
BENCH_BIN_ALT   := $(BENCH_DIR)/alt/V$(BENCH_TOP)
BENCH_TOP_ALT   := $(BENCH_DIR)/alt/rtl/zaratite.sv
BENCH_RTL_ALT   := $(filter-out rtl/zaratite.sv,$(BENCH_RTL)) $(BENCH_TOP_ALT)

.PHONY: bench-build bench-run bench-all bench-workload bench-alt bench-alt-all \
        bench-sim bench-sim-all bench-sim-random bench-clean

bench-build: $(BENCH_BIN)

$(BENCH_BIN): $(BENCH_RTL) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --Mdir $(@D)/obj -o ../$(@F) $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	    || { tail -n 40 $(@D)/build.log; exit 1; }

$(BENCH_TOP_ALT): rtl/zaratite.sv
	@mkdir -p $(@D)
	sed -E 's/(parameter[[:space:]]+(int[[:space:]]+)?WINDOW_DEPTH[[:space:]]*=[[:space:]]*)[0-9]+/\1$(BENCH_ALT_DEPTH)/' $< > $@
	@grep -Eq 'WINDOW_DEPTH[[:space:]]*=[[:space:]]*$(BENCH_ALT_DEPTH)\b' $@ || { echo "WINDOW_DEPTH default not found in $<"; exit 1; }

$(BENCH_BIN_ALT): $(BENCH_RTL_ALT) $(BENCH_FILES)
	@mkdir -p $(@D)
	$(BENCH_VERILATOR) --Mdir $(@D)/obj -o ../$(@F) $(BENCH_MODELS) $(BENCH_RTL_ALT) $(BENCH_FILES) > $(@D)/build.log 2>&1 \
	    || { tail -n 40 $(@D)/build.log; exit 1; }

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------
# Each line of plusargs.txt is one run. The table of results, with the wall
# time of each run, goes to runs.txt beside the logs.

define bench_runs
	@mkdir -p $(2)/logs
	@failed=0; : > $(2)/runs.txt; \
	while IFS= read -r arguments; do \
	  [ -z "$$arguments" ] && continue; \
	  name=$$(echo "$$arguments" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  start=$$(date +%s.%N); \
	  $(1) $$arguments $(3) +period_ns=$(BENCH_PERIOD) < /dev/null > $(2)/logs/$$name.log 2>&1; \
	  code=$$?; \
	  finish=$$(date +%s.%N); \
	  last=$$(grep -v '^- \|^FIGURE ' $(2)/logs/$$name.log | tail -n 1); \
	  result=FAIL; \
	  if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL\|%Error' $(2)/logs/$$name.log; then \
	    result=PASS; \
	  else \
	    failed=1; \
	  fi; \
	  figure=$$(grep -h '^FIGURE' $(2)/logs/$$name.log | tr '\n' ' '); \
	  printf '%-28s %-4s %7.2f s  %s\n' "$$name" "$$result" $$(awk "BEGIN { print $$finish - $$start }") "$$figure" \
	    | tee -a $(2)/runs.txt; \
	done < $(BENCH_RUNS); \
	exit $$failed
endef

# One run: make -f tb/bench.mk bench-run RUN="+test=random +seed=2"
RUN ?= +test=workload

bench-run: $(BENCH_BIN)
	$(BENCH_BIN) $(RUN) +period_ns=$(BENCH_PERIOD)

bench-all: $(BENCH_BIN)
	$(call bench_runs,$(BENCH_BIN),$(BENCH_DIR)/main,)

bench-workload: $(BENCH_BIN)
	$(BENCH_BIN) +test=workload +period_ns=$(BENCH_PERIOD)

bench-alt: $(BENCH_BIN_ALT)
	$(BENCH_BIN_ALT) +test=workload +depth=$(BENCH_ALT_DEPTH) +period_ns=$(BENCH_PERIOD)

bench-alt-all: $(BENCH_BIN_ALT)
	$(call bench_runs,$(BENCH_BIN_ALT),$(BENCH_DIR)/alt,+depth=$(BENCH_ALT_DEPTH))

# ----------------------------------------------------------------------------
# Simulator runs
# ----------------------------------------------------------------------------
# The simulator compiles and runs in one step. BENCH_SIM_FLAGS and
# BENCH_SIM_RANDOM come from the tool options file.

BENCH_SIM_SOURCES := $(BENCH_MODELS) $(BENCH_RTL) $(BENCH_FILES)

bench-sim:
	$(SIM_RUN) $(BENCH_SIM_FLAGS) $(BENCH_SIM_SOURCES) $(RUN) +period_ns=$(BENCH_PERIOD)

bench-sim-all:
	$(call bench_runs,$(SIM_RUN) $(BENCH_SIM_FLAGS) $(BENCH_SIM_SOURCES),$(BENCH_DIR)/sim,)

# Design flops and memories start from random two-state values
bench-sim-random:
	$(SIM_RUN) $(BENCH_SIM_FLAGS) $(BENCH_SIM_RANDOM) $(BENCH_SIM_SOURCES) +test=both_resets +period_ns=$(BENCH_PERIOD)

bench-clean:
	rm -rf $(BENCH_DIR)
