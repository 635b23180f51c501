# ============================================================================
# compact.mk  Compact derivative with five 512x16 hit stores
# ============================================================================

# The derivative is release 1.1's function on five two-port 512x16 hit
# stores, laid out on an outline of its own at the standard grade's clock.
# Its RTL is a copy of the 1.1 sources with compact/rtl.patch and the reset
# handling of reset/rtl.patch applied, and its layout runs the stage scripts of the standard grade in a make of its
# own, with its own floorplan script, the cell Liberty that sign-off times
# with and the steps in compact/steps.

COMPACT_DIR      := build/compact
COMPACT_SRC      := $(COMPACT_DIR)/src
COMPACT_STAMPS   := $(COMPACT_DIR)/stamps
COMPACT_PATCH    := compact/rtl.patch reset/rtl.patch
COMPACT_STEPS    := compact/steps
COMPACT_FUNC_SDC := constraints/zaratite_func.sdc
COMPACT_LIBERTY  := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
COMPACT_PINS     := $(ECO_HANDOFF)/zaratite.lef
COMPACT_MASTERS  := RM_IHPSG13_2P_512x16_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist
COMPACT_INPUTS   := $(sort $(wildcard $(COMPACT_STEPS)/*.tcl)) $(sort $(wildcard fast/steps/*.tcl)) \
                    flow/fanout_tree.tcl eco/free_space.tcl eco/spares.tcl $(COMPACT_PINS)
COMPACT_DB       := $(COMPACT_DIR)/final.odb
COMPACT_REFERENCE := $(COMPACT_DIR)/reference_1_1.odb
COMPACT_HANDOFF  := $(COMPACT_DIR)/handoff

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

$(COMPACT_STAMPS)/source.md5: $(ECO_SRC)/patched $(COMPACT_PATCH) FORCE
	@mkdir -p $(COMPACT_STAMPS)
	@md5sum $(sort $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*)) $(COMPACT_PATCH) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The patch removes the 512x32 wrapper, which the derivative no longer uses.
$(COMPACT_SRC)/patched: $(COMPACT_STAMPS)/source.md5
	@rm -rf $(COMPACT_SRC)
	@mkdir -p $(COMPACT_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(COMPACT_SRC)/
	@for patch in $(COMPACT_PATCH); do \
	    patch -p1 -E --no-backup-if-mismatch -d $(COMPACT_SRC) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: compact-source

compact-source: $(COMPACT_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------

# The pins keep release 1.1's order and layers, which the floorplan reads
# from the 1.1 abstract.
COMPACT_MAKE = SRAM_MASTERS="$(COMPACT_MASTERS)" FLOW_PIN_REFERENCE=$(COMPACT_PINS) \
    $(MAKE) --no-print-directory -o $(COMPACT_PINS) \
    FLOW_DIR=$(COMPACT_DIR) \
    RTL_FILES="$$(ls $(COMPACT_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
    FLOORPLAN_SCRIPT=compact/floorplan.tcl \
    CELL_LIBERTY_DIR=$(COMPACT_LIBERTY) \
    FLOW_GRADE_STEPS=$(COMPACT_STEPS) \
    GRADE_INPUTS="$(COMPACT_INPUTS)"

.PHONY: compact-synth compact-floorplan compact-place compact-route compact-finish compact-layout

compact-synth: $(COMPACT_SRC)/patched
	$(COMPACT_MAKE) synth

compact-floorplan: $(COMPACT_SRC)/patched $(COMPACT_PINS)
	$(COMPACT_MAKE) floorplan

compact-place: $(COMPACT_SRC)/patched $(COMPACT_PINS) $(COMPACT_REFERENCE)
	$(COMPACT_MAKE) place

compact-route: $(COMPACT_SRC)/patched $(COMPACT_PINS)
	$(COMPACT_MAKE) route

compact-finish: $(COMPACT_SRC)/patched $(COMPACT_PINS)
	$(COMPACT_MAKE) finish

compact-layout: $(COMPACT_SRC)/patched $(COMPACT_PINS) $(COMPACT_REFERENCE)
	$(COMPACT_MAKE) layout

# ----------------------------------------------------------------------------
# Release 1.1 for the pin order check
# ----------------------------------------------------------------------------

$(COMPACT_REFERENCE): compact/reference_db.tcl $(ECO_FINAL_DB)
	@mkdir -p $(COMPACT_DIR)
	REFERENCE_DEF=$(ECO_DIR)/final.def REFERENCE_DB=$@ \
	    openroad -exit -no_init compact/reference_db.tcl > $(COMPACT_DIR)/reference_1_1.log 2>&1 \
	    || { tail -20 $(COMPACT_DIR)/reference_1_1.log; exit 1; }

# ----------------------------------------------------------------------------
# Own checks of the derivative
# ----------------------------------------------------------------------------

# The run that the derivative's tables name, and its sign-off folder
COMPACT_RUN      ?= run 38
COMPACT_SIGNOFF  := build/signoff/compact
COMPACT_CHECKS   := build/checks/compact
COMPACT_MANIFEST := doc/generated/manifest_compact.rst

# The spare groups that this layout's free area gives (specification,
# section 18.7)
COMPACT_SPARE_GROUPS := 48

# The simulations read the kit's models of the derivative's macros.
COMPACT_MODELS := $(BENCH_SRAM)/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v \
                  $(BENCH_SRAM)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
                  $(foreach master,$(COMPACT_MASTERS),$(BENCH_SRAM)/$(master).v) \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v \
                  $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v

COMPACT_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --flow flow --floorplan compact/floorplan.tcl \
    --stores RM_IHPSG13_2P_512x16_c2_bm_bist --arrangement rows

.PHONY: compact-final-checks compact-manifest compact-manifest-check compact-tables compact-picture

# Fit latency, fanout, floorplan and scan, reset X check, scan shift through
# every chain, clock gating, the view agreement and read-back, the revision
# ties and spares, the pin order against release 1.1, and the worst-path
# table against sign-off, all on the routed derivative.
compact-final-checks: compact-layout
	FANOUT_DB=$(COMPACT_DB) $(PNR) scripts/fanout_check.tcl
	SRAM_MASTERS="$(COMPACT_MASTERS)" python3 scripts/fit_latency.py $(COMPACT_DIR)/final.v --limit 20
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_DIR)/final.def --spares 'spare_*'
	$(MAKE) reset_xcheck RESET_XCHECK_NETLIST=$(COMPACT_DIR)/final.v RESET_XCHECK_DIR=$(COMPACT_CHECKS)/reset_xcheck \
	    BENCH_MODELS="$(COMPACT_MODELS)"
	$(MAKE) scan_shift SCAN_SHIFT_DATABASE=$(COMPACT_DB) SCAN_SHIFT_CHAINS=$(COMPACT_DIR)/05_scan_chains.txt \
	    SCAN_SHIFT_DIR=$(COMPACT_CHECKS)/scan_shift BENCH_MODELS="$(COMPACT_MODELS)"
	$(MAKE) check_gating GATING_NETLIST=$(COMPACT_DIR)/final.v GATING_DIR=$(COMPACT_CHECKS)/check_gating GATING_SPARES='spare_*'
	$(MAKE) view-agreement $(COMPACT_AGREEMENT) AGREEMENT_TABLE=$(COMPACT_CHECKS)/view_agreement/view_agreement.rst
	$(MAKE) check_views $(COMPACT_READBACK) VIEWS_TABLE=$(COMPACT_CHECKS)/liberty_timing.rst
	python3 eco/check_eco_cells.py --def $(COMPACT_DIR)/final.def --groups $(COMPACT_SPARE_GROUPS)
	python3 scripts/compare_pins.py --order-only $(ECO_HANDOFF)/zaratite.lef $(COMPACT_HANDOFF)/zaratite.lef
	$(MAKE) worst-paths $(COMPACT_WORST_PATHS) WORST_PATHS_DIR=$(COMPACT_CHECKS)/worst_paths \
	    WORST_PATHS_RST=$(COMPACT_CHECKS)/worst_paths.rst

# The views' port slacks against sign-off's timing of the same layout, the
# read-back from the reference registers that it found, and the worst paths
# against sign-off's
COMPACT_AGREEMENT   = SRAM_MASTERS="$(COMPACT_MASTERS)" AGREEMENT_FLOW=$(COMPACT_DIR) AGREEMENT_SIGNOFF=$(COMPACT_SIGNOFF) \
                      AGREEMENT_VIEWS=$(COMPACT_HANDOFF) AGREEMENT_SDC=$(COMPACT_FUNC_SDC) AGREEMENT_RUN="$(COMPACT_RUN)" \
                      AGREEMENT_DIR=$(COMPACT_CHECKS)/view_agreement
COMPACT_READBACK    = VIEWS_DIR=$(COMPACT_HANDOFF) VIEWS_SDC=$(COMPACT_FUNC_SDC) VIEWS_CELL_LIBERTY=$(COMPACT_LIBERTY) VIEWS_BUILD= \
                      VIEWS_REFERENCE=$(COMPACT_CHECKS)/view_agreement VIEWS_WORK=$(COMPACT_CHECKS)/check_views \
                      VIEWS_RUN="$(COMPACT_RUN)" VIEWS_DEF=$(COMPACT_DIR)/final.def
COMPACT_WORST_PATHS = SRAM_MASTERS="$(COMPACT_MASTERS)" WORST_PATHS_RUN="$(COMPACT_RUN)" WORST_PATHS_FLOW=$(COMPACT_DIR) \
                      WORST_PATHS_SIGNOFF=$(COMPACT_SIGNOFF) WORST_PATHS_FUNC_SDC=$(COMPACT_FUNC_SDC)

# The derivative's views are listed in a manifest of their own, against
# those of release 1.1.
compact-manifest: compact-layout eco-handoff scripts/manifest.py
	python3 scripts/manifest.py --dir $(COMPACT_HANDOFF) --out $(COMPACT_MANIFEST) --run "$(COMPACT_RUN)" \
	    --previous $(ECO_MANIFEST) --previous-name "1.1" --previous-lef $(ECO_HANDOFF)/zaratite.lef

compact-manifest-check: compact-layout eco-handoff scripts/manifest.py
	@mkdir -p $(COMPACT_CHECKS)
	@python3 scripts/manifest.py --dir $(COMPACT_HANDOFF) --out $(COMPACT_CHECKS)/manifest_compact.rst --run "$(COMPACT_RUN)" \
	    --previous $(ECO_MANIFEST) --previous-name "1.1" --previous-lef $(ECO_HANDOFF)/zaratite.lef
	@diff $(COMPACT_MANIFEST) $(COMPACT_CHECKS)/manifest_compact.rst \
	    || { echo "compact-manifest-check: the derivative's views differ from $(COMPACT_MANIFEST)"; exit 1; }
	@echo "compact-manifest-check: the derivative's views match $(COMPACT_MANIFEST)"

# The derivative's tables in the documents, from its sign-off run
compact-tables: compact-manifest
	python3 eco/check_eco_cells.py --def $(COMPACT_DIR)/final.def --groups $(COMPACT_SPARE_GROUPS) \
	    --table doc/generated/spare_groups_compact.rst --run "$(COMPACT_RUN)"
	$(MAKE) worst-paths $(COMPACT_WORST_PATHS) WORST_PATHS_DIR=$(COMPACT_CHECKS)/worst_paths \
	    WORST_PATHS_RST=runs/worst_paths_compact.rst
	$(MAKE) view-agreement $(COMPACT_AGREEMENT) AGREEMENT_TABLE=doc/generated/view_agreement_compact.rst
	$(MAKE) check_views $(COMPACT_READBACK) VIEWS_TABLE=doc/generated/liberty_timing_compact.rst
	$(MAKE) integration-tables INTEGRATION_RUN="$(COMPACT_RUN)" INTEGRATION_FLOW_DIR=$(COMPACT_DIR) \
	    INTEGRATION_REPORT=$(COMPACT_SIGNOFF)/report.json INTEGRATION_DIR=$(COMPACT_CHECKS)/integration \
	    INTEGRATION_DOC_DIR=$(COMPACT_CHECKS)/integration INTEGRATION_TABLES=pin_table
	sed 's/make integration-tables/make compact-tables/' $(COMPACT_CHECKS)/integration/pin_table.rst \
	    > doc/generated/pin_table_compact.rst

compact-picture: compact-layout flow/final_picture.tcl
	SRAM_MASTERS="$(COMPACT_MASTERS)" QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(COMPACT_DIR)/final.def \
	    PICTURE_PNG=doc/layout_compact.png PICTURE_WIDTH=640 \
	    openroad -exit -no_init flow/final_picture.tcl > $(COMPACT_DIR)/readme_picture.log 2>&1

# ----------------------------------------------------------------------------
# Continuous integration of the derivative
# ----------------------------------------------------------------------------

# The command's design check, the flow through detailed placement with the
# floorplan, scan, fanout, latency and gating checks, the early sign-off on
# the placed design, and equivalence of the stitched netlist with the RTL.
# The derivative's bench runs here. Its coverage and mutants run only in the
# full sign-off, because CI runs them once on release 1.1's RTL, which the
# derivative changes only in the hit store's width.
.PHONY: signoff-quick-compact signoff-early-compact compact-ci-checks

signoff-quick-compact: $(COMPACT_SRC)/patched
	signoff run signoff/zaratite_compact.toml --only lock,design,bench --out $(SIGNOFF_DIR)/quick_compact

signoff-early-compact: compact-place
	signoff run signoff/zaratite_compact.toml --early $(COMPACT_DIR)/06_detail_place.def --out $(SIGNOFF_DIR)/early_compact

compact-ci-checks: compact-place
	$(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_DIR)/06_detail_place.def
	$(COMPACT_MAKE) check_fanout check_gating_synth equivalence EQUIVALENCE_DIR=$(COMPACT_DIR)/equivalence
	SRAM_MASTERS="$(COMPACT_MASTERS)" python3 scripts/fit_latency.py $(COMPACT_DIR)/synth/zaratite.v --limit 20

# ----------------------------------------------------------------------------
# Bad inputs of the derivative's own checks
# ----------------------------------------------------------------------------

# The floorplan script on a band whose lower edge lies below what the
# arrangement needs must stop; the floorplan check must refuse a store that
# faces north and a hit pin beside a store; and the pin comparison must
# refuse an abstract with two pins of the south edge swapped and one with a
# road pin moved to the west edge.
COMPACT_BAD := $(COMPACT_CHECKS)/bad

.PHONY: compact-checks_bad

compact-checks_bad: compact-layout
	@rm -rf $(COMPACT_BAD)
	@mkdir -p $(COMPACT_BAD)/flow
	@if SRAM_MASTERS="$(COMPACT_MASTERS)" FLOW_DIR=$(COMPACT_BAD)/flow NETLIST=$(COMPACT_DIR)/synth/zaratite.v \
	    FLOW_SDC=constraints/zaratite_flow.sdc NUM_THREADS=$(NUM_THREADS) FITTER_PREFIX=$(FITTER_PREFIX) \
	    CELL_LIBERTY_DIR=$(COMPACT_LIBERTY) FLOW_GRADE_STEPS=$(COMPACT_STEPS) FLOW_PIN_REFERENCE=$(COMPACT_PINS) \
	    FLOORPLAN_AREA_BAND="2500000 2826000" $(PNR) compact/floorplan.tcl > $(COMPACT_BAD)/flow/floorplan.log 2>&1; then \
	    echo "compact-checks_bad: the floorplan script took a band that the arrangement does not fit"; exit 1; fi
	@grep -m1 "band low" $(COMPACT_BAD)/flow/01_floorplan.rpt
	@grep -q "the store arrangement does not fit" $(COMPACT_BAD)/flow/floorplan.log
	@if $(COMPACT_FLOORPLAN_CHECK) --def $(COMPACT_DIR)/final.def --spares 'spare_*' \
	    --override tests/cases/floorplan_bad_compact/override.def > $(COMPACT_BAD)/floorplan.log; then \
	    echo "compact-checks_bad: the bad floorplan passed"; exit 1; fi
	@grep "FAIL" $(COMPACT_BAD)/floorplan.log
	@grep -q "store arrangement *FAIL .*faces north" $(COMPACT_BAD)/floorplan.log
	@grep -q "pin sides *FAIL .*1 hit pins beside a store" $(COMPACT_BAD)/floorplan.log
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    first = re.search(r"(  PIN axi_wdata\[8\]\n.*?\n *RECT)([^;]*)(;.*?  END axi_wdata\[8\]\n)", text, re.S); \
	    second = re.search(r"(  PIN scan_in\[4\]\n.*?\n *RECT)([^;]*)(;.*?  END scan_in\[4\]\n)", text, re.S); \
	    a, b = sorted([first, second], key=lambda m: m.start()); \
	    sys.stdout.write(text[:a.start(2)] + b.group(2) + text[a.end(2):b.start(2)] + a.group(2) + text[b.end(2):])' \
	    $(COMPACT_HANDOFF)/zaratite.lef > $(COMPACT_BAD)/swapped_pins.lef
	@if python3 scripts/compare_pins.py --order-only $(ECO_HANDOFF)/zaratite.lef $(COMPACT_BAD)/swapped_pins.lef \
	    > $(COMPACT_BAD)/swapped_pins.log; then echo "compact-checks_bad: the swapped pins passed"; exit 1; fi
	@grep -m1 "pin order differs on the south edge" $(COMPACT_BAD)/swapped_pins.log
	@awk '/PIN road_id\[3\]/ { moving = 1 } moving && /^[ \t]*RECT / { $$2 = "0.00"; $$3 = "700.00"; $$4 = "0.72"; $$5 = "700.20"; moving = 0 } { print }' \
	    $(COMPACT_HANDOFF)/zaratite.lef > $(COMPACT_BAD)/moved_pin.lef
	@if python3 scripts/compare_pins.py --order-only $(ECO_HANDOFF)/zaratite.lef $(COMPACT_BAD)/moved_pin.lef \
	    > $(COMPACT_BAD)/moved_pin.log; then echo "compact-checks_bad: the moved pin passed"; exit 1; fi
	@grep -m1 "road_id\[3\]" $(COMPACT_BAD)/moved_pin.log
	$(MAKE) view-agreement_bad $(COMPACT_AGREEMENT)
	$(MAKE) check_views_bad $(COMPACT_READBACK)
	@echo "compact-checks_bad: the narrow band, the bad floorplan, the swapped and moved pins, the optimistic view and the bad views of the read-back were refused"

# ----------------------------------------------------------------------------
# The kit's extra DRC rules
# ----------------------------------------------------------------------------

# Sign-off's drc with the extra rules on, once, on the derivative's final
# GDS. It takes over an hour, so it runs by hand and outside CI.
.PHONY: compact-drc-extra

compact-drc-extra: compact-layout
	signoff run signoff/zaratite_compact_extra_rules.toml --only drc --out $(SIGNOFF_DIR)/compact_extra_rules
