# ============================================================================
# eco.mk  Release 1.1 as a functional ECO on the release 1.0 layout
# ============================================================================

ECO_DIR     := build/eco
ECO_SRC     := $(ECO_DIR)/src
ECO_STAMPS  := $(ECO_DIR)/stamps
ECO_PATCHES := $(sort $(wildcard eco/*.patch))

.PHONY: eco-source eco-synth eco-patch eco-frozen eco-frozen-check eco-handoff eco-layout

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The 1.0 RTL and bench stay as they are. Release 1.1 is a copy of them with
# the patches applied.
ECO_SOURCE_INPUTS := $(sort $(wildcard rtl/*.sv)) $(sort $(wildcard tb/*.sv)) tb/plusargs.txt $(ECO_PATCHES)

$(ECO_STAMPS)/source.md5: $(ECO_SOURCE_INPUTS) FORCE
	@mkdir -p $(ECO_STAMPS)
	@md5sum $(ECO_SOURCE_INPUTS) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_SRC)/patched: $(ECO_STAMPS)/source.md5
	@rm -rf $(ECO_SRC)
	@mkdir -p $(ECO_SRC)
	cp -r rtl tb $(ECO_SRC)/
	@for patch in $(ECO_PATCHES); do \
	    patch -p1 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch || exit 1; \
	done
	@touch $@

eco-source: $(ECO_SRC)/patched

# ----------------------------------------------------------------------------
# Synthesis of release 1.1
# ----------------------------------------------------------------------------

ECO_NETLIST   := $(ECO_DIR)/synth/zaratite.v
ECO_RTL_FILES  = $(sort $(wildcard $(ECO_SRC)/rtl/*.sv))

$(ECO_STAMPS)/synth.md5: $(ECO_SRC)/patched tools/synth.tcl tools/tools.mk $(SYNTH_SDC) FORCE
	@mkdir -p $(ECO_STAMPS)
	@{ md5sum tools/synth.tcl tools/tools.mk $(SYNTH_SDC) $(ECO_RTL_FILES); echo 'threads=$(NUM_THREADS) $(SYNTH)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(ECO_NETLIST): $(ECO_STAMPS)/synth.md5
	@mkdir -p $(ECO_DIR)/synth
	@echo "synthesis of release 1.1: $(ECO_DIR)/synth"
	@$(SYNTH) $(ECO_DIR)/synth $(SYNTH_SDC) $(ECO_RTL_FILES) > $(ECO_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/synth/synth.log; exit 1; }

eco-synth: $(ECO_NETLIST)

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

# The patch takes the routed 1.0 netlist to the 1.1 function. It changes only
# the configuration registers, where the new register is read.
ECO_PATCH   := $(ECO_DIR)/patch.tcl
ECO_LIBERTY := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach macro,2P_512x32 1P_512x32 1P_512x64, \
                   $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_$(macro)_c2_bm_bist_slow_1p08V_125C.lib)

# The patch proves its equalities with the SAT solver of python-sat, which
# is installed from requirements.txt where it is missing.
$(ECO_STAMPS)/python.md5: requirements.txt
	@mkdir -p $(ECO_STAMPS)
	@python3 -c 'import pysat' 2> /dev/null || python3 -m pip install -q -r requirements.txt
	@python3 -c 'import pysat' || { echo "python-sat is missing: python3 -m pip install -r requirements.txt"; exit 1; }
	@md5sum requirements.txt > $@

$(ECO_PATCH): eco/netlist_patch.py $(NETLIST) $(ECO_NETLIST) $(FINAL_DB) $(ECO_STAMPS)/python.md5
	python3 eco/netlist_patch.py --old $(NETLIST) --new $(ECO_NETLIST) --routed $(FLOW_DIR)/final.v \
	    --module u_config_registers --liberty $(ECO_LIBERTY) --out $@ --report $(ECO_DIR)/patch.rpt \
	    --frozen $(ECO_REMOVED) --frozen-flops 'spare_*_flop' > $(ECO_DIR)/patch.log 2>&1 || { cat $(ECO_DIR)/patch.log; exit 1; }

eco-patch: $(ECO_PATCH)

# The cells that the patch removes are named in the sign-off configuration.
# The committed table must be the one that the patch writes today.
ECO_FROZEN  ?= signoff/zaratite_eco_removed.toml
ECO_REMOVED := $(ECO_DIR)/zaratite_eco_removed.toml

eco-frozen: $(ECO_PATCH)
	cp $(ECO_REMOVED) $(ECO_FROZEN)

eco-frozen-check: $(ECO_PATCH)
	@test -s $(ECO_REMOVED) || { echo "eco-frozen-check: the patch wrote no $(ECO_REMOVED)"; exit 1; }
	@diff $(ECO_FROZEN) $(ECO_REMOVED) \
	    || { echo "eco-frozen-check: $(ECO_FROZEN) differs from the patch; run make eco-frozen"; exit 1; }
	@echo "eco-frozen-check: $(ECO_FROZEN) names the $$(grep '^    \"' $(ECO_FROZEN) | grep -vc 'spare_') cells that the patch removes, and the spare flip-flops"

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

# The functional ECO starts from the final 1.0 database. Its routed result
# takes the name that the flow's timing ECO reads, so that the timing ECO,
# the final views and the GDS of release 1.1 come from the 1.0 scripts.
ECO_FUNCTIONAL_INPUTS := eco/functional_eco.tcl eco/free_space.tcl eco/spares.tcl $(ECO_PATCH) $(FINAL_DB) \
                         $(BACKEND_INPUTS)
ECO_FUNCTIONAL_DB     := $(ECO_DIR)/09_detail_route.odb
ECO_TIMING_DB         := $(ECO_DIR)/10_eco.odb
ECO_FINAL_DB          := $(ECO_DIR)/final.odb
ECO_GDS               := $(ECO_DIR)/zaratite.gds
ECO_HANDOFF           := $(ECO_DIR)/handoff

# $(call eco_stamp,INPUTS,SETTINGS)
define eco_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

$(ECO_STAMPS)/functional.md5: $(ECO_FUNCTIONAL_INPUTS) FORCE
	$(call eco_stamp,$(ECO_FUNCTIONAL_INPUTS),threads=$(NUM_THREADS) $(PNR))

$(ECO_FUNCTIONAL_DB): $(ECO_STAMPS)/functional.md5
	@echo "functional ECO: $@"
	@start=$$(date +%s); \
	FLOW_DIR=$(ECO_DIR) ECO_START_DB=$(FINAL_DB) ECO_PATCH=$(ECO_PATCH) \
	    $(PNR) eco/functional_eco.tcl > $(ECO_DIR)/09_functional_eco.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_DIR)/09_functional_eco.log; exit 1; }; \
	echo "functional ECO: $$(( $$(date +%s) - start )) s" > $(ECO_DIR)/09_functional_eco.time

$(ECO_STAMPS)/timing.md5: flow/eco.tcl $(BACKEND_INPUTS) $(ECO_FUNCTIONAL_DB) FORCE
	$(call eco_stamp,flow/eco.tcl $(BACKEND_INPUTS) $(ECO_FUNCTIONAL_DB),threads=$(NUM_THREADS) $(PNR))

$(ECO_TIMING_DB): $(ECO_STAMPS)/timing.md5
	@echo "timing ECO: $@"
	@FLOW_DIR=$(ECO_DIR) $(PNR) flow/eco.tcl > $(ECO_DIR)/10_eco.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_DIR)/10_eco.log; exit 1; }

$(ECO_STAMPS)/finish.md5: flow/finish.tcl $(BACKEND_INPUTS) $(MODE_SDCS) $(ECO_TIMING_DB) FORCE
	$(call eco_stamp,flow/finish.tcl $(BACKEND_INPUTS) $(MODE_SDCS) $(ECO_TIMING_DB),threads=$(NUM_THREADS) $(PNR))

$(ECO_FINAL_DB): $(ECO_STAMPS)/finish.md5
	@echo "finish of release 1.1: $@"
	@FLOW_DIR=$(ECO_DIR) $(PNR) flow/finish.tcl > $(ECO_DIR)/final.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_DIR)/final.log; exit 1; }
	@for mode in func shift; do \
	    FLOW_DIR=$(ECO_DIR) FINISH_MODE=$$mode FLOW_SDC=constraints/zaratite_$$mode.sdc \
	    $(PNR) flow/finish.tcl > $(ECO_DIR)/final_$$mode.log 2>&1 \
	        || { rm -f $@; tail -20 $(ECO_DIR)/final_$$mode.log; exit 1; }; \
	done

$(ECO_STAMPS)/gds.md5: flow/gds.py $(ECO_FINAL_DB) FORCE
	$(call eco_stamp,flow/gds.py $(ECO_FINAL_DB),$(KLAYOUT))

$(ECO_GDS): $(ECO_STAMPS)/gds.md5
	@echo "gds of release 1.1: $@"
	@$(KLAYOUT) -r flow/gds.py -rd routed_def=$(ECO_DIR)/final.def -rd block_gds=$@ \
	    > $(ECO_DIR)/gds.log 2>&1 || { rm -f $@; tail -20 $(ECO_DIR)/gds.log; exit 1; }

# The views of release 1.1, written as those of 1.0
$(ECO_STAMPS)/handoff.md5: flow/handoff.tcl scripts/lef_antenna.py constraints/zaratite_func.sdc $(ECO_FINAL_DB) FORCE
	$(call eco_stamp,flow/handoff.tcl scripts/lef_antenna.py constraints/zaratite_func.sdc $(ECO_FINAL_DB),threads=$(NUM_THREADS) $(PNR))

$(ECO_HANDOFF)/zaratite.lef: $(ECO_STAMPS)/handoff.md5
	@echo "handoff of release 1.1: $(ECO_HANDOFF)"
	@mkdir -p $(ECO_HANDOFF) $(ECO_DIR)/handoff_work
	@rm -f $(ECO_HANDOFF)/*.log $(ECO_HANDOFF)/model_*.sdc
	@for corner in slow fast; do \
	    FLOW_DIR=$(ECO_DIR) HANDOFF_CORNER=$$corner $(PNR) flow/handoff.tcl > $(ECO_DIR)/handoff_work/$$corner.log 2>&1 \
	        || { tail -20 $(ECO_DIR)/handoff_work/$$corner.log; exit 1; }; \
	done
	@FLOW_DIR=$(ECO_DIR) $(PNR) flow/handoff.tcl > $(ECO_DIR)/handoff_work/views.log 2>&1 \
	    || { tail -20 $(ECO_DIR)/handoff_work/views.log; exit 1; }
	@python3 scripts/lef_antenna.py --def $(ECO_DIR)/final.def --lef $(ECO_DIR)/handoff_work/zaratite_abstract.lef \
	    --out $@ > $(ECO_DIR)/handoff_work/antenna.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_DIR)/handoff_work/antenna.log; exit 1; }

$(ECO_HANDOFF)/zaratite.gds: $(ECO_GDS)
	@mkdir -p $(ECO_HANDOFF)
	cp $< $@

eco-handoff: $(ECO_HANDOFF)/zaratite.lef $(ECO_HANDOFF)/zaratite.gds

eco-layout: eco-handoff

# ----------------------------------------------------------------------------
# Own checks and tables of release 1.1
# ----------------------------------------------------------------------------

# The run that the tables of release 1.1 name
ECO_RUN        ?= run 11
ECO_SIGNOFF    := build/signoff/eco
ECO_CHECKS     := build/checks/eco
ECO_MANIFEST   := doc/generated/manifest_1_1.rst

.PHONY: eco-final-checks eco-manifest eco-tables manifest-check eco-checks_bad

# The spare groups that the specification gives (section 11.3)
ECO_SPARE_GROUPS := 66

# The final checks of release 1.0, on the 1.1 database and views, and the
# tie pairs and spares of release 1.1
eco-final-checks: eco-layout
	FANOUT_DB=$(ECO_FINAL_DB) $(PNR) scripts/fanout_check.tcl
	python3 scripts/fit_latency.py $(ECO_DIR)/final.v --limit 20
	python3 scripts/check_floorplan.py --def $(ECO_DIR)/final.def --flow flow --spares 'spare_*'
	$(MAKE) reset_xcheck RESET_XCHECK_NETLIST=$(ECO_DIR)/final.v RESET_XCHECK_DIR=$(ECO_CHECKS)/reset_xcheck
	$(MAKE) scan_shift SCAN_SHIFT_DATABASE=$(ECO_FINAL_DB) SCAN_SHIFT_DIR=$(ECO_CHECKS)/scan_shift
	$(MAKE) check_gating GATING_NETLIST=$(ECO_DIR)/final.v GATING_DIR=$(ECO_CHECKS)/check_gating GATING_SPARES='spare_*'
	$(MAKE) eco-frozen-check
	python3 eco/check_eco_cells.py --def $(ECO_DIR)/final.def --groups $(ECO_SPARE_GROUPS)
	$(MAKE) eco-views-checks

# The views of every release must still be the ones that its manifest lists.
manifest-check: handoff eco-handoff fast-layout eco-views compact-layout metal-layout low-power-layout scripts/manifest.py
	@mkdir -p $(ECO_CHECKS)
	@python3 scripts/manifest.py --dir $(HANDOFF_DIR) --out $(ECO_CHECKS)/manifest_1_0.rst --run "$(RUN_NAME)"
	@diff $(MANIFEST) $(ECO_CHECKS)/manifest_1_0.rst \
	    || { echo "manifest-check: the views of release 1.0 differ from $(MANIFEST)"; exit 1; }
	@echo "manifest-check: the views of release 1.0 match $(MANIFEST)"
	@python3 scripts/manifest.py --dir $(ECO_HANDOFF) --out $(ECO_CHECKS)/manifest_1_1.rst --run "$(ECO_RUN)" \
	    --previous $(MANIFEST) --previous-name "1.0" --previous-lef $(HANDOFF_DIR)/zaratite.lef
	@diff $(ECO_MANIFEST) $(ECO_CHECKS)/manifest_1_1.rst \
	    || { echo "manifest-check: the views of release 1.1 differ from $(ECO_MANIFEST)"; exit 1; }
	@echo "manifest-check: the views of release 1.1 match $(ECO_MANIFEST)"
	@$(MAKE) --no-print-directory fast-manifest-check
	@$(MAKE) --no-print-directory eco-views-manifest-check
	@$(MAKE) --no-print-directory compact-manifest-check
	@$(MAKE) --no-print-directory metal-manifest-check
	@$(MAKE) --no-print-directory low-power-manifest-check

# Release 1.1's manifest says which views changed from 1.0.
eco-manifest: eco-handoff handoff scripts/manifest.py
	python3 scripts/manifest.py --dir $(ECO_HANDOFF) --out $(ECO_MANIFEST) --run "$(ECO_RUN)" \
	    --previous $(MANIFEST) --previous-name "1.0" --previous-lef $(HANDOFF_DIR)/zaratite.lef

# The tables of the documents on the 1.1 layout, from its sign-off run. The
# tables on the standard grade's views and clock insertion come from release
# 1.1.1.
eco-tables: eco-manifest
	python3 eco/check_eco_cells.py --def $(ECO_DIR)/final.def --groups $(ECO_SPARE_GROUPS) \
	    --table doc/generated/spare_groups.rst --run "$(ECO_RUN)"
	$(MAKE) integration-tables INTEGRATION_RUN="$(ECO_RUN)" INTEGRATION_FLOW_DIR=$(ECO_DIR) \
	    INTEGRATION_REPORT=$(ECO_SIGNOFF)/report.json INTEGRATION_DIR=$(ECO_CHECKS)/integration \
	    INTEGRATION_SPARES='spare_*' INTEGRATION_TABLES=pin_table,supply_pins,scan_chains,power_rails
	$(MAKE) worst-paths WORST_PATHS_RUN="$(ECO_RUN)" WORST_PATHS_FLOW=$(ECO_DIR) \
	    WORST_PATHS_SIGNOFF=$(ECO_SIGNOFF) WORST_PATHS_DIR=$(ECO_CHECKS)/worst_paths

# ----------------------------------------------------------------------------
# Bad inputs of the own ECO checks
# ----------------------------------------------------------------------------

# A 1.1 netlist with one gate of the road input changed from NAND to NOR must
# stop the patch, the table of removed cells without its first cell must fail
# its check, and so must a 1.0 manifest with one checksum changed. A layout
# with one revision tie moved by a site and one spare input left open, and a
# group count one above the layout's, must fail the ECO cell check, and a
# revision of nine bits must stop the revision change. A slave that takes a
# read ahead of a write waiting with it must fail the 1.1 bench.
ECO_BAD := $(ECO_CHECKS)/bad

eco-checks_bad: $(ECO_PATCH) $(ECO_FINAL_DB) $(ECO_SRC)/patched
	@mkdir -p $(ECO_BAD)
	@awk '!done && /sg13g2_nand2_1 .u_road_input/ { sub(/sg13g2_nand2_1/, "sg13g2_nor2_1"); done = 1 } { print }' \
	    $(ECO_NETLIST) > $(ECO_BAD)/zaratite.v
	@if python3 eco/netlist_patch.py --old $(NETLIST) --new $(ECO_BAD)/zaratite.v --routed $(FLOW_DIR)/final.v \
	    --module u_config_registers --liberty $(ECO_LIBERTY) --out $(ECO_BAD)/patch.tcl \
	    --report $(ECO_BAD)/patch.rpt > $(ECO_BAD)/patch.log 2>&1; then \
	    echo "eco-checks_bad: the patch took a change outside the unit"; exit 1; fi
	@grep -m1 "changes function outside u_config_registers" $(ECO_BAD)/patch.log
	@awk '/^    "/ && !done { done = 1; next } { print }' $(ECO_FROZEN) > $(ECO_BAD)/removed.toml
	@if $(MAKE) -s eco-frozen-check ECO_FROZEN=$(ECO_BAD)/removed.toml > $(ECO_BAD)/frozen.log 2>&1; then \
	    echo "eco-checks_bad: the short table of removed cells passed"; exit 1; fi
	@grep -m1 "differs from the patch" $(ECO_BAD)/frozen.log
	@sed '0,/[0-9a-f]\{64\}/s//0000000000000000000000000000000000000000000000000000000000000000/' $(MANIFEST) \
	    > $(ECO_BAD)/manifest.rst
	@if $(MAKE) -s manifest-check MANIFEST=$(ECO_BAD)/manifest.rst > $(ECO_BAD)/manifest.log 2>&1; then \
	    echo "eco-checks_bad: the changed manifest passed"; exit 1; fi
	@grep -m1 "differ from" $(ECO_BAD)/manifest.log
	@perl -pe 's/(revision_bits\\\[3\\\]\.u_tie\.u_low \S+ \+ PLACED \( )(\d+)/$$1.($$2 + 480)/e; s/ \( spare_0_3_nand2 A \)//' \
	    $(ECO_DIR)/final.def > $(ECO_BAD)/final.def
	@if python3 eco/check_eco_cells.py --def $(ECO_BAD)/final.def --groups $(ECO_SPARE_GROUPS) > $(ECO_BAD)/cells.log 2>&1; then \
	    echo "eco-checks_bad: the moved tie and the open spare input passed"; exit 1; fi
	@grep -m1 "bit 3 ties .* are not abutted" $(ECO_BAD)/cells.log
	@grep -m1 "spare_0_3_nand2/A is not tied" $(ECO_BAD)/cells.log
	@if python3 eco/check_eco_cells.py --def $(ECO_DIR)/final.def --groups $$(( $(ECO_SPARE_GROUPS) + 1 )) > $(ECO_BAD)/groups.log 2>&1; then \
	    echo "eco-checks_bad: a missing spare group passed"; exit 1; fi
	@grep -m1 "spare groups, expected" $(ECO_BAD)/groups.log
	@mkdir -p $(ECO_BAD)/revision
	@if FLOW_DIR=$(ECO_BAD)/revision REVISION_START_DB=$(ECO_FINAL_DB) REVISION_VALUE=0x1FF \
	    $(PNR) eco/revision_change.tcl > $(ECO_BAD)/revision.log 2>&1; then \
	    echo "eco-checks_bad: the revision 0x1FF was wired"; exit 1; fi
	@grep -m1 -o "revision: 0x1FF does not fit the 8 revision bits" $(ECO_BAD)/revision.log
	@rm -rf $(ECO_BAD)/rtl && cp -r $(ECO_SRC)/rtl $(ECO_BAD)/rtl
	@sed -i 's/if (!core_reset_active \&\& awvalid \&\& wvalid) begin/if (!core_reset_active \&\& awvalid \&\& wvalid \&\& !arvalid) begin/' \
	    $(ECO_BAD)/rtl/axi_slave.sv
	@grep -q 'wvalid && !arvalid' $(ECO_BAD)/rtl/axi_slave.sv || { echo "eco-checks_bad: the read-first slave was not made"; exit 1; }
	@if $(MAKE) -s -f tb/bench.mk bench-run BENCH_DIR=$(ECO_BAD)/bench BENCH_RTL="$$(ls $(ECO_BAD)/rtl/*.sv | tr '\n' ' ')" \
	    BENCH_FILES=$(ECO_SRC)/tb/zaratite_tb.sv RUN="+test=directed" > $(ECO_BAD)/bench.log 2>&1; then \
	    echo "eco-checks_bad: the bench passed a slave that takes the read first"; exit 1; fi
	@grep -m1 -o "write and read of 001c together: write accepted at edge .*" $(ECO_BAD)/bench.log
	@echo "eco-checks_bad: the patch, the table of removed cells, the manifest check, the ECO cell check, the revision change and the bench each refused their bad input"

# ----------------------------------------------------------------------------
# Trial of a metal-only revision change
# ----------------------------------------------------------------------------

# The revision bits of the 1.1 layout are rewired to REVISION_VALUE in a copy,
# and sign-off's frozen check holds the result to the 1.1 base layers. It is
# run by hand, outside make and make signoff.
REVISION_VALUE ?= 0x12
REVISION_DIR   := build/revision

.PHONY: revision-trial eco-picture

revision-trial: eco-layout eco/revision_change.tcl
	@mkdir -p $(REVISION_DIR)
	FLOW_DIR=$(REVISION_DIR) REVISION_START_DB=$(ECO_FINAL_DB) REVISION_VALUE=$(REVISION_VALUE) \
	    $(PNR) eco/revision_change.tcl > $(REVISION_DIR)/revision.log 2>&1 \
	    || { tail -20 $(REVISION_DIR)/revision.log; exit 1; }
	@cat $(REVISION_DIR)/revision.rpt
	signoff run signoff/zaratite_revision.toml --only frozen --out $(SIGNOFF_DIR)/revision

# ----------------------------------------------------------------------------
# Picture of release 1.1 for the README
# ----------------------------------------------------------------------------

eco-picture: $(ECO_FINAL_DB) flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(ECO_DIR)/final.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=640 \
	    openroad -exit -no_init flow/final_picture.tcl > $(ECO_DIR)/readme_picture.log 2>&1
