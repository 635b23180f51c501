# ============================================================================
# metal.mk  Release 1.4, STATUS bit 4 in the metal layers of release 1.1
# ============================================================================

METAL_DIR      := build/metal
METAL_SRC      := $(METAL_DIR)/src
METAL_STAMPS   := $(METAL_DIR)/stamps
METAL_PATCHES  := metal/rtl.patch metal/tb.patch

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The 1.4 patches lie outside eco/, whose patches make the 1.1 sources that
# releases 1.1, 1.2 and 1.3 build from. They apply to a copy of those.
$(METAL_STAMPS)/source.md5: $(ECO_SRC)/patched $(METAL_PATCHES) FORCE
	@mkdir -p $(METAL_STAMPS)
	@md5sum $(sort $(wildcard $(ECO_SRC)/rtl/*.sv $(ECO_SRC)/tb/*)) $(METAL_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_SRC)/patched: $(METAL_STAMPS)/source.md5
	@rm -rf $(METAL_SRC)
	@mkdir -p $(METAL_SRC)
	cp -r $(ECO_SRC)/rtl $(ECO_SRC)/tb $(METAL_SRC)/
	@for patch in $(METAL_PATCHES); do \
	    patch -p1 -E --no-backup-if-mismatch -d $(METAL_SRC) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: metal-source

metal-source: $(METAL_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of release 1.4
# ----------------------------------------------------------------------------

include tools/spare_synth.mk

# The whole 1.4 RTL, which the equivalence checks hold the final netlist to
METAL_NETLIST   := $(METAL_DIR)/synth/zaratite.v
METAL_RTL_FILES  = $(sort $(wildcard $(METAL_SRC)/rtl/*.sv))

$(METAL_STAMPS)/synth.md5: $(METAL_SRC)/patched tools/synth.tcl tools/tools.mk $(SYNTH_SDC) FORCE
	@mkdir -p $(METAL_STAMPS)
	@{ md5sum tools/synth.tcl tools/tools.mk $(SYNTH_SDC) $(METAL_RTL_FILES); echo 'threads=$(NUM_THREADS) $(SYNTH)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(METAL_NETLIST): $(METAL_STAMPS)/synth.md5
	@mkdir -p $(METAL_DIR)/synth
	@echo "synthesis of release 1.4: $(METAL_DIR)/synth"
	@$(SYNTH) $(METAL_DIR)/synth $(SYNTH_SDC) $(METAL_RTL_FILES) > $(METAL_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(METAL_DIR)/synth/synth.log; exit 1; }

# The added logic alone, on the spare types
METAL_LOGIC := $(METAL_DIR)/logic/track_stall_logic.v

$(METAL_LOGIC): metal/track_stall_logic.sv tools/spare_synth.tcl tools/spare_synth.mk
	@mkdir -p $(@D)
	@$(SPARE_SYNTH) $@ track_stall_logic metal/track_stall_logic.sv > $(@D)/synth.log 2>&1 \
	    || { tail -20 $(@D)/synth.log; exit 1; }

# Its gates down to the decode terms that the 1.1 layout holds
METAL_PATCH := $(METAL_DIR)/patch.txt

$(METAL_PATCH): metal/spare_patch.py metal/logic_ports.txt eco/netlist_patch.py $(METAL_LOGIC) $(ECO_FINAL_DB) \
                $(ECO_STAMPS)/python.md5
	python3 metal/spare_patch.py --routed $(ECO_DIR)/final.v --logic $(METAL_LOGIC) --ports metal/logic_ports.txt \
	    --liberty $(ECO_LIBERTY) --out $@ --report $(METAL_DIR)/patch.rpt > $(METAL_DIR)/patch.log 2>&1 \
	    || { cat $(METAL_DIR)/patch.log; exit 1; }

.PHONY: metal-synth metal-patch

metal-synth: $(METAL_NETLIST)

metal-patch: $(METAL_PATCH)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# The patch is wired into the final 1.1 database, timed with the cell
# Liberty and via resistances that sign-off uses, as release 1.1.1's views
# are. Its result takes the name that the flow's finish reads.
METAL_REVISION := 0x14
METAL_SETTINGS := FLOW_DIR=$(METAL_DIR) CELL_LIBERTY_DIR=$(FAST_LIBERTY) FLOW_GRADE_STEPS=$(FAST_STEPS) \
                  FLOW_SDC=constraints/zaratite_flow.sdc
METAL_ECO_INPUTS := metal/metal_eco.tcl eco/revision_ties.tcl flow/setup.tcl flow/parasitics.tcl \
                    $(FAST_STEPS)/after_wire_rc.tcl constraints/zaratite_flow.sdc $(METAL_PATCH) $(ECO_FINAL_DB)
METAL_ECO_DB     := $(METAL_DIR)/10_eco.odb
METAL_FINAL_DB   := $(METAL_DIR)/final.odb
METAL_GDS        := $(METAL_DIR)/zaratite.gds
METAL_HANDOFF    := $(METAL_DIR)/handoff

$(METAL_STAMPS)/eco.md5: $(METAL_ECO_INPUTS) FORCE
	$(call eco_stamp,$(METAL_ECO_INPUTS),threads=$(NUM_THREADS) $(PNR) $(FAST_LIBERTY) revision=$(METAL_REVISION))

$(METAL_ECO_DB): $(METAL_STAMPS)/eco.md5
	@echo "metal ECO of release 1.4: $@"
	@start=$$(date +%s); \
	$(METAL_SETTINGS) METAL_START_DB=$(ECO_FINAL_DB) METAL_PATCH=$(METAL_PATCH) METAL_REVISION=$(METAL_REVISION) \
	    $(PNR) metal/metal_eco.tcl > $(METAL_DIR)/10_metal_eco.log 2>&1 \
	    || { rm -f $@; tail -20 $(METAL_DIR)/10_metal_eco.log; exit 1; }; \
	echo "metal ECO: $$(( $$(date +%s) - start )) s" > $(METAL_DIR)/10_metal_eco.time

$(METAL_STAMPS)/finish.md5: flow/finish.tcl $(MODE_SDCS) $(METAL_ECO_DB) FORCE
	$(call eco_stamp,flow/finish.tcl $(MODE_SDCS) $(METAL_ECO_DB),threads=$(NUM_THREADS) $(PNR) $(FAST_LIBERTY))

$(METAL_FINAL_DB): $(METAL_STAMPS)/finish.md5
	@echo "finish of release 1.4: $@"
	@$(METAL_SETTINGS) $(PNR) flow/finish.tcl > $(METAL_DIR)/final.log 2>&1 \
	    || { rm -f $@; tail -20 $(METAL_DIR)/final.log; exit 1; }
	@for mode in func shift; do \
	    $(METAL_SETTINGS) FINISH_MODE=$$mode FLOW_SDC=constraints/zaratite_$$mode.sdc \
	    $(PNR) flow/finish.tcl > $(METAL_DIR)/final_$$mode.log 2>&1 \
	        || { rm -f $@; tail -20 $(METAL_DIR)/final_$$mode.log; exit 1; }; \
	done

$(METAL_STAMPS)/gds.md5: flow/gds.py $(METAL_FINAL_DB) FORCE
	$(call eco_stamp,flow/gds.py $(METAL_FINAL_DB),$(KLAYOUT))

$(METAL_GDS): $(METAL_STAMPS)/gds.md5
	@echo "gds of release 1.4: $@"
	@$(KLAYOUT) -r flow/gds.py -rd routed_def=$(METAL_DIR)/final.def -rd block_gds=$@ \
	    > $(METAL_DIR)/gds.log 2>&1 || { rm -f $@; tail -20 $(METAL_DIR)/gds.log; exit 1; }

.PHONY: metal-eco metal-finish metal-gds

metal-eco: $(METAL_ECO_DB)

metal-finish: $(METAL_FINAL_DB)

metal-gds: $(METAL_GDS)

# ----------------------------------------------------------------------------
# Views of release 1.4
# ----------------------------------------------------------------------------

# Written as release 1.1.1's are, with sign-off's cell Liberty and the
# technology LEF's via resistances: each corner's timing model in a session
# of its own, then the abstract and the other views.
METAL_HANDOFF_INPUTS := flow/handoff.tcl scripts/lef_antenna.py constraints/zaratite_func.sdc $(METAL_FINAL_DB) $(METAL_GDS)

$(METAL_STAMPS)/handoff.md5: $(METAL_HANDOFF_INPUTS) FORCE
	$(call eco_stamp,$(METAL_HANDOFF_INPUTS),threads=$(NUM_THREADS) $(PNR) $(FAST_LIBERTY))

$(METAL_HANDOFF)/zaratite.lef: $(METAL_STAMPS)/handoff.md5
	@echo "views of release 1.4: $(METAL_HANDOFF)"
	@rm -rf $(METAL_HANDOFF) $(METAL_DIR)/handoff_work
	@mkdir -p $(METAL_HANDOFF) $(METAL_DIR)/handoff_work
	@for corner in slow fast; do \
	    $(METAL_SETTINGS) HANDOFF_CORNER=$$corner HANDOFF_SDC=constraints/zaratite_func.sdc \
	    $(PNR) flow/handoff.tcl > $(METAL_DIR)/handoff_work/$$corner.log 2>&1 \
	        || { tail -20 $(METAL_DIR)/handoff_work/$$corner.log; exit 1; }; \
	done
	@$(METAL_SETTINGS) $(PNR) flow/handoff.tcl > $(METAL_DIR)/handoff_work/views.log 2>&1 \
	    || { tail -20 $(METAL_DIR)/handoff_work/views.log; exit 1; }
	@python3 scripts/lef_antenna.py --def $(METAL_DIR)/final.def --lef $(METAL_DIR)/handoff_work/zaratite_abstract.lef \
	    --out $@ > $(METAL_DIR)/handoff_work/antenna.log 2>&1 \
	    || { rm -f $@; tail -20 $(METAL_DIR)/handoff_work/antenna.log; exit 1; }
	@cp $(METAL_GDS) $(METAL_HANDOFF)/zaratite.gds

# The timing of each new path, by mode, on the final database
$(METAL_DIR)/new_paths_func.rpt: metal/new_paths.tcl $(METAL_FINAL_DB)
	@for mode in func shift; do \
	    $(METAL_SETTINGS) FLOW_SDC=constraints/zaratite_$$mode.sdc PATHS_MODE=$$mode PATHS_REPORT=$(METAL_DIR)/new_paths_$$mode.rpt \
	    $(PNR) metal/new_paths.tcl > $(METAL_DIR)/new_paths_$$mode.log 2>&1 \
	        || { tail -20 $(METAL_DIR)/new_paths_$$mode.log; exit 1; }; \
	done

.PHONY: metal-handoff metal-layout

metal-handoff: $(METAL_HANDOFF)/zaratite.lef

# Sign-off reads the 1.4 RTL and its synthesis, which the metal stage itself
# does not need.
metal-layout: metal-handoff $(METAL_DIR)/new_paths_func.rpt $(METAL_NETLIST)

# ----------------------------------------------------------------------------
# Own checks of release 1.4
# ----------------------------------------------------------------------------

# The run that the tables of release 1.4 name, and its sign-off folder
METAL_RUN      ?= run 24
METAL_SIGNOFF  := build/signoff/metal
METAL_CHECKS   := build/checks/metal
METAL_MANIFEST := doc/generated/manifest_1_4.rst
METAL_USED     := $(METAL_DIR)/used_spares.txt
METAL_CHAINS   := $(METAL_DIR)/scan_chains.txt
METAL_SECTION  := Ungated register of release 1.4
METAL_FUNC_SDC := constraints/zaratite_func.sdc

# The chains as the 1.4 database holds them
$(METAL_CHAINS): scripts/trace_chains.tcl $(METAL_FINAL_DB)
	@CHAINS_DATABASE=$(METAL_FINAL_DB) CHAINS_LIST=$@ $(PNR) scripts/trace_chains.tcl > $(METAL_DIR)/trace_chains.log 2>&1 \
	    || { rm -f $@; tail -5 $(METAL_DIR)/trace_chains.log; exit 1; }
	@grep "^trace_chains" $(METAL_DIR)/trace_chains.log

METAL_AGREEMENT   = AGREEMENT_FLOW=$(METAL_DIR) AGREEMENT_SIGNOFF=$(METAL_SIGNOFF) AGREEMENT_VIEWS=$(METAL_HANDOFF) \
                    AGREEMENT_SDC=$(METAL_FUNC_SDC) AGREEMENT_RUN="$(METAL_RUN)" AGREEMENT_DIR=$(METAL_CHECKS)/view_agreement
METAL_READBACK    = VIEWS_DIR=$(METAL_HANDOFF) VIEWS_CELL_LIBERTY=$(FAST_LIBERTY) VIEWS_BUILD= \
                    VIEWS_REFERENCE=$(METAL_CHECKS)/view_agreement VIEWS_WORK=$(METAL_CHECKS)/check_views \
                    VIEWS_DEF=$(METAL_DIR)/final.def VIEWS_RUN="$(METAL_RUN)"
METAL_WORST_PATHS = WORST_PATHS_RUN="$(METAL_RUN)" WORST_PATHS_FLOW=$(METAL_DIR) WORST_PATHS_SIGNOFF=$(METAL_SIGNOFF) \
                    WORST_PATHS_FUNC_SDC=$(METAL_FUNC_SDC)

.PHONY: metal-final-checks metal-manifest metal-manifest-check metal-tables

# Fit latency, fanout, floorplan and scan with the used spares as logic, the
# reset X check, scan shift through every chain with the lengths traced from
# the 1.4 database, clock gating with the table of section 19.4, the
# revision ties and spares, the view agreement and read-back, the worst-path
# table against sign-off, and the abstract's pins and outline against 1.1.
metal-final-checks: metal-layout $(METAL_CHAINS)
	FANOUT_DB=$(METAL_FINAL_DB) $(PNR) scripts/fanout_check.tcl
	python3 scripts/fit_latency.py $(METAL_DIR)/final.v --limit 20
	python3 scripts/check_floorplan.py --def $(METAL_DIR)/final.def --flow flow --spares 'spare_*' --used-spares $(METAL_USED)
	$(MAKE) reset_xcheck RESET_XCHECK_NETLIST=$(METAL_DIR)/final.v RESET_XCHECK_DIR=$(METAL_CHECKS)/reset_xcheck
	$(MAKE) scan_shift SCAN_SHIFT_DATABASE=$(METAL_FINAL_DB) SCAN_SHIFT_CHAINS=$(METAL_CHAINS) \
	    SCAN_SHIFT_DIR=$(METAL_CHECKS)/scan_shift
	$(MAKE) check_gating GATING_NETLIST=$(METAL_DIR)/final.v GATING_DIR=$(METAL_CHECKS)/check_gating GATING_SPARES='spare_*' \
	    GATING_USED=$(METAL_USED) GATING_SECTION="$(METAL_SECTION)"
	python3 eco/check_eco_cells.py --def $(METAL_DIR)/final.def --groups $(ECO_SPARE_GROUPS) --used $(METAL_USED)
	$(MAKE) view-agreement $(METAL_AGREEMENT) AGREEMENT_TABLE=$(METAL_CHECKS)/view_agreement/view_agreement.rst
	$(MAKE) check_views $(METAL_READBACK) VIEWS_TABLE=$(METAL_CHECKS)/liberty_timing.rst
	$(MAKE) worst-paths $(METAL_WORST_PATHS) WORST_PATHS_DIR=$(METAL_CHECKS)/worst_paths \
	    WORST_PATHS_RST=$(METAL_CHECKS)/worst_paths.rst
	python3 scripts/compare_pins.py $(ECO_HANDOFF)/zaratite.lef $(METAL_HANDOFF)/zaratite.lef

# Release 1.4's views are listed against those of release 1.1.1.
METAL_MANIFEST_ARGUMENTS = --dir $(METAL_HANDOFF) --run "$(METAL_RUN)" \
    --previous $(ECO_VIEWS_MANIFEST) --previous-name "1.1.1" --previous-lef $(ECO_VIEWS_HANDOFF)/zaratite.lef \
    --previous-sdc-dir $(ECO_VIEWS_HANDOFF)

metal-manifest: metal-layout eco-views scripts/manifest.py
	python3 scripts/manifest.py $(METAL_MANIFEST_ARGUMENTS) --out $(METAL_MANIFEST)

metal-manifest-check: metal-layout eco-views scripts/manifest.py
	@mkdir -p $(METAL_CHECKS)
	@python3 scripts/manifest.py $(METAL_MANIFEST_ARGUMENTS) --out $(METAL_CHECKS)/manifest_1_4.rst
	@diff $(METAL_MANIFEST) $(METAL_CHECKS)/manifest_1_4.rst \
	    || { echo "metal-manifest-check: the views of release 1.4 differ from $(METAL_MANIFEST)"; exit 1; }
	@echo "metal-manifest-check: the views of release 1.4 match $(METAL_MANIFEST)"

# The tables of the documents on release 1.4, from its sign-off run
metal-tables: metal-manifest $(METAL_CHAINS)
	python3 eco/check_eco_cells.py --def $(METAL_DIR)/final.def --groups $(ECO_SPARE_GROUPS) --used $(METAL_USED) \
	    --table doc/generated/spare_groups_1_4.rst --run "$(METAL_RUN)"
	$(MAKE) worst-paths $(METAL_WORST_PATHS) WORST_PATHS_DIR=$(METAL_CHECKS)/worst_paths \
	    WORST_PATHS_RST=runs/worst_paths_1_4.rst
	$(MAKE) view-agreement $(METAL_AGREEMENT) AGREEMENT_TABLE=doc/generated/view_agreement_1_4.rst
	$(MAKE) check_views $(METAL_READBACK) VIEWS_TABLE=doc/generated/liberty_timing_1_4.rst
	{ echo ".. Generated by make metal-tables from the 1.4 layout of $(METAL_RUN) (metal/new_paths.tcl)."; echo; \
	  echo "::"; echo; sed 's/^/    /' $(METAL_DIR)/new_paths_func.rpt; echo; sed 's/^/    /' $(METAL_DIR)/new_paths_shift.rpt; \
	  echo; echo "::"; echo; sed 's/^/    /' $(METAL_USED); } > doc/generated/new_paths_1_4.rst

# ----------------------------------------------------------------------------
# Bad inputs of release 1.4's own checks
# ----------------------------------------------------------------------------

# The spare check must refuse a used list without the flip-flop and one that
# names a free spare; the floorplan check must refuse the chains without the
# used list; the gating check must refuse the netlist without the 1.4 table;
# the scan shift must fail with chain 5 one flip-flop short; the pin comparison must refuse
# an abstract with its outline one site wider; the spare patch must stop on
# a kept net that no layout net matches; and the equivalence check must find
# the 1.1 netlist unequal to the 1.4 RTL.
METAL_BAD := $(METAL_CHECKS)/bad

.PHONY: metal-checks_bad

metal-checks_bad: metal-layout $(METAL_CHAINS)
	@rm -rf $(METAL_BAD)
	@mkdir -p $(METAL_BAD)
	@grep -v "spare_1_8_flop\|^#" $(METAL_USED) > $(METAL_BAD)/no_flop.txt
	@if python3 eco/check_eco_cells.py --def $(METAL_DIR)/final.def --groups $(ECO_SPARE_GROUPS) --used $(METAL_BAD)/no_flop.txt \
	    > $(METAL_BAD)/no_flop.log 2>&1; then echo "metal-checks_bad: the used list without the flip-flop passed"; exit 1; fi
	@grep -m1 "spare_1_8_flop/CLK is not tied" $(METAL_BAD)/no_flop.log
	@{ cat $(METAL_USED); echo "spare_0_3_mux2 sg13g2_mux2_1 read none"; } > $(METAL_BAD)/free_listed.txt
	@if python3 eco/check_eco_cells.py --def $(METAL_DIR)/final.def --groups $(ECO_SPARE_GROUPS) --used $(METAL_BAD)/free_listed.txt \
	    > $(METAL_BAD)/free_listed.log 2>&1; then echo "metal-checks_bad: a free spare listed as used passed"; exit 1; fi
	@grep -m1 "spare_0_3_mux2 is listed as used but drives nothing" $(METAL_BAD)/free_listed.log
	@if python3 scripts/check_floorplan.py --def $(METAL_DIR)/final.def --flow flow --spares 'spare_*' \
	    > $(METAL_BAD)/floorplan.log 2>&1; then echo "metal-checks_bad: the chains passed without the used list"; exit 1; fi
	@grep -m1 "scan chains .*FAIL" $(METAL_BAD)/floorplan.log
	@if python3 scripts/check_gating.py $(METAL_DIR)/final.v --spares 'spare_*' --used-spares $(METAL_USED) \
	    > $(METAL_BAD)/gating.log 2>&1; then echo "metal-checks_bad: the gating check passed without the 1.4 table"; exit 1; fi
	@grep -m1 "ungated group spare_1_8_flop (1 bits) matches no entry" $(METAL_BAD)/gating.log
	@awk '$$1 == 5 && !done { done = 1; next } { print }' $(METAL_CHAINS) > $(METAL_BAD)/short_chains.txt
	@test $$(grep -c '^5 ' $(METAL_BAD)/short_chains.txt) -eq $$(( $$(grep -c '^5 ' $(METAL_CHAINS)) - 1 ))
	@if $(MAKE) -s scan_shift SCAN_SHIFT_DATABASE=$(METAL_FINAL_DB) SCAN_SHIFT_CHAINS=$(METAL_BAD)/short_chains.txt \
	    SCAN_SHIFT_DIR=$(METAL_BAD)/scan_shift > $(METAL_BAD)/scan_shift.log 2>&1; then \
	    echo "metal-checks_bad: the scan shift passed with chain 5 one short"; exit 1; fi
	@grep -m1 "SCAN SHIFT FAIL" $(METAL_BAD)/scan_shift.log
	@awk '/^  SIZE / && !done { $$2 = sprintf("%.2f", $$2 + 0.48); done = 1 } { print }' \
	    $(METAL_HANDOFF)/zaratite.lef > $(METAL_BAD)/wide.lef
	@if python3 scripts/compare_pins.py $(ECO_HANDOFF)/zaratite.lef $(METAL_BAD)/wide.lef > $(METAL_BAD)/wide.log 2>&1; then \
	    echo "metal-checks_bad: the wider outline passed"; exit 1; fi
	@cat $(METAL_BAD)/wide.log | head -3
	@sed 's/^request_strobe .*/request_strobe       register   u_axi_slave.request_strobe[1]/' metal/logic_ports.txt \
	    > $(METAL_BAD)/logic_ports.txt
	@if python3 metal/spare_patch.py --routed $(ECO_DIR)/final.v --logic $(METAL_LOGIC) --ports $(METAL_BAD)/logic_ports.txt \
	    --liberty $(ECO_LIBERTY) --out $(METAL_BAD)/patch.txt --report $(METAL_BAD)/patch.rpt > $(METAL_BAD)/patch.log 2>&1; then \
	    echo "metal-checks_bad: the spare patch took a strobe bit that no layout decode reads"; exit 1; fi
	@grep -m1 "kept net status_write" $(METAL_BAD)/patch.log
	$(MAKE) view-agreement_bad $(METAL_AGREEMENT)
	$(MAKE) check_views_bad $(METAL_READBACK)
	$(MAKE) --no-print-directory $(METAL_EQUIVALENCE) metal-equivalence_bad
	@echo "metal-checks_bad: the 1.1 netlist against the 1.4 RTL, the short and padded used lists, the chains without the used list, the gating check without the 1.4 table, the short chain, the wider outline, the wrong strobe bit, the optimistic view and the bad views of the read-back were refused"

# ----------------------------------------------------------------------------
# The kit's extra DRC rules
# ----------------------------------------------------------------------------

# Sign-off's drc with the extra rules on, once, on the final 1.4 GDS. It
# takes about an hour, so it runs by hand and outside CI.
.PHONY: metal-drc-extra

metal-drc-extra: metal-layout
	signoff run signoff/zaratite_metal_extra_rules.toml --only drc --out $(SIGNOFF_DIR)/metal_extra_rules

# Sign-off's drc with the kit's density rules on, once, on the same GDS. The
# block has no fill, so it measures what the chip's fill must bring; it runs
# by hand and outside CI.
.PHONY: metal-drc-density

metal-drc-density: metal-layout
	signoff run signoff/zaratite_metal_density.toml --only drc --out $(SIGNOFF_DIR)/metal_density

# ----------------------------------------------------------------------------
# Continuous integration of release 1.4
# ----------------------------------------------------------------------------

# CI builds release 1.1 on the way to the faster grade, so the metal stage
# runs on its database in seconds. Its checks: the spares and chains with
# the used list, the chains traced from the database, equivalence of the
# changed netlist with the 1.4 RTL. That the 1.1 netlist is found unequal
# to the 1.4 RTL is shown outside CI (metal-checks_bad), since it takes two
# minutes.
# The 1.4 RTL contains release 1.0's and 1.1's, so CI runs the coverage and
# mutants once, here, and the bench on every level.
.PHONY: signoff-quick-metal signoff-early-metal metal-ci-checks metal-equivalence_bad

# The equivalence check finds the synthesis stages under FLOW_DIR. Its
# trailing /. keeps the flow's rules for that folder apart from this file's,
# and the databases and netlist that this file builds are taken as they are.
METAL_EQUIVALENCE = -o $(METAL_ECO_DB) -o $(METAL_DIR)/./synth/zaratite.v FLOW_DIR=$(METAL_DIR)/. \
    EQUIVALENCE_DATABASE=$(METAL_ECO_DB) RTL_FILES="$$(ls $(METAL_SRC)/rtl/*.sv | sort | tr '\n' ' ')" \
    EQUIVALENCE_DIR=$(METAL_DIR)/equivalence

signoff-quick-metal: $(METAL_SRC)/patched
	signoff run signoff/zaratite_metal.toml --only lock,design,bench,coverage,mutants --out $(SIGNOFF_DIR)/quick_metal

signoff-early-metal: metal-eco
	signoff run signoff/zaratite_metal.toml --early $(METAL_DIR)/10_eco.def --out $(SIGNOFF_DIR)/early_metal

metal-ci-checks: metal-eco $(METAL_NETLIST)
	python3 eco/check_eco_cells.py --def $(METAL_DIR)/10_eco.def --groups $(ECO_SPARE_GROUPS) --used $(METAL_USED)
	python3 scripts/check_floorplan.py --def $(METAL_DIR)/10_eco.def --flow flow --spares 'spare_*' --used-spares $(METAL_USED)
	@CHAINS_DATABASE=$(METAL_ECO_DB) CHAINS_LIST=$(METAL_DIR)/scan_chains_eco.txt $(PNR) scripts/trace_chains.tcl \
	    > $(METAL_DIR)/trace_chains_eco.log 2>&1 || { tail -5 $(METAL_DIR)/trace_chains_eco.log; exit 1; }
	@grep "^trace_chains" $(METAL_DIR)/trace_chains_eco.log
	$(MAKE) --no-print-directory $(METAL_EQUIVALENCE) equivalence

metal-equivalence_bad:
	$(call equivalence_run,$(ECO_DIR)/final.v,$(METAL_DIR)/equivalence/work_1_1)
	@test "$$(cat $(METAL_DIR)/equivalence/work_1_1/status)" = 1 \
	    && echo "metal-equivalence_bad: the 1.1 netlist is found unequal to the 1.4 RTL, as it must be"

# ----------------------------------------------------------------------------
# Mutants of the release 1.4 logic
# ----------------------------------------------------------------------------

# Sign-off draws its mutants over the whole RTL, and none of run 24's fell on
# the new register, so each edit of tests/cases/metal_mutants/edits.txt is
# made to a copy of the 1.4 RTL and the 1.4 bench must fail on it.
METAL_MUTANT_EDITS := tests/cases/metal_mutants/edits.txt
METAL_MUTANT_DIR   := $(METAL_CHECKS)/mutants
METAL_MUTANT_NAMES := $(shell awk '!/^\#/ && NF { print $$1 }' $(METAL_MUTANT_EDITS))
METAL_MUTANT_LOGS  := $(addprefix $(METAL_MUTANT_DIR)/,$(addsuffix .log,$(METAL_MUTANT_NAMES)))

.PHONY: metal-mutants

$(METAL_MUTANT_DIR)/%.log: $(METAL_SRC)/patched $(METAL_MUTANT_EDITS)
	@line="$$(awk '$$1 == "$*"' $(METAL_MUTANT_EDITS))"; \
	file=$$(echo "$$line" | awk '{ print $$2 }'); run=$$(echo "$$line" | awk '{ print $$3 }'); \
	edit=$$(echo "$$line" | sed -E 's/^[^ ]+ +[^ ]+ +[^ ]+ +//'); \
	rm -rf $(METAL_MUTANT_DIR)/$* && mkdir -p $(METAL_MUTANT_DIR)/$* && cp -r $(METAL_SRC)/rtl $(METAL_MUTANT_DIR)/$*/; \
	sed -i "$$edit" $(METAL_MUTANT_DIR)/$*/rtl/$$file; \
	if cmp -s $(METAL_SRC)/rtl/$$file $(METAL_MUTANT_DIR)/$*/rtl/$$file; then echo "metal-mutants: $* changed nothing"; exit 1; fi; \
	if $(MAKE) -s -f tb/bench.mk bench-run BENCH_THREADS=2 BENCH_DIR=$(METAL_MUTANT_DIR)/$*/bench \
	    BENCH_RTL="$$(ls $(METAL_MUTANT_DIR)/$*/rtl/*.sv | tr '\n' ' ')" BENCH_FILES=$(METAL_SRC)/tb/zaratite_tb.sv \
	    RUN="+test=$$run" > $@.run 2>&1; then echo "metal-mutants: $* survived +test=$$run"; exit 1; fi; \
	grep -m1 "BENCH FAIL" $@.run > $@ || { tail -5 $@.run; echo "metal-mutants: $* stopped without a bench failure"; exit 1; }; \
	echo "metal-mutants: $* caught by +test=$$run: $$(cut -c1-150 $@)"

metal-mutants: $(METAL_MUTANT_LOGS)
	@echo "metal-mutants: all $(words $(METAL_MUTANT_LOGS)) mutants of the 1.4 logic caught"

# ----------------------------------------------------------------------------
# Cycle-exact test of the register unit
# ----------------------------------------------------------------------------

# The block's bench meets a set and a clear of STATUS bit 4 in one cycle by
# the response timing that it measures. metal/track_stall_unit_tb.sv drives
# the 1.4 register unit alone, with the clear and the set at edges that it
# chooses, and must pass on the 1.4 RTL. Its bad inputs are the mutants of
# tests/cases/metal_mutants/edits.txt in the register unit that change bit
# 4's set, clear, reset or read; each must make it fail.
METAL_UNIT_DIR     := $(METAL_CHECKS)/unit
METAL_UNIT_BENCH   := metal/track_stall_unit_tb.sv
METAL_UNIT_MUTANTS := set_loses clear_bit clear_strobe reset_kept read_zero
METAL_UNIT_CELLS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
METAL_UNIT_BUILD    = verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
                      -Wno-MULTIDRIVEN -DFUNCTIONAL -DUNIT_DELAY= --top-module track_stall_unit_tb -j 2 \
                      $(METAL_UNIT_BENCH) $(METAL_SRC)/rtl/clock_gate.sv $(METAL_SRC)/rtl/revision_tie.sv \
                      $(METAL_UNIT_CELLS)/sg13g2_udp.v $(METAL_UNIT_CELLS)/sg13g2_stdcell.v

.PHONY: metal-unit-test metal-unit-test_bad

metal-unit-test: $(METAL_SRC)/patched $(METAL_UNIT_BENCH)
	@rm -rf $(METAL_UNIT_DIR)/good && mkdir -p $(METAL_UNIT_DIR)/good
	@$(METAL_UNIT_BUILD) $(METAL_SRC)/rtl/config_registers.sv -Mdir $(METAL_UNIT_DIR)/good/obj \
	    > $(METAL_UNIT_DIR)/good/build.log 2>&1 || { tail -20 $(METAL_UNIT_DIR)/good/build.log; exit 1; }
	@$(METAL_UNIT_DIR)/good/obj/Vtrack_stall_unit_tb > $(METAL_UNIT_DIR)/good/run.log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] || ! grep -q "^UNIT PASS" $(METAL_UNIT_DIR)/good/run.log; then \
	    tail -5 $(METAL_UNIT_DIR)/good/run.log; echo "metal-unit-test: failed on the 1.4 RTL"; exit 1; fi; \
	echo "metal-unit-test: $$(grep -m1 '^UNIT PASS' $(METAL_UNIT_DIR)/good/run.log) on the 1.4 register unit"

metal-unit-test_bad: $(METAL_SRC)/patched $(METAL_UNIT_BENCH) $(METAL_MUTANT_EDITS)
	@for mutant in $(METAL_UNIT_MUTANTS); do \
	    dir=$(METAL_UNIT_DIR)/$$mutant; rm -rf $$dir && mkdir -p $$dir; \
	    line="$$(awk -v name=$$mutant '$$1 == name' $(METAL_MUTANT_EDITS))"; \
	    [ "$$(echo "$$line" | awk '{ print $$2 }')" = config_registers.sv ] \
	        || { echo "metal-unit-test_bad: $$mutant is not an edit of config_registers.sv"; exit 1; }; \
	    edit=$$(echo "$$line" | sed -E 's/^[^ ]+ +[^ ]+ +[^ ]+ +//'); \
	    cp $(METAL_SRC)/rtl/config_registers.sv $$dir/config_registers.sv; \
	    sed -i "$$edit" $$dir/config_registers.sv; \
	    if cmp -s $(METAL_SRC)/rtl/config_registers.sv $$dir/config_registers.sv; then \
	        echo "metal-unit-test_bad: $$mutant changed nothing"; exit 1; fi; \
	    $(METAL_UNIT_BUILD) $$dir/config_registers.sv -Mdir $$dir/obj > $$dir/build.log 2>&1 \
	        || { tail -20 $$dir/build.log; echo "metal-unit-test_bad: $$mutant did not build"; exit 1; }; \
	    if $$dir/obj/Vtrack_stall_unit_tb > $$dir/run.log 2>&1; then \
	        echo "metal-unit-test_bad: $$mutant survived"; exit 1; fi; \
	    grep -m1 "^UNIT FAIL" $$dir/run.log > /dev/null \
	        || { tail -5 $$dir/run.log; echo "metal-unit-test_bad: $$mutant stopped without a unit failure"; exit 1; }; \
	    echo "metal-unit-test_bad: $$mutant caught: $$(grep -m1 '^UNIT FAIL' $$dir/run.log | cut -c1-120)"; \
	done
	@echo "metal-unit-test_bad: all $(words $(METAL_UNIT_MUTANTS)) mutants of the register unit caught"

# ----------------------------------------------------------------------------
# Picture of the change
# ----------------------------------------------------------------------------

# The used spares and the nets on their pins, over the part of the core that
# holds them. The picture needs the GUI's selection, so OpenROAD runs with
# -gui on the offscreen platform.
.PHONY: metal-picture

metal-picture: $(METAL_FINAL_DB) metal/change_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(METAL_DIR)/final.def PICTURE_USED=$(METAL_USED) \
	    PICTURE_AREA="1350 50 2266 760" PICTURE_PNG=doc/layout_1_4_change.png \
	    openroad -gui -exit -no_init metal/change_picture.tcl > $(METAL_DIR)/change_picture.log 2>&1
