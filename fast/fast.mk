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
FAST_PINS     := $(ECO_HANDOFF)/zaratite.lef
FAST_INPUTS   := $(sort $(wildcard $(FAST_STEPS)/*.tcl)) flow/fanout_tree.tcl eco/free_space.tcl eco/spares.tcl $(FAST_PINS)
FAST_DB       := $(FAST_DIR)/final.odb
FAST_HANDOFF  := $(FAST_DIR)/handoff

# The RTL is release 1.1's, as make writes it for the ECO, and the pins are
# those of the 1.1 abstract.
FAST_MAKE = FLOW_PIN_REFERENCE=$(FAST_PINS) $(MAKE) --no-print-directory -o $(FAST_PINS) \
    FLOW_DIR=$(FAST_DIR) \
    RTL_FILES="$$(ls $(ECO_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
    SYNTH_SDC=$(FAST_FUNC_SDC) \
    FLOW_SDC=$(FAST_FLOW_SDC) \
    MODE_SDCS="$(FAST_FUNC_SDC) constraints/zaratite_shift.sdc" \
    CELL_LIBERTY_DIR=$(FAST_LIBERTY) \
    FLOW_GRADE_STEPS=$(FAST_STEPS) \
    GRADE_INPUTS="$(FAST_INPUTS)"

.PHONY: fast-synth fast-place fast-route fast-finish fast-layout

fast-synth: $(ECO_SRC)/patched $(FAST_PINS)
	$(FAST_MAKE) synth

fast-place: $(ECO_SRC)/patched $(FAST_PINS)
	$(FAST_MAKE) place

fast-route: $(ECO_SRC)/patched $(FAST_PINS)
	$(FAST_MAKE) route

fast-finish: $(ECO_SRC)/patched $(FAST_PINS)
	$(FAST_MAKE) finish

fast-layout: $(ECO_SRC)/patched $(FAST_PINS)
	$(FAST_MAKE) layout

# ----------------------------------------------------------------------------
# Release 1.1's layout at the faster period
# ----------------------------------------------------------------------------

# Sign-off's slack check on the routed 1.1 layout with the faster grade's
# constraints, and the worst path of each group from its parasitics. Run by
# hand for the plan of the faster grade (runs/13_fast_baseline.rst).
FAST_BASELINE := build/signoff/fast_baseline

.PHONY: fast-baseline

fast-baseline: eco-layout
	-signoff run signoff/zaratite_fast_baseline.toml --only slack --out $(FAST_BASELINE)
	$(MAKE) worst-paths WORST_PATHS_RUN="run 13" WORST_PATHS_FLOW=$(ECO_DIR) WORST_PATHS_SIGNOFF=$(FAST_BASELINE) \
	    WORST_PATHS_DIR=build/checks/fast_baseline WORST_PATHS_RST=build/checks/fast_baseline/worst_paths.rst \
	    WORST_PATHS_FUNC_SDC=$(FAST_FUNC_SDC)
