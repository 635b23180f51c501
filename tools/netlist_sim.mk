# ============================================================================
# netlist_sim.mk  Poppy command line for gate-level checks
# ============================================================================

ifndef SIM_RUN
include tools/tools.mk
endif

# $(call netlist_sim,TOP,FILES AND PLUSARGS): four states from an unknown
# start, with the kit's cell models in their functional form and their
# specify blocks left out.
netlist_sim = $(SIM_RUN) --top $(1) -nospecify --timescale 1ns/1ps -DFUNCTIONAL -DUNIT_DELAY= --seed 1 \
              --threads 4 --build-threads 4 $(2)
