# ============================================================================
# fast.mk  The faster grade: release 1.1's function closed at 7.561 ns
# ============================================================================

# The faster grade is a new layout of the release 1.1 sources, with the same
# outline and pins. Its synthesis and layout run the stage scripts of the
# standard grade in a make of their own, with the grade's constraints, the
# cell Liberty that sign-off times with, and the grade's own flow steps in
# fast/steps. Releases 1.0 and 1.1 are built as before.

FAST_DIR      := build/fast
FAST_FUNC_SDC := constraints/zaratite_fast_func.sdc
FAST_FLOW_SDC := constraints/zaratite_fast_flow.sdc
FAST_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FAST_STEPS    := fast/steps
FAST_INPUTS   := $(sort $(wildcard $(FAST_STEPS)/*.tcl)) flow/fanout_tree.tcl eco/free_space.tcl eco/spares.tcl
FAST_DB       := $(FAST_DIR)/final.odb
FAST_HANDOFF  := $(FAST_DIR)/handoff

# The RTL is release 1.1's, as make writes it for the ECO.
FAST_MAKE = $(MAKE) --no-print-directory \
    FLOW_DIR=$(FAST_DIR) \
    RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
    SYNTH_SDC=$(FAST_FUNC_SDC) \
    FLOW_SDC=$(FAST_FLOW_SDC) \
    MODE_SDCS="$(FAST_FUNC_SDC) constraints/zaratite_shift.sdc" \
    CELL_LIBERTY_DIR=$(FAST_LIBERTY) \
    FLOW_GRADE_STEPS=$(FAST_STEPS) \
    GRADE_INPUTS="$(FAST_INPUTS)"

.PHONY: fast-synth fast-place fast-route fast-finish fast-layout

fast-synth: $(ECO_SRC)/patched
	$(FAST_MAKE) synth

fast-place: $(ECO_SRC)/patched
	$(FAST_MAKE) place

fast-route: $(ECO_SRC)/patched
	$(FAST_MAKE) route

fast-finish: $(ECO_SRC)/patched
	$(FAST_MAKE) finish

fast-layout: $(ECO_SRC)/patched
	$(FAST_MAKE) layout
