# ============================================================================
# bench_sim.mk  Poppy options for the top-level testbench
# ============================================================================

BENCH_SIM_SEED   ?= 1
BENCH_SIM_FLAGS  ?= --top $(BENCH_TOP) --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --seed $(BENCH_SIM_SEED)
BENCH_SIM_RANDOM ?= --two-state=random:$(BENCH_SIM_SEED) --two-state-module zaratite
