# ============================================================================
# fast.mk  The faster grade: release 1.1's function closed at 7.561 ns
# ============================================================================

# The faster grade is a new layout of the release 1.1 sources with the
# reset handling of reset/rtl.patch, in the same outline and pins. Its
# synthesis and layout run the stage scripts of the standard grade in a make
# of their own, with the grade's constraints, the cell Liberty that sign-off
# times with, and the grade's own flow steps in fast/steps. Releases 1.0 and
# 1.1 are built as before.

FAST_DIR      := build/fast
FAST_SRC      := $(FAST_DIR)/src
FAST_STAMPS   := $(FAST_DIR)/stamps
FAST_PATCH    := reset/rtl.patch
FAST_FUNC_SDC := constraints/zaratite_fast_func.sdc
FAST_FLOW_SDC := constraints/zaratite_fast_flow.sdc
FAST_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
FAST_STEPS    := fast/steps
FAST_PINS     := $(ECO_HANDOFF)/zaratite.lef
FAST_INPUTS   := $(sort $(wildcard $(FAST_STEPS)/*.tcl)) flow/fanout_tree.tcl eco/free_space.tcl eco/spares.tcl $(FAST_PINS)
FAST_DB       := $(FAST_DIR)/final.odb
FAST_HANDOFF  := $(FAST_DIR)/handoff

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(FAST_STAMPS)/source.md5: $(ECO_SRC)/patched $(FAST_PATCH) FORCE
	@mkdir -p $(FAST_STAMPS)
	@md5sum $(sort $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*)) $(FAST_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(FAST_SRC)/patched: $(FAST_STAMPS)/source.md5
	@rm -rf $(FAST_SRC)
	@mkdir -p $(FAST_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(FAST_SRC)/
	patch -p1 -E --no-backup-if-mismatch -d $(FAST_SRC) < $(FAST_PATCH)
	@touch $@

.PHONY: fast-source

fast-source: $(FAST_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------

# The pins are those of the 1.1 abstract.
FAST_MAKE = FLOW_PIN_REFERENCE=$(FAST_PINS) $(MAKE) --no-print-directory -o $(FAST_PINS) \
    FLOW_DIR=$(FAST_DIR) \
    RTL_FILES="$$(ls $(FAST_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
    SYNTH_SDC=$(FAST_FUNC_SDC) \
    FLOW_SDC=$(FAST_FLOW_SDC) \
    MODE_SDCS="$(FAST_FUNC_SDC) constraints/zaratite_shift.sdc" \
    CELL_LIBERTY_DIR=$(FAST_LIBERTY) \
    FLOW_GRADE_STEPS=$(FAST_STEPS) \
    GRADE_INPUTS="$(FAST_INPUTS)"

.PHONY: fast-synth fast-place fast-route fast-finish fast-layout

fast-synth: $(FAST_SRC)/patched $(FAST_PINS)
	$(FAST_MAKE) synth

fast-place: $(FAST_SRC)/patched $(FAST_PINS)
	$(FAST_MAKE) place

fast-route: $(FAST_SRC)/patched $(FAST_PINS)
	$(FAST_MAKE) route

fast-finish: $(FAST_SRC)/patched $(FAST_PINS)
	$(FAST_MAKE) finish

fast-layout: $(FAST_SRC)/patched $(FAST_PINS)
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

# ----------------------------------------------------------------------------
# Own checks of the faster grade
# ----------------------------------------------------------------------------

# The run that the faster grade's tables name, and its sign-off folder
FAST_RUN       ?= run 37
FAST_SIGNOFF   := build/signoff/fast
FAST_CHECKS    := build/checks/fast
FAST_MANIFEST  := doc/generated/manifest_fast.rst

# The spare groups that the specification gives for this grade (section 16.5)
FAST_SPARE_GROUPS := 59

.PHONY: fast-final-checks fast-manifest fast-manifest-check fast-tables

# Fit latency, fanout, floorplan and scan, reset X check, scan shift through
# every chain, clock gating, the view read-back, the revision ties and
# spares, the pins against release 1.1, and the worst-path table against
# sign-off, all on the routed faster grade.
fast-final-checks: fast-layout
	FANOUT_DB=$(FAST_DB) $(PNR) scripts/fanout_check.tcl
	python3 scripts/fit_latency.py $(FAST_DIR)/final.v --limit 20
	python3 scripts/check_floorplan.py --def $(FAST_DIR)/final.def --flow flow --spares 'spare_*'
	$(MAKE) reset_xcheck RESET_XCHECK_NETLIST=$(FAST_DIR)/final.v RESET_XCHECK_DIR=$(FAST_CHECKS)/reset_xcheck
	$(MAKE) scan_shift SCAN_SHIFT_DATABASE=$(FAST_DB) SCAN_SHIFT_CHAINS=$(FAST_DIR)/05_scan_chains.txt \
	    SCAN_SHIFT_DIR=$(FAST_CHECKS)/scan_shift
	$(MAKE) check_gating GATING_NETLIST=$(FAST_DIR)/final.v GATING_DIR=$(FAST_CHECKS)/check_gating GATING_SPARES='spare_*'
	$(MAKE) view-agreement $(FAST_AGREEMENT) AGREEMENT_TABLE=$(FAST_CHECKS)/view_agreement/view_agreement.rst
	$(MAKE) check_views $(FAST_READBACK) VIEWS_TABLE=$(FAST_CHECKS)/liberty_timing.rst
	python3 eco/check_eco_cells.py --def $(FAST_DIR)/final.def --groups $(FAST_SPARE_GROUPS)
	python3 scripts/compare_pins.py $(ECO_HANDOFF)/zaratite.lef $(FAST_HANDOFF)/zaratite.lef
	$(MAKE) worst-paths WORST_PATHS_RUN="$(FAST_RUN)" WORST_PATHS_FLOW=$(FAST_DIR) WORST_PATHS_SIGNOFF=$(FAST_SIGNOFF) \
	    WORST_PATHS_DIR=$(FAST_CHECKS)/worst_paths WORST_PATHS_RST=$(FAST_CHECKS)/worst_paths.rst \
	    WORST_PATHS_FUNC_SDC=$(FAST_FUNC_SDC)

# The views' port slacks against sign-off's timing of the same layout, and
# the read-back, whose budgets count from the reference registers that the
# agreement's timing of the layout found
FAST_AGREEMENT = AGREEMENT_FLOW=$(FAST_DIR) AGREEMENT_SIGNOFF=$(FAST_SIGNOFF) AGREEMENT_VIEWS=$(FAST_HANDOFF) \
                 AGREEMENT_SDC=$(FAST_FUNC_SDC) AGREEMENT_RUN="$(FAST_RUN)" AGREEMENT_DIR=$(FAST_CHECKS)/view_agreement
FAST_READBACK  = VIEWS_DIR=$(FAST_HANDOFF) VIEWS_SDC=$(FAST_FUNC_SDC) VIEWS_CELL_LIBERTY=$(FAST_LIBERTY) VIEWS_BUILD= \
                 VIEWS_REFERENCE=$(FAST_CHECKS)/view_agreement VIEWS_WORK=$(FAST_CHECKS)/check_views VIEWS_RUN="$(FAST_RUN)"

# The faster grade's views are listed in a manifest of their own, against
# those of release 1.1.
fast-manifest: fast-layout eco-handoff scripts/manifest.py
	python3 scripts/manifest.py --dir $(FAST_HANDOFF) --out $(FAST_MANIFEST) --run "$(FAST_RUN)" \
	    --previous $(ECO_MANIFEST) --previous-name "1.1" --previous-lef $(ECO_HANDOFF)/zaratite.lef

fast-manifest-check: fast-layout eco-handoff scripts/manifest.py
	@mkdir -p $(FAST_CHECKS)
	@python3 scripts/manifest.py --dir $(FAST_HANDOFF) --out $(FAST_CHECKS)/manifest_fast.rst --run "$(FAST_RUN)" \
	    --previous $(ECO_MANIFEST) --previous-name "1.1" --previous-lef $(ECO_HANDOFF)/zaratite.lef
	@diff $(FAST_MANIFEST) $(FAST_CHECKS)/manifest_fast.rst \
	    || { echo "fast-manifest-check: the faster grade's views differ from $(FAST_MANIFEST)"; exit 1; }
	@echo "fast-manifest-check: the faster grade's views match $(FAST_MANIFEST)"

# The faster grade's tables in the documents, from its sign-off run
fast-tables: fast-manifest
	python3 eco/check_eco_cells.py --def $(FAST_DIR)/final.def --groups $(FAST_SPARE_GROUPS) \
	    --table doc/generated/spare_groups_fast.rst --run "$(FAST_RUN)"
	$(MAKE) worst-paths WORST_PATHS_RUN="$(FAST_RUN)" WORST_PATHS_FLOW=$(FAST_DIR) WORST_PATHS_SIGNOFF=$(FAST_SIGNOFF) \
	    WORST_PATHS_DIR=$(FAST_CHECKS)/worst_paths WORST_PATHS_RST=runs/worst_paths_fast.rst \
	    WORST_PATHS_FUNC_SDC=$(FAST_FUNC_SDC)
	$(MAKE) view-agreement $(FAST_AGREEMENT) AGREEMENT_TABLE=doc/generated/view_agreement_fast.rst
	$(MAKE) check_views $(FAST_READBACK) VIEWS_TABLE=doc/generated/liberty_timing_fast.rst

# ----------------------------------------------------------------------------
# Continuous integration of the faster grade
# ----------------------------------------------------------------------------

# As for the standard grade: the command's source checks, the flow through
# detailed placement with the floorplan, scan, fanout, latency and gating
# checks, the early sign-off on the placed design, and equivalence of the
# stitched netlist with the RTL.
.PHONY: signoff-quick-fast signoff-early-fast fast-ci-checks

# The faster grade's RTL differs from release 1.1's in its reset handling,
# so CI runs its bench. Its coverage and mutants run in the full sign-off.
signoff-quick-fast: $(FAST_SRC)/patched
	signoff run signoff/zaratite_fast.toml --only lock,design,bench --out $(SIGNOFF_DIR)/quick_fast

signoff-early-fast: fast-place
	signoff run signoff/zaratite_fast.toml --early $(FAST_DIR)/06_detail_place.def --out $(SIGNOFF_DIR)/early_fast

fast-ci-checks: fast-place
	$(FAST_MAKE) check_floorplan check_fanout fit_latency check_gating_synth \
	    equivalence EQUIVALENCE_DIR=$(FAST_DIR)/equivalence

# ----------------------------------------------------------------------------
# Bad inputs of the faster grade's own checks
# ----------------------------------------------------------------------------

# A copy of the faster grade's abstract with track_data[10] moved by one
# track, and one with two pins swapped in order, must each fail the pin
# comparison with release 1.1.
.PHONY: fast-checks_bad

fast-checks_bad: fast-layout
	@mkdir -p $(FAST_CHECKS)/bad
	@awk '/PIN track_data\[10\]/ { moving = 1 } moving && /^[ \t]*RECT / { $$3 = sprintf("%.2f", $$3 + 0.84); $$5 = sprintf("%.2f", $$5 + 0.84); moving = 0 } { print }' \
	    $(FAST_HANDOFF)/zaratite.lef > $(FAST_CHECKS)/bad/moved_pin.lef
	@if python3 scripts/compare_pins.py $(ECO_HANDOFF)/zaratite.lef $(FAST_CHECKS)/bad/moved_pin.lef > $(FAST_CHECKS)/bad/moved_pin.log; then \
	    echo "fast-checks_bad: the moved pin passed"; exit 1; fi
	@grep -m1 "pin track_data\[10\]: shapes" $(FAST_CHECKS)/bad/moved_pin.log
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    first = re.search(r"  PIN aclk\n.*?  END aclk\n", text, re.S); second = re.search(r"  PIN aresetn\n.*?  END aresetn\n", text, re.S); \
	    a, b = sorted([first, second], key=lambda m: m.start()); \
	    sys.stdout.write(text[:a.start()] + b.group(0) + text[a.end():b.start()] + a.group(0) + text[b.end():])' \
	    $(FAST_HANDOFF)/zaratite.lef > $(FAST_CHECKS)/bad/swapped_pins.lef
	@if python3 scripts/compare_pins.py $(ECO_HANDOFF)/zaratite.lef $(FAST_CHECKS)/bad/swapped_pins.lef > $(FAST_CHECKS)/bad/swapped_pins.log; then \
	    echo "fast-checks_bad: the swapped pins passed"; exit 1; fi
	@grep -m1 "pin order differs" $(FAST_CHECKS)/bad/swapped_pins.log
	$(MAKE) view-agreement_bad $(FAST_AGREEMENT)
	$(FAST_MAKE) check_views_bad $(FAST_READBACK)
	@echo "fast-checks_bad: the moved pin, the swapped pin order, the optimistic view and the bad views of the read-back were refused"

# ----------------------------------------------------------------------------
# Picture of the faster grade
# ----------------------------------------------------------------------------

.PHONY: fast-picture

fast-picture: fast-layout flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FAST_DIR)/final.def PICTURE_PNG=doc/layout_fast.png PICTURE_WIDTH=640 \
	    openroad -exit -no_init flow/final_picture.tcl > $(FAST_DIR)/readme_picture.log 2>&1

# ----------------------------------------------------------------------------
# Kit's extra DRC rules
# ----------------------------------------------------------------------------

# Sign-off's drc with the kit's extra rules, once on the faster grade's final
# GDS. It runs on one core for most of an hour, so it runs by hand and
# outside CI.
.PHONY: fast-drc-extra

fast-drc-extra: fast-layout
	signoff run signoff/zaratite_fast_extra_rules.toml --only drc --out $(SIGNOFF_DIR)/fast_extra_rules
