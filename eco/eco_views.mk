# ============================================================================
# eco_views.mk  Release 1.1.1: standard grade views as sign-off times them
# ============================================================================

# Release 1.1.1 is the 1.1 layout, unchanged, with its Liberty views and
# SPEF written again with the cell Liberty that sign-off times with and the
# technology LEF's via resistances. Both come from the faster grade's cell
# Liberty folder and its wire step, read where they stand. The 1.1 final
# database, DEF, netlist and GDS are copied in unchanged, so the hand-off
# scripts of every release write this folder as well.

ECO_VIEWS_DIR      := build/eco_views
ECO_VIEWS_HANDOFF  := $(ECO_VIEWS_DIR)/handoff
ECO_VIEWS_STAMPS   := $(ECO_VIEWS_DIR)/stamps
ECO_VIEWS_CHECKS   := build/checks/eco_views
ECO_VIEWS_MANIFEST := doc/generated/manifest_1_1_1.rst
ECO_VIEWS_RUN      ?= run 19

ECO_VIEWS_SETTINGS := FLOW_DIR=$(ECO_VIEWS_DIR) CELL_LIBERTY_DIR=$(FAST_LIBERTY) FLOW_GRADE_STEPS=$(FAST_STEPS) \
                      FLOW_SDC=constraints/zaratite_flow.sdc
ECO_VIEWS_INPUTS   := eco/extract_views.tcl flow/setup.tcl flow/parasitics.tcl flow/finish.tcl flow/handoff.tcl \
                      scripts/lef_antenna.py $(FAST_STEPS)/after_wire_rc.tcl tools/tools.mk \
                      constraints/zaratite_flow.sdc constraints/zaratite_func.sdc constraints/zaratite_shift.sdc \
                      $(ECO_FINAL_DB) $(ECO_DIR)/final.def $(ECO_DIR)/final.v $(ECO_GDS)

.PHONY: eco-views eco-views-manifest eco-views-checks eco-views-tables eco-views-checks_bad

$(ECO_VIEWS_STAMPS)/views.md5: $(ECO_VIEWS_INPUTS) FORCE
	@mkdir -p $(ECO_VIEWS_STAMPS)
	@{ md5sum $(ECO_VIEWS_INPUTS); echo 'threads=$(NUM_THREADS) $(PNR) $(FAST_LIBERTY)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Extraction, then each mode's constraints as the timer resolves them on the
# new parasitics, then each corner's timing model in a session of its own,
# then the abstract and the other views. Every step reads the 1.1 database.
$(ECO_VIEWS_HANDOFF)/zaratite.lef: $(ECO_VIEWS_STAMPS)/views.md5
	@echo "views of release 1.1.1: $(ECO_VIEWS_HANDOFF)"
	@rm -rf $(ECO_VIEWS_HANDOFF) $(ECO_VIEWS_DIR)/handoff_work
	@mkdir -p $(ECO_VIEWS_HANDOFF) $(ECO_VIEWS_DIR)/handoff_work
	@for file in final.odb final.def final.v; do cp $(ECO_DIR)/$$file $(ECO_VIEWS_DIR)/$$file; done
	@start=$$(date +%s); \
	$(ECO_VIEWS_SETTINGS) $(PNR) eco/extract_views.tcl > $(ECO_VIEWS_DIR)/extract.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS_DIR)/extract.log; exit 1; }; \
	for mode in func shift; do \
	    $(ECO_VIEWS_SETTINGS) FINISH_MODE=$$mode FLOW_SDC=constraints/zaratite_$$mode.sdc \
	    $(PNR) flow/finish.tcl > $(ECO_VIEWS_DIR)/final_$$mode.log 2>&1 \
	        || { tail -20 $(ECO_VIEWS_DIR)/final_$$mode.log; exit 1; }; \
	done; \
	for corner in slow fast; do \
	    $(ECO_VIEWS_SETTINGS) HANDOFF_CORNER=$$corner HANDOFF_SDC=constraints/zaratite_func.sdc \
	    $(PNR) flow/handoff.tcl > $(ECO_VIEWS_DIR)/handoff_work/$$corner.log 2>&1 \
	        || { tail -20 $(ECO_VIEWS_DIR)/handoff_work/$$corner.log; exit 1; }; \
	done; \
	$(ECO_VIEWS_SETTINGS) $(PNR) flow/handoff.tcl > $(ECO_VIEWS_DIR)/handoff_work/views.log 2>&1 \
	    || { tail -20 $(ECO_VIEWS_DIR)/handoff_work/views.log; exit 1; }; \
	python3 scripts/lef_antenna.py --def $(ECO_VIEWS_DIR)/final.def --lef $(ECO_VIEWS_DIR)/handoff_work/zaratite_abstract.lef \
	    --out $@ > $(ECO_VIEWS_DIR)/handoff_work/antenna.log 2>&1 \
	    || { rm -f $@; tail -20 $(ECO_VIEWS_DIR)/handoff_work/antenna.log; exit 1; }; \
	cp $(ECO_GDS) $(ECO_VIEWS_HANDOFF)/zaratite.gds; \
	echo "views of release 1.1.1: $$(( $$(date +%s) - start )) s" > $(ECO_VIEWS_DIR)/views.time
	@cat $(ECO_VIEWS_DIR)/views.time

eco-views: $(ECO_VIEWS_HANDOFF)/zaratite.lef

# Which registers the port budgets count from, in 1.1 and in 1.1.1
.PHONY: eco-views-references

eco-views-references: eco-views eco-handoff
	@for mode in func shift; do \
	    for release in $(ECO_HANDOFF) $(ECO_VIEWS_HANDOFF); do \
	        grep -o -- '-reference_pin \[get_pins {[^}]*}\]' $$release/zaratite_$$mode.sdc | sort | uniq -c \
	            > $$release/../handoff_work/references_$$mode.txt; \
	    done; \
	    if cmp -s $(ECO_HANDOFF)/../handoff_work/references_$$mode.txt $(ECO_VIEWS_HANDOFF)/../handoff_work/references_$$mode.txt; then \
	        echo "eco-views-references: $$mode mode counts from the same registers in 1.1 and 1.1.1"; \
	    else \
	        echo "eco-views-references: $$mode mode counts from other registers in 1.1.1"; \
	        diff $(ECO_HANDOFF)/../handoff_work/references_$$mode.txt $(ECO_VIEWS_HANDOFF)/../handoff_work/references_$$mode.txt || true; \
	    fi; \
	done

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

# The 1.1.1 manifest says, view by view, what changed from 1.1.
ECO_VIEWS_MANIFEST_ARGUMENTS = --dir $(ECO_VIEWS_HANDOFF) --run "$(ECO_VIEWS_RUN)" \
    --previous $(ECO_MANIFEST) --previous-name "1.1" --previous-lef $(ECO_HANDOFF)/zaratite.lef \
    --previous-sdc-dir $(ECO_HANDOFF)

eco-views-manifest: eco-views eco-handoff scripts/manifest.py
	python3 scripts/manifest.py $(ECO_VIEWS_MANIFEST_ARGUMENTS) --out $(ECO_VIEWS_MANIFEST)

eco-views-manifest-check: eco-views eco-handoff scripts/manifest.py
	@mkdir -p $(ECO_VIEWS_CHECKS)
	@python3 scripts/manifest.py $(ECO_VIEWS_MANIFEST_ARGUMENTS) --out $(ECO_VIEWS_CHECKS)/manifest_1_1_1.rst
	@diff $(ECO_VIEWS_MANIFEST) $(ECO_VIEWS_CHECKS)/manifest_1_1_1.rst \
	    || { echo "eco-views-manifest-check: the views of release 1.1.1 differ from $(ECO_VIEWS_MANIFEST)"; exit 1; }
	@echo "eco-views-manifest-check: the views of release 1.1.1 match $(ECO_VIEWS_MANIFEST)"

# ----------------------------------------------------------------------------
# Own checks of release 1.1.1
# ----------------------------------------------------------------------------

# The layout views must be 1.1's byte for byte. The Liberty views must agree
# with sign-off's timing of the 1.1 layout within the faster grade's bound,
# and are read back with the budgets counted from the constraints' reference
# registers. The SPEF is compared with sign-off's extraction of the layout.
ECO_VIEWS_AGREEMENT = AGREEMENT_FLOW=$(ECO_DIR) AGREEMENT_SIGNOFF=$(ECO_SIGNOFF) AGREEMENT_VIEWS=$(ECO_VIEWS_HANDOFF) \
                      AGREEMENT_SDC=constraints/zaratite_func.sdc AGREEMENT_RUN="$(ECO_VIEWS_RUN)" \
                      AGREEMENT_DIR=$(ECO_VIEWS_CHECKS)/view_agreement
ECO_VIEWS_READBACK  = VIEWS_DIR=$(ECO_VIEWS_HANDOFF) VIEWS_CELL_LIBERTY=$(FAST_LIBERTY) VIEWS_BUILD= \
                      VIEWS_REFERENCE=$(ECO_VIEWS_CHECKS)/view_agreement VIEWS_WORK=$(ECO_VIEWS_CHECKS)/check_views \
                      VIEWS_DEF=$(ECO_DIR)/final.def VIEWS_RUN="$(ECO_VIEWS_RUN)"

# $(call eco_views_spef,TABLE): hand-off SPEF against sign-off's at both corners
define eco_views_spef
python3 scripts/compare_spef.py --def $(ECO_DIR)/final.def --run "$(ECO_VIEWS_RUN)" --out $(1) \
    --ours slow $(ECO_VIEWS_HANDOFF)/zaratite_slow.spef --signoff slow $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
    --ours fast $(ECO_VIEWS_HANDOFF)/zaratite_fast.spef --signoff fast $(ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
endef

.PHONY: eco-views-layout eco-views-ci

eco-views-layout: eco-views eco-handoff
	@for view in zaratite.gds zaratite.lef zaratite.v; do \
	    cmp $(ECO_HANDOFF)/$$view $(ECO_VIEWS_HANDOFF)/$$view \
	        || { echo "eco-views-layout: $$view of release 1.1.1 is not that of 1.1"; exit 1; }; \
	done
	@for file in final.odb final.def final.v; do \
	    cmp $(ECO_DIR)/$$file $(ECO_VIEWS_DIR)/$$file \
	        || { echo "eco-views-layout: $$file read for release 1.1.1 is not that of 1.1"; exit 1; }; \
	done
	@echo "eco-views-layout: GDS, abstract LEF and netlist are those of release 1.1, and so are the database and DEF read"

# Continuous integration builds release 1.1 on the way to the faster grade,
# so it writes the 1.1.1 views too and holds them to their manifest.
eco-views-ci: eco-views-layout eco-views-manifest-check spef-compare_bad

eco-views-checks: eco-views-layout
	$(MAKE) view-agreement $(ECO_VIEWS_AGREEMENT) AGREEMENT_TABLE=$(ECO_VIEWS_CHECKS)/view_agreement/view_agreement.rst
	$(MAKE) check_views $(ECO_VIEWS_READBACK) VIEWS_TABLE=$(ECO_VIEWS_CHECKS)/liberty_timing.rst
	@mkdir -p $(ECO_VIEWS_CHECKS)
	$(call eco_views_spef,$(ECO_VIEWS_CHECKS)/spef_agreement.rst)

# The tables of the documents on the standard grade's views, now 1.1.1's,
# with the 1.1 views' agreement kept as the figure of the withdrawn views.
eco-views-tables: eco-views-manifest
	$(MAKE) view-agreement $(ECO_VIEWS_AGREEMENT) AGREEMENT_TABLE=doc/generated/view_agreement_1_1_1.rst
	$(MAKE) check_views $(ECO_VIEWS_READBACK) VIEWS_TABLE=doc/generated/liberty_timing.rst
	$(call eco_views_spef,doc/generated/spef_agreement_1_1_1.rst)
	$(MAKE) integration-tables INTEGRATION_RUN="$(ECO_VIEWS_RUN)" INTEGRATION_FLOW_DIR=$(ECO_VIEWS_DIR) \
	    INTEGRATION_REPORT=$(ECO_SIGNOFF)/report.json INTEGRATION_DIR=$(ECO_VIEWS_CHECKS)/integration \
	    INTEGRATION_SPARES='spare_*' INTEGRATION_TABLES=clock_insertion CELL_LIBERTY_DIR=$(FAST_LIBERTY)
	-$(MAKE) view-agreement $(ECO_VIEWS_WITHDRAWN) AGREEMENT_DIR=$(ECO_VIEWS_CHECKS)/view_agreement_1_1 \
	    AGREEMENT_TABLE=doc/generated/view_agreement_1_1.rst
	@grep -q "port slacks compared" $(ECO_VIEWS_CHECKS)/view_agreement_1_1/summary.log \
	    || { echo "eco-views-tables: the measurement of the 1.1 views did not complete"; exit 1; }

# ----------------------------------------------------------------------------
# Bad inputs of release 1.1.1's checks
# ----------------------------------------------------------------------------

# The released 1.1 views, which were written with the kit's cell Liberty and
# 0.002 ohm vias, must fail the view agreement on ports where they are more
# than 50 ps optimistic. The read-back with the reference registers must
# still refuse its bad views, and the SPEF comparison a SPEF without one
# port net.
ECO_VIEWS_WITHDRAWN = AGREEMENT_FLOW=$(ECO_DIR) AGREEMENT_SIGNOFF=$(ECO_SIGNOFF) AGREEMENT_VIEWS=$(ECO_HANDOFF) \
                      AGREEMENT_SDC=constraints/zaratite_func.sdc AGREEMENT_RUN="$(ECO_RUN)"
ECO_VIEWS_BAD       := $(ECO_VIEWS_CHECKS)/bad

eco-views-checks_bad: eco-views eco-handoff
	@mkdir -p $(ECO_VIEWS_BAD)
	@if $(MAKE) -s view-agreement $(ECO_VIEWS_WITHDRAWN) AGREEMENT_DIR=$(ECO_VIEWS_BAD)/view_agreement_1_1 \
	    > $(ECO_VIEWS_BAD)/view_agreement_1_1.log 2>&1; then \
	    echo "eco-views-checks_bad: the views of release 1.1 passed the view agreement"; exit 1; fi
	@grep -q "port slacks compared" $(ECO_VIEWS_BAD)/view_agreement_1_1/summary.log \
	    || { echo "eco-views-checks_bad: the 1.1 views could not be compared"; exit 1; }
	@grep -c "FAIL .*(optimistic)" $(ECO_VIEWS_BAD)/view_agreement_1_1/summary.log \
	    | sed 's/^/eco-views-checks_bad: optimistic pairs in the 1.1 views: /'
	@grep -m3 "FAIL .*(optimistic)" $(ECO_VIEWS_BAD)/view_agreement_1_1/summary.log
	$(MAKE) check_views_bad $(ECO_VIEWS_READBACK)
	@awk '/^\*D_NET / { skip = 0 } /^\*D_NET / && !done && $$2 == name { skip = 1; done = 1 } !skip { print }' \
	    name="$$(grep -m1 '^\*[0-9]* road_id\[4\]$$' $(ECO_VIEWS_HANDOFF)/zaratite_slow.spef | cut -d' ' -f1)" \
	    $(ECO_VIEWS_HANDOFF)/zaratite_slow.spef > $(ECO_VIEWS_BAD)/no_port_net.spef
	@if python3 scripts/compare_spef.py --def $(ECO_DIR)/final.def --run "the bad input" --out $(ECO_VIEWS_BAD)/spef.rst \
	    --ours slow $(ECO_VIEWS_BAD)/no_port_net.spef --signoff slow $(ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef \
	    > $(ECO_VIEWS_BAD)/spef.log 2>&1; then \
	    echo "eco-views-checks_bad: the SPEF without road_id[4] passed"; exit 1; fi
	@cat $(ECO_VIEWS_BAD)/spef.log
	@grep -q "port nets at the slow corner are missing from a SPEF, first road_id\[4\]" $(ECO_VIEWS_BAD)/spef.log
	@echo "eco-views-checks_bad: the 1.1 views, the bad views with the reference and the SPEF without a port net were refused"

# The comparison's own cases: the good pair must give the totals that
# tests/cases/spef_compare_bad/info.txt derives, and each bad SPEF must stop it.
SPEF_CASES := tests/cases/spef_compare_bad
SPEF_WORK  := build/checks/spef_compare_bad

.PHONY: spef-compare_bad

spef-compare_bad: scripts/compare_spef.py
	@mkdir -p $(SPEF_WORK)
	@python3 scripts/compare_spef.py --def $(SPEF_CASES)/block.def --run "the own cases" --out $(SPEF_WORK)/good.rst \
	    --ours slow $(SPEF_CASES)/ours.spef --signoff slow $(SPEF_CASES)/signoff.spef > $(SPEF_WORK)/good.log 2>&1 \
	    || { cat $(SPEF_WORK)/good.log; exit 1; }
	@grep -q "slow clock nets, 2 nets: capacitance +25.7 %, resistance +28.6 %" $(SPEF_WORK)/good.log \
	    || { echo "spef-compare_bad: the good pair gave other totals"; cat $(SPEF_WORK)/good.log; exit 1; }
	@for case in missing_port_net:"1 port nets at the slow corner are missing from a SPEF, first data_in" \
	             unknown_unit:"unknown unit MOHM" cut_short:"net has no \*RES section"; do \
	    name=$${case%%:*}; message=$${case#*:}; \
	    if python3 scripts/compare_spef.py --def $(SPEF_CASES)/block.def --run "the own cases" --out $(SPEF_WORK)/$$name.rst \
	        --ours slow $(SPEF_CASES)/$$name.spef --signoff slow $(SPEF_CASES)/signoff.spef > $(SPEF_WORK)/$$name.log 2>&1; then \
	        echo "spef-compare_bad: $$name.spef passed"; exit 1; fi; \
	    grep -q "$$message" $(SPEF_WORK)/$$name.log || { echo "spef-compare_bad: $$name.spef failed otherwise"; cat $(SPEF_WORK)/$$name.log; exit 1; }; \
	    echo "spef-compare_bad: $$name.spef refused: $$(cat $(SPEF_WORK)/$$name.log)"; \
	done
