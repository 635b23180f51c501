# ============================================================================
# views.mk  Read-back check and manifest of the hand-off views
# ============================================================================

ifndef HANDOFF_DIR
include flow/flow.mk
include flow/backend.mk
endif

.PHONY: check_views check_views_bad manifest manifest_bad

VIEWS_DIR   ?= $(HANDOFF_DIR)
VIEWS_WORK  ?= build/checks/check_views
VIEWS_SDC   ?= constraints/zaratite_func.sdc
VIEWS_RUN   ?=
VIEWS_TABLE ?= doc/generated/liberty_timing.rst
MANIFEST    ?= doc/generated/manifest.rst

# ----------------------------------------------------------------------------
# Read-back of the abstract and the Liberty views
# ----------------------------------------------------------------------------

# $(call views_run,CORNER,LEF,LIBERTY,NAME): exit status, report and figures
# in VIEWS_WORK/NAME
define views_run
	@mkdir -p $(VIEWS_WORK)/$(4)
	@rm -f $(VIEWS_WORK)/$(4)/*_$(1).*
	@VIEWS_CORNER=$(1) VIEWS_LEF=$(2) VIEWS_LIB=$(3) VIEWS_WORK=$(VIEWS_WORK)/$(4) VIEWS_SDC=$(VIEWS_SDC) \
	    $(PNR) scripts/check_views.tcl > $(VIEWS_WORK)/$(4)/check_$(1).log 2>&1; \
	echo $$? > $(VIEWS_WORK)/$(4)/check_$(1).status; \
	cat $(VIEWS_WORK)/$(4)/check_$(1).rpt 2> /dev/null || tail -20 $(VIEWS_WORK)/$(4)/check_$(1).log
endef

# One session for each corner, so each Liberty view is read alone
check_views: handoff scripts/check_views.tcl scripts/check_views.py
	$(call views_run,slow,$(VIEWS_DIR)/zaratite.lef,$(VIEWS_DIR)/zaratite_slow.lib,good)
	$(call views_run,fast,$(VIEWS_DIR)/zaratite.lef,$(VIEWS_DIR)/zaratite_fast.lib,good)
	@for corner in slow fast; do \
	    test "$$(cat $(VIEWS_WORK)/good/check_$$corner.status)" = 0 \
	        && grep -q "^check_views: 0 findings" $(VIEWS_WORK)/good/check_$$corner.rpt \
	        || { echo "check_views: the $$corner corner failed"; exit 1; }; \
	done
	@mkdir -p $(dir $(VIEWS_TABLE))
	python3 scripts/check_views.py table --work $(VIEWS_WORK)/good --out $(VIEWS_TABLE) --run "$(VIEWS_RUN)"

# Copies of the views with one pin moved to the opposite edge, one pin's arcs
# removed and one pin's gate area raised must each fail on that pin.
VIEWS_BAD_PIN     := road_valid
VIEWS_BAD_ARC     := track_valid
VIEWS_BAD_ANTENNA := hit0_valid

check_views_bad: handoff scripts/check_views.tcl scripts/check_views.py scripts/lef_antenna.py
	@mkdir -p $(VIEWS_WORK)/bad
	python3 scripts/check_views.py bad --lef $(VIEWS_DIR)/zaratite.lef --lib $(VIEWS_DIR)/zaratite_slow.lib \
	    --out $(VIEWS_WORK)/bad --pin $(VIEWS_BAD_PIN) --arc $(VIEWS_BAD_ARC) --antenna $(VIEWS_BAD_ANTENNA)
	$(call views_run,slow,$(VIEWS_WORK)/bad/moved_pin.lef,$(VIEWS_DIR)/zaratite_slow.lib,moved_pin)
	$(call views_run,slow,$(VIEWS_DIR)/zaratite.lef,$(VIEWS_WORK)/bad/no_arc.lib,no_arc)
	@test "$$(cat $(VIEWS_WORK)/moved_pin/check_slow.status)" = 1
	@grep -q "FAIL  $(VIEWS_BAD_PIN) is on the south edge" $(VIEWS_WORK)/moved_pin/check_slow.rpt
	@test "$$(cat $(VIEWS_WORK)/no_arc/check_slow.status)" = 1
	@grep -q "FAIL  $(VIEWS_BAD_ARC) has no setup path" $(VIEWS_WORK)/no_arc/check_slow.rpt
	@if python3 scripts/lef_antenna.py --def $(FLOW_DIR)/final.def --lef $(VIEWS_WORK)/bad/wrong_antenna.lef \
	    --out $(VIEWS_WORK)/bad/antenna_out.lef > $(VIEWS_WORK)/bad/antenna.log 2>&1; then \
	    echo "check_views_bad: the wrong antenna area passed"; exit 1; \
	fi
	@cat $(VIEWS_WORK)/bad/antenna.log
	@grep -q "FAIL  $(VIEWS_BAD_ANTENNA):" $(VIEWS_WORK)/bad/antenna.log
	@echo "check_views_bad: the moved pin, the missing arcs and the wrong antenna area were refused"

# ----------------------------------------------------------------------------
# Manifest
# ----------------------------------------------------------------------------

manifest: handoff scripts/manifest.py
	@mkdir -p $(dir $(MANIFEST))
	python3 scripts/manifest.py --dir $(VIEWS_DIR) --out $(MANIFEST) --run "$(VIEWS_RUN)"

# A copy of the folder without the fast Liberty view and with a log in its
# place must fail on both.
manifest_bad: handoff scripts/manifest.py
	@rm -rf $(VIEWS_WORK)/manifest_bad
	@mkdir -p $(VIEWS_WORK)/manifest_bad/handoff
	@for view in $(VIEWS_DIR)/*; do ln -s $$(realpath $$view) $(VIEWS_WORK)/manifest_bad/handoff/; done
	@rm $(VIEWS_WORK)/manifest_bad/handoff/zaratite_fast.lib
	@touch $(VIEWS_WORK)/manifest_bad/handoff/fast.log
	@if python3 scripts/manifest.py --dir $(VIEWS_WORK)/manifest_bad/handoff \
	    --out $(VIEWS_WORK)/manifest_bad/manifest.rst > $(VIEWS_WORK)/manifest_bad/manifest.log; then \
	    echo "manifest_bad: the incomplete folder passed"; exit 1; \
	fi
	@cat $(VIEWS_WORK)/manifest_bad/manifest.log
	@grep -q "zaratite_fast.lib is missing" $(VIEWS_WORK)/manifest_bad/manifest.log
	@grep -q "fast.log in .* is not a view" $(VIEWS_WORK)/manifest_bad/manifest.log
	@echo "manifest_bad: the incomplete folder was refused"
