# ============================================================================
# tools.mk  Command lines of the four design tools
# ============================================================================

# Synthesis: gatesyn runs tools/synth.tcl. Arguments: output folder, SDC and
# RTL files; NUM_THREADS comes from the environment.
SYNTH   = gatesyn tools/synth.tcl

# Place and route: laypnr takes OpenROAD's command line and Tcl. Threads are
# pinned so that runs repeat.
PNR     = laypnr -exit -no_init -no_splash -threads $(NUM_THREADS)

# Simulation: poppy compiles and runs in one step, four-state.
SIM_RUN = poppy sim

# Equivalence: eqcheck takes a job file.
EQCHECK = eqcheck --config
