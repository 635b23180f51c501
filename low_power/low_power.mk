# ============================================================================
# low_power.mk  Release 1.5, laid out again in the outline of release 1.1
# ============================================================================

# Release 1.5 is synthesized from its own RTL copy (low_power/source.mk) and
# laid out by the standard grade's stage scripts in a make of its own, with
# a floorplan script that takes the outline, macro places and pins from the
# routed 1.1 layout, the cell Liberty that sign-off times with, and the
# steps in low_power/steps.

LOW_POWER_STEPS     := low_power/steps
LOW_POWER_PINS      := $(ECO_HANDOFF)/zaratite.lef
LOW_POWER_REFERENCE := $(ECO_DIR)/final.def
LOW_POWER_INPUTS    := $(sort $(wildcard $(LOW_POWER_STEPS)/*.tcl)) $(sort $(wildcard fast/steps/*.tcl)) \
                       flow/fanout_tree.tcl eco/free_space.tcl eco/spares.tcl $(LOW_POWER_PINS) $(LOW_POWER_REFERENCE)
LOW_POWER_DB        := $(LOW_POWER_DIR)/final.odb
LOW_POWER_HANDOFF   := $(LOW_POWER_DIR)/handoff

# ----------------------------------------------------------------------------
# Synthesis and layout
# ----------------------------------------------------------------------------

# The 1.1 layout and abstract are made by the outer make, and taken as they
# are by the inner one.
LOW_POWER_MAKE = FLOW_PIN_REFERENCE=$(LOW_POWER_PINS) FLOW_LAYOUT_REFERENCE=$(LOW_POWER_REFERENCE) \
    $(MAKE) --no-print-directory -o $(LOW_POWER_PINS) -o $(ECO_FINAL_DB) \
    FLOW_DIR=$(LOW_POWER_DIR) \
    RTL_FILES="$$(ls $(LOW_POWER_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
    FLOORPLAN_SCRIPT=low_power/floorplan.tcl \
    CELL_LIBERTY_DIR=$(FAST_LIBERTY) \
    FLOW_GRADE_STEPS=$(LOW_POWER_STEPS) \
    GRADE_INPUTS="$(LOW_POWER_INPUTS)"

.PHONY: low-power-synth low-power-floorplan low-power-place low-power-route low-power-finish low-power-layout

low-power-synth: $(LOW_POWER_SRC)/patched
	$(LOW_POWER_MAKE) synth

low-power-floorplan: $(LOW_POWER_SRC)/patched $(LOW_POWER_PINS)
	$(LOW_POWER_MAKE) floorplan

low-power-place: $(LOW_POWER_SRC)/patched $(LOW_POWER_PINS)
	$(LOW_POWER_MAKE) place

low-power-route: $(LOW_POWER_SRC)/patched $(LOW_POWER_PINS)
	$(LOW_POWER_MAKE) route

low-power-finish: $(LOW_POWER_SRC)/patched $(LOW_POWER_PINS)
	$(LOW_POWER_MAKE) finish

low-power-layout: $(LOW_POWER_SRC)/patched $(LOW_POWER_PINS)
	$(LOW_POWER_MAKE) layout

.PHONY: low-power-handoff low-power-picture

LOW_POWER_PICTURE ?= doc/layout_low_power.png

low-power-handoff: $(LOW_POWER_SRC)/patched $(LOW_POWER_PINS)
	$(LOW_POWER_MAKE) handoff

low-power-picture: low-power-layout flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(LOW_POWER_DIR)/final.def PICTURE_PNG=$(LOW_POWER_PICTURE) PICTURE_WIDTH=640 \
	    openroad -exit -no_init flow/final_picture.tcl > $(LOW_POWER_DIR)/readme_picture.log 2>&1

# ----------------------------------------------------------------------------
# Own checks of release 1.5.1
# ----------------------------------------------------------------------------

# The run that the tables of release 1.5.1 name, and its sign-off folder. The
# view agreement and the worst paths read the parasitics and slacks of a
# sign-off run on the same layout, by default the whole one.
LOW_POWER_RUN_NAME ?= run 36
LOW_POWER_SIGNOFF  ?= build/signoff/low_power
LOW_POWER_CHECKS   := build/checks/low_power
LOW_POWER_MANIFEST := doc/generated/manifest_1_5.rst
LOW_POWER_FUNC_SDC := constraints/zaratite_func.sdc
LOW_POWER_REVISION := 0x15

# Release 1.5's own complete table of ungated registers, which the gating
# check reads in place of section 8.2's, and the spare groups of release 1.1
LOW_POWER_GATING_TABLE := Ungated registers of release 1.5
LOW_POWER_SPARE_GROUPS := $(ECO_SPARE_GROUPS)

# The 1.1 outline was frozen at 53.1% with the 1.0 netlist. Release 1.5
# keeps that outline and adds about 65,000 um2 of held constant registers,
# so its band is 5 points about 53% in place of 3 (specification, section
# 20.5).
LOW_POWER_FLOORPLAN_CHECK = python3 scripts/check_floorplan.py --flow flow --floorplan low_power/floorplan.tcl --band 5
LOW_POWER_AGREEMENT   = AGREEMENT_FLOW=$(LOW_POWER_DIR) AGREEMENT_SIGNOFF=$(LOW_POWER_SIGNOFF) AGREEMENT_VIEWS=$(LOW_POWER_HANDOFF) \
                        AGREEMENT_SDC=$(LOW_POWER_FUNC_SDC) AGREEMENT_RUN="$(LOW_POWER_RUN_NAME)" \
                        AGREEMENT_DIR=$(LOW_POWER_CHECKS)/view_agreement
LOW_POWER_READBACK    = VIEWS_DIR=$(LOW_POWER_HANDOFF) VIEWS_SDC=$(LOW_POWER_FUNC_SDC) VIEWS_CELL_LIBERTY=$(FAST_LIBERTY) \
                        VIEWS_BUILD= VIEWS_REFERENCE=$(LOW_POWER_CHECKS)/view_agreement \
                        VIEWS_WORK=$(LOW_POWER_CHECKS)/check_views VIEWS_DEF=$(LOW_POWER_DIR)/final.def \
                        VIEWS_RUN="$(LOW_POWER_RUN_NAME)"
LOW_POWER_WORST_PATHS = WORST_PATHS_RUN="$(LOW_POWER_RUN_NAME)" WORST_PATHS_FLOW=$(LOW_POWER_DIR) \
                        WORST_PATHS_SIGNOFF=$(LOW_POWER_SIGNOFF) WORST_PATHS_FUNC_SDC=$(LOW_POWER_FUNC_SDC)

.PHONY: low-power-final-checks low-power-ungated-draft low-power-manifest low-power-manifest-check

# Fanout and fit latency, floorplan and scan, the reset X check, scan shift
# through every chain, clock gating against release 1.5's table, the
# revision ties and spares, the view agreement and read-back, the worst-path
# table against sign-off, and the abstract's pins and outline against 1.1.
low-power-final-checks: low-power-layout
	FANOUT_DB=$(LOW_POWER_DB) $(PNR) scripts/fanout_check.tcl
	python3 scripts/fit_latency.py $(LOW_POWER_DIR)/final.v --limit 20
	$(LOW_POWER_FLOORPLAN_CHECK) --def $(LOW_POWER_DIR)/final.def --spares 'spare_*'
	$(MAKE) reset_xcheck RESET_XCHECK_NETLIST=$(LOW_POWER_DIR)/final.v RESET_XCHECK_DIR=$(LOW_POWER_CHECKS)/reset_xcheck
	$(MAKE) scan_shift SCAN_SHIFT_DATABASE=$(LOW_POWER_DB) SCAN_SHIFT_CHAINS=$(LOW_POWER_DIR)/05_scan_chains.txt \
	    SCAN_SHIFT_DIR=$(LOW_POWER_CHECKS)/scan_shift
	$(MAKE) low-power-ungated-draft
	$(MAKE) check_gating GATING_NETLIST=$(LOW_POWER_DIR)/final.v GATING_DIR=$(LOW_POWER_CHECKS)/check_gating \
	    GATING_SPARES='spare_*' GATING_TABLE="$(LOW_POWER_GATING_TABLE)"
	python3 eco/check_eco_cells.py --def $(LOW_POWER_DIR)/final.def --groups $(LOW_POWER_SPARE_GROUPS) \
	    --revision $(LOW_POWER_REVISION)
	$(MAKE) view-agreement $(LOW_POWER_AGREEMENT) AGREEMENT_TABLE=$(LOW_POWER_CHECKS)/view_agreement/view_agreement.rst
	$(MAKE) check_views $(LOW_POWER_READBACK) VIEWS_TABLE=$(LOW_POWER_CHECKS)/liberty_timing.rst
	$(MAKE) worst-paths $(LOW_POWER_WORST_PATHS) WORST_PATHS_DIR=$(LOW_POWER_CHECKS)/worst_paths \
	    WORST_PATHS_RST=$(LOW_POWER_CHECKS)/worst_paths.rst
	python3 scripts/compare_pins.py $(ECO_HANDOFF)/zaratite.lef $(LOW_POWER_HANDOFF)/zaratite.lef

# Every ungated register group of the final netlist, with its bits, under
# the first entry of section 8.2 that takes it and that entry's reason, or
# as new; and the entries of section 8.2 that no group matches any more.
# It is the draft of release 1.5's own table.
LOW_POWER_UNGATED := $(LOW_POWER_CHECKS)/ungated_draft.txt

low-power-ungated-draft: low-power-layout
	@mkdir -p $(LOW_POWER_CHECKS)/ungated
	@printf 'No table\n' > $(LOW_POWER_CHECKS)/ungated/no_table.rst
	@python3 scripts/check_gating.py $(LOW_POWER_DIR)/final.v --spec $(LOW_POWER_CHECKS)/ungated/no_table.rst \
	    --spares 'spare_*' > $(LOW_POWER_CHECKS)/ungated/groups.log 2>&1 || true
	@grep -q "^check_gating: ungated group" $(LOW_POWER_CHECKS)/ungated/groups.log \
	    || { tail -5 $(LOW_POWER_CHECKS)/ungated/groups.log; echo "low-power-ungated-draft: no ungated group listed"; exit 1; }
	@awk -v netlist=$(LOW_POWER_DIR)/final.v ' \
	    FNR == 1 { file++ } \
	    file == 1 && /^check_gating: ungated group / { group[++groups] = $$4; bits[groups] = substr($$5, 2) + 0; next } \
	    file == 2 && /^8\.2 Ungated registers/ { section = 1; next } \
	    file == 2 && section && /^9 / { section = 0 } \
	    file == 2 && section && /^``/ { \
	        entry[++entries] = substr($$1, 3, length($$1) - 4); listed[entries] = $$2; \
	        reason[entries] = $$0; sub(/^``[^ ]*`` +[0-9]+ +/, "", reason[entries]); \
	        pattern = entry[entries]; gsub(/\./, "\\.", pattern); gsub(/\*/, ".*", pattern); regex[entries] = "^" pattern "$$" } \
	    END { \
	        for (g = 1; g <= groups; g++) { \
	            taken[g] = 0; \
	            for (e = 1; e <= entries && !taken[g]; e++) if (group[g] ~ regex[e]) { taken[g] = e; found[e] += bits[g] } } \
	        printf "Ungated register groups of %s, against section 8.2\n\n", netlist; \
	        printf "%-46s %5s %5s  %s\n", "Register group", "Bits", "8.2", "Reason"; \
	        for (e = 1; e <= entries; e++) if (found[e]) \
	            printf "%-46s %5d %5d  %s\n", entry[e], found[e], listed[e], reason[e]; \
	        for (g = 1; g <= groups; g++) if (!taken[g]) { \
	            printf "%-46s %5d %5s  %s\n", group[g], bits[g], "-", "(new in release 1.5)"; total_new += bits[g] } \
	        printf "\nEntries of section 8.2 that match no ungated register of release 1.5\n\n"; \
	        for (e = 1; e <= entries; e++) if (!found[e]) printf "%-46s %5d  %s\n", entry[e], listed[e], reason[e]; \
	        for (g = 1; g <= groups; g++) total += bits[g]; \
	        printf "\n%d ungated bits in %d groups, %d of them in groups that section 8.2 does not name\n", total, groups, total_new }' \
	    $(LOW_POWER_CHECKS)/ungated/groups.log doc/specification.rst > $(LOW_POWER_UNGATED)
	@echo "low-power-ungated-draft: $$(tail -1 $(LOW_POWER_UNGATED)), in $(LOW_POWER_UNGATED)"

# Release 1.5's views are listed against those of release 1.4.
LOW_POWER_MANIFEST_ARGUMENTS = --dir $(LOW_POWER_HANDOFF) --run "$(LOW_POWER_RUN_NAME)" \
    --previous $(METAL_MANIFEST) --previous-name "1.4" --previous-lef $(METAL_HANDOFF)/zaratite.lef \
    --previous-sdc-dir $(METAL_HANDOFF)

low-power-manifest: low-power-layout metal-layout scripts/manifest.py
	python3 scripts/manifest.py $(LOW_POWER_MANIFEST_ARGUMENTS) --out $(LOW_POWER_MANIFEST)

low-power-manifest-check: low-power-layout metal-layout scripts/manifest.py
	@mkdir -p $(LOW_POWER_CHECKS)
	@python3 scripts/manifest.py $(LOW_POWER_MANIFEST_ARGUMENTS) --out $(LOW_POWER_CHECKS)/manifest_1_5.rst
	@diff $(LOW_POWER_MANIFEST) $(LOW_POWER_CHECKS)/manifest_1_5.rst \
	    || { echo "low-power-manifest-check: the views of release 1.5 differ from $(LOW_POWER_MANIFEST)"; exit 1; }
	@echo "low-power-manifest-check: the views of release 1.5 match $(LOW_POWER_MANIFEST)"

# ----------------------------------------------------------------------------
# Continuous integration of release 1.5.1
# ----------------------------------------------------------------------------

# The command's source checks, the flow through detailed placement with the
# floorplan, scan, fanout, latency and gating checks, the early sign-off on
# the placed design, and equivalence of the placed netlist, the last of that
# flow, with the 1.5 RTL. The bench runs here; coverage and mutants run only
# in the full sign-off.
.PHONY: signoff-quick-low-power signoff-early-low-power low-power-ci-checks

signoff-quick-low-power: $(LOW_POWER_SRC)/patched
	signoff run signoff/zaratite_low_power.toml --only lock,design,bench --out $(SIGNOFF_DIR)/quick_low_power

signoff-early-low-power: low-power-place
	signoff run signoff/zaratite_low_power.toml --early $(LOW_POWER_DIR)/06_detail_place.def \
	    --out $(SIGNOFF_DIR)/early_low_power

LOW_POWER_EQUIVALENCE = EQUIVALENCE_STAGE=detail_place EQUIVALENCE_DIR=$(LOW_POWER_DIR)/equivalence

low-power-ci-checks: low-power-place
	$(LOW_POWER_FLOORPLAN_CHECK) --def $(LOW_POWER_DIR)/06_detail_place.def
	$(LOW_POWER_MAKE) check_fanout fit_latency
	$(LOW_POWER_MAKE) check_gating GATING_NETLIST=$(LOW_POWER_DIR)/synth/zaratite.v \
	    GATING_DIR=$(LOW_POWER_CHECKS)/check_gating_synth GATING_TABLE="$(LOW_POWER_GATING_TABLE)"
	$(LOW_POWER_MAKE) equivalence $(LOW_POWER_EQUIVALENCE)

# ----------------------------------------------------------------------------
# Bad inputs of release 1.5.1's own checks
# ----------------------------------------------------------------------------

# The floorplan script must stop on lane regions half as wide, and on a 1.1
# layout with one row moved; the floorplan check must refuse a misplaced hit
# pin and a flipped store; the pin comparison must refuse a moved pin, two
# pins swapped in order and an outline one site wider; the spare check must
# refuse one group too many and the 1.4 revision; the gating check must
# refuse the 1.5 netlist against section 8.2's table, whose lane and capture
# registers are gated now; the fanout check must refuse a limit of 8 and the
# latency check one of 16; the scan shift must fail with chain 3 one
# flip-flop short; the reset X check must fail with rst_n cut; the view
# agreement and read-back must refuse their bad views; the manifest check
# must refuse a changed checksum; and equivalence must find a netlist with
# track_ready cut unequal to the 1.5 RTL.
LOW_POWER_CHECKS_BAD := $(LOW_POWER_CHECKS)/bad

.PHONY: low-power-checks_bad

low-power-checks_bad: low-power-layout
	@rm -rf $(LOW_POWER_CHECKS_BAD)
	@mkdir -p $(LOW_POWER_CHECKS_BAD)/narrow $(LOW_POWER_CHECKS_BAD)/rows
	@if FLOW_DIR=$(LOW_POWER_CHECKS_BAD)/narrow NETLIST=$(LOW_POWER_DIR)/synth/zaratite.v FLOW_SDC=$(FLOW_SDC) \
	    NUM_THREADS=$(NUM_THREADS) FITTER_PREFIX=$(FITTER_PREFIX) CELL_LIBERTY_DIR=$(FAST_LIBERTY) \
	    FLOW_GRADE_STEPS=$(LOW_POWER_STEPS) FLOW_PIN_REFERENCE=$(LOW_POWER_PINS) FLOW_LAYOUT_REFERENCE=$(LOW_POWER_REFERENCE) \
	    FLOORPLAN_LANE_SHARE=0.5 $(PNR) low_power/floorplan.tcl > $(LOW_POWER_CHECKS_BAD)/narrow/floorplan.log 2>&1; then \
	    echo "low-power-checks_bad: the floorplan took lane regions half as wide"; exit 1; fi
	@grep -m1 -o "lane 0 needs [0-9.]* percent of its region" $(LOW_POWER_CHECKS_BAD)/narrow/floorplan.log
	@test ! -e $(LOW_POWER_CHECKS_BAD)/narrow/01_floorplan.odb
	@awk '/^COMPONENTS/ { components = 1 } !components || /RM_IHPSG13_/ || /^(COMPONENTS|END COMPONENTS)/ { print } \
	    /^END COMPONENTS/ { exit }' $(LOW_POWER_REFERENCE) \
	    | awk '/^ROW / && !moved { $$4 = $$4 + 480; moved = 1 } { print }' > $(LOW_POWER_CHECKS_BAD)/rows/reference.def
	@if FLOW_DIR=$(LOW_POWER_CHECKS_BAD)/rows NETLIST=$(LOW_POWER_DIR)/synth/zaratite.v FLOW_SDC=$(FLOW_SDC) \
	    NUM_THREADS=$(NUM_THREADS) FITTER_PREFIX=$(FITTER_PREFIX) CELL_LIBERTY_DIR=$(FAST_LIBERTY) \
	    FLOW_GRADE_STEPS=$(LOW_POWER_STEPS) FLOW_PIN_REFERENCE=$(LOW_POWER_PINS) \
	    FLOW_LAYOUT_REFERENCE=$(LOW_POWER_CHECKS_BAD)/rows/reference.def \
	    $(PNR) low_power/floorplan.tcl > $(LOW_POWER_CHECKS_BAD)/rows/floorplan.log 2>&1; then \
	    echo "low-power-checks_bad: the floorplan took a 1.1 layout with a row moved"; exit 1; fi
	@grep -m1 -o "rows or tracks differ from release 1.1's" $(LOW_POWER_CHECKS_BAD)/rows/floorplan.log
	@if $(LOW_POWER_FLOORPLAN_CHECK) --def $(LOW_POWER_DIR)/final.def --spares 'spare_*' \
	    --override tests/cases/floorplan_bad/override.def > $(LOW_POWER_CHECKS_BAD)/floorplan.log; then \
	    echo "low-power-checks_bad: the bad floorplan passed"; exit 1; fi
	@grep "FAIL" $(LOW_POWER_CHECKS_BAD)/floorplan.log
	@awk '/PIN track_data\[10\]/ { moving = 1 } moving && /^[ \t]*RECT / { $$3 = sprintf("%.2f", $$3 + 0.84); $$5 = sprintf("%.2f", $$5 + 0.84); moving = 0 } { print }' \
	    $(LOW_POWER_HANDOFF)/zaratite.lef > $(LOW_POWER_CHECKS_BAD)/moved_pin.lef
	@if python3 scripts/compare_pins.py $(ECO_HANDOFF)/zaratite.lef $(LOW_POWER_CHECKS_BAD)/moved_pin.lef > $(LOW_POWER_CHECKS_BAD)/moved_pin.log; then \
	    echo "low-power-checks_bad: the moved pin passed"; exit 1; fi
	@grep -m1 "pin track_data\[10\]: shapes" $(LOW_POWER_CHECKS_BAD)/moved_pin.log
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    first = re.search(r"  PIN aclk\n.*?  END aclk\n", text, re.S); second = re.search(r"  PIN aresetn\n.*?  END aresetn\n", text, re.S); \
	    a, b = sorted([first, second], key=lambda m: m.start()); \
	    sys.stdout.write(text[:a.start()] + b.group(0) + text[a.end():b.start()] + a.group(0) + text[b.end():])' \
	    $(LOW_POWER_HANDOFF)/zaratite.lef > $(LOW_POWER_CHECKS_BAD)/swapped_pins.lef
	@if python3 scripts/compare_pins.py $(ECO_HANDOFF)/zaratite.lef $(LOW_POWER_CHECKS_BAD)/swapped_pins.lef > $(LOW_POWER_CHECKS_BAD)/swapped_pins.log; then \
	    echo "low-power-checks_bad: the swapped pins passed"; exit 1; fi
	@grep -m1 "pin order differs" $(LOW_POWER_CHECKS_BAD)/swapped_pins.log
	@awk '/^  SIZE / && !done { $$2 = sprintf("%.2f", $$2 + 0.48); done = 1 } { print }' \
	    $(LOW_POWER_HANDOFF)/zaratite.lef > $(LOW_POWER_CHECKS_BAD)/wide.lef
	@if python3 scripts/compare_pins.py $(ECO_HANDOFF)/zaratite.lef $(LOW_POWER_CHECKS_BAD)/wide.lef > $(LOW_POWER_CHECKS_BAD)/wide.log 2>&1; then \
	    echo "low-power-checks_bad: the wider outline passed"; exit 1; fi
	@head -3 $(LOW_POWER_CHECKS_BAD)/wide.log
	@if python3 eco/check_eco_cells.py --def $(LOW_POWER_DIR)/final.def --groups $$(( $(LOW_POWER_SPARE_GROUPS) + 1 )) \
	    --revision 0x14 > $(LOW_POWER_CHECKS_BAD)/cells.log 2>&1; then \
	    echo "low-power-checks_bad: a missing spare group and the 1.4 revision passed"; exit 1; fi
	@grep -m1 "spare groups, expected" $(LOW_POWER_CHECKS_BAD)/cells.log
	@grep -m1 "the tie pairs give revision 0x15, expected 0x14" $(LOW_POWER_CHECKS_BAD)/cells.log
	@if python3 scripts/check_gating.py $(LOW_POWER_DIR)/final.v --spares 'spare_*' > $(LOW_POWER_CHECKS_BAD)/gating.log 2>&1; then \
	    echo "low-power-checks_bad: the 1.5 netlist passed against section 8.2's table"; exit 1; fi
	@grep -m1 "entry u_fitter.lanes.lane_unit.constant_value matches no ungated register" $(LOW_POWER_CHECKS_BAD)/gating.log
	@if FANOUT_DB=$(LOW_POWER_DB) FANOUT_LIMIT=8 $(PNR) scripts/fanout_check.tcl > $(LOW_POWER_CHECKS_BAD)/fanout.log 2>&1; then \
	    echo "low-power-checks_bad: the fanout check passed a limit of 8"; exit 1; fi
	@grep -m1 "^FAIL" $(LOW_POWER_CHECKS_BAD)/fanout.log
	@if python3 scripts/fit_latency.py $(LOW_POWER_DIR)/final.v --limit 16 > $(LOW_POWER_CHECKS_BAD)/latency.log 2>&1; then \
	    echo "low-power-checks_bad: the fit latency passed a limit of 16"; exit 1; fi
	@tail -1 $(LOW_POWER_CHECKS_BAD)/latency.log
	@awk '$$1 == 3 && !done { done = 1; next } { print }' $(LOW_POWER_DIR)/05_scan_chains.txt > $(LOW_POWER_CHECKS_BAD)/short_chains.txt
	@if $(MAKE) -s scan_shift SCAN_SHIFT_DATABASE=$(LOW_POWER_DB) SCAN_SHIFT_CHAINS=$(LOW_POWER_CHECKS_BAD)/short_chains.txt \
	    SCAN_SHIFT_DIR=$(LOW_POWER_CHECKS_BAD)/scan_shift > $(LOW_POWER_CHECKS_BAD)/scan_shift.log 2>&1; then \
	    echo "low-power-checks_bad: the scan shift passed with chain 3 one short"; exit 1; fi
	@grep -m1 "SCAN SHIFT FAIL" $(LOW_POWER_CHECKS_BAD)/scan_shift.log
	$(MAKE) reset_xcheck_bad RESET_XCHECK_NETLIST=$(LOW_POWER_DIR)/final.v RESET_XCHECK_DIR=$(LOW_POWER_CHECKS_BAD)/reset_xcheck
	$(MAKE) view-agreement_bad $(LOW_POWER_AGREEMENT)
	$(LOW_POWER_MAKE) check_views_bad $(LOW_POWER_READBACK)
	@sed '0,/[0-9a-f]\{64\}/s//0000000000000000000000000000000000000000000000000000000000000000/' $(LOW_POWER_MANIFEST) \
	    > $(LOW_POWER_CHECKS_BAD)/manifest.rst
	@if $(MAKE) -s low-power-manifest-check LOW_POWER_MANIFEST=$(LOW_POWER_CHECKS_BAD)/manifest.rst > $(LOW_POWER_CHECKS_BAD)/manifest.log 2>&1; then \
	    echo "low-power-checks_bad: the changed manifest passed"; exit 1; fi
	@grep -m1 "differ from" $(LOW_POWER_CHECKS_BAD)/manifest.log
	$(LOW_POWER_MAKE) equivalence_bad $(LOW_POWER_EQUIVALENCE)
	@echo "low-power-checks_bad: the narrow lane regions, the moved row, the bad floorplan, the moved and swapped pins, the wider outline, the extra spare group and the 1.4 revision, section 8.2's table, the fanout and latency limits, the short chain, the cut reset, the optimistic view, the bad views of the read-back, the changed manifest and the cut netlist were refused"

# ----------------------------------------------------------------------------
# The kit's extra DRC rules
# ----------------------------------------------------------------------------

# Sign-off's drc with the extra rules on, once, on the final 1.5 GDS. The
# extra rules run on one core for about an hour, so it runs by hand and
# outside CI.
.PHONY: low-power-drc-extra

low-power-drc-extra: low-power-layout
	signoff run signoff/zaratite_low_power_extra_rules.toml --only drc --out $(SIGNOFF_DIR)/low_power_extra_rules

# ----------------------------------------------------------------------------
# Trial of the sizing lever
# ----------------------------------------------------------------------------

# Run 31 judged the last lever, cells with setup slack to spare given their
# smallest size, in a layout of its own: the committed steps, with
# low_power/trials/power_recovery.tcl in place of before_antennas.tcl. It
# was left out, so it runs by hand and outside CI. The steps folder holds a
# line a step that sources the committed step or the trial's.
LOW_POWER_TRIAL_DIR   := build/low_power_recovery
LOW_POWER_TRIAL_STEPS := build/low_power_recovery_steps

.PHONY: low-power-recovery-trial

low-power-recovery-trial: $(LOW_POWER_SRC)/patched $(LOW_POWER_PINS)
	@mkdir -p $(LOW_POWER_TRIAL_STEPS)
	@for step in $(LOW_POWER_STEPS)/*.tcl; do \
	    name=$$(basename $$step); source=$$step; \
	    if [ $$name = before_antennas.tcl ]; then source=low_power/trials/power_recovery.tcl; fi; \
	    line="source $$source"; \
	    if [ "$$(cat $(LOW_POWER_TRIAL_STEPS)/$$name 2>/dev/null)" != "$$line" ]; then echo "$$line" > $(LOW_POWER_TRIAL_STEPS)/$$name; fi; \
	done
	$(LOW_POWER_MAKE) FLOW_DIR=$(LOW_POWER_TRIAL_DIR) FLOW_GRADE_STEPS=$(LOW_POWER_TRIAL_STEPS) \
	    GRADE_INPUTS="$$(ls $(LOW_POWER_TRIAL_STEPS)/*.tcl | sort | tr '\n' ' ') low_power/trials/power_recovery.tcl $(LOW_POWER_INPUTS)" layout
	signoff run signoff/zaratite_low_power_recovery.toml --only power --out $(SIGNOFF_DIR)/low_power_recovery_power
	signoff run signoff/zaratite_low_power_recovery.toml --only electrical,slack --out $(SIGNOFF_DIR)/low_power_recovery_timing

# ----------------------------------------------------------------------------
# Tables of the documents
# ----------------------------------------------------------------------------

.PHONY: low-power-tables

# Release 1.5's tables, from its sign-off run
low-power-tables: low-power-manifest
	python3 eco/check_eco_cells.py --def $(LOW_POWER_DIR)/final.def --groups $(LOW_POWER_SPARE_GROUPS) \
	    --revision $(LOW_POWER_REVISION) --table doc/generated/spare_groups_1_5.rst --run "$(LOW_POWER_RUN_NAME)"
	$(MAKE) worst-paths $(LOW_POWER_WORST_PATHS) WORST_PATHS_DIR=$(LOW_POWER_CHECKS)/worst_paths \
	    WORST_PATHS_RST=runs/worst_paths_1_5.rst
	$(MAKE) view-agreement $(LOW_POWER_AGREEMENT) AGREEMENT_TABLE=doc/generated/view_agreement_1_5.rst
	$(MAKE) check_views $(LOW_POWER_READBACK) VIEWS_TABLE=doc/generated/liberty_timing_1_5.rst
	$(MAKE) power-tables
