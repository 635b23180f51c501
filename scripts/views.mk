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
# The views are release 1.0's unless a caller names others and leaves this
# empty. The cell Liberty of the chip's drivers is the kit's unless
# VIEWS_CELL_LIBERTY names another folder.
VIEWS_BUILD ?= handoff
VIEWS_CELL_LIBERTY ?=
# With VIEWS_REFERENCE, the folder of a view agreement run on the same
# layout, the port budgets count from the constraints' reference registers
# as on the layout; without it, from the model's latest clock tree path.
VIEWS_REFERENCE ?=
# The routed DEF whose nets the abstract's antenna figures describe
VIEWS_DEF ?= $(FLOW_DIR)/final.def
MANIFEST    ?= doc/generated/manifest.rst

# ----------------------------------------------------------------------------
# Read-back of the abstract and the Liberty views
# ----------------------------------------------------------------------------

# $(call views_run,CORNER,LEF,LIBERTY,NAME[,REFERENCE[,SDC]]): exit status,
# report and figures in VIEWS_WORK/NAME
define views_run
	@mkdir -p $(VIEWS_WORK)/$(4)
	@rm -f $(VIEWS_WORK)/$(4)/*_$(1).*
	@VIEWS_CORNER=$(1) VIEWS_LEF=$(2) VIEWS_LIB=$(3) VIEWS_WORK=$(VIEWS_WORK)/$(4) VIEWS_SDC=$(or $(6),$(VIEWS_SDC)) \
	    CELL_LIBERTY_DIR=$(VIEWS_CELL_LIBERTY) VIEWS_REFERENCE=$(or $(5),$(VIEWS_REFERENCE)) $(PNR) scripts/check_views.tcl > $(VIEWS_WORK)/$(4)/check_$(1).log 2>&1; \
	echo $$? > $(VIEWS_WORK)/$(4)/check_$(1).status; \
	cat $(VIEWS_WORK)/$(4)/check_$(1).rpt 2> /dev/null || tail -20 $(VIEWS_WORK)/$(4)/check_$(1).log
endef

# One session for each corner, so each Liberty view is read alone
check_views: $(VIEWS_BUILD) scripts/check_views.tcl scripts/check_views.py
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
	@if python3 scripts/lef_antenna.py --def $(VIEWS_DEF) --lef $(VIEWS_WORK)/bad/wrong_antenna.lef \
	    --out $(VIEWS_WORK)/bad/antenna_out.lef > $(VIEWS_WORK)/bad/antenna.log 2>&1; then \
	    echo "check_views_bad: the wrong antenna area passed"; exit 1; \
	fi
	@cat $(VIEWS_WORK)/bad/antenna.log
	@grep -q "FAIL  $(VIEWS_BAD_ANTENNA):" $(VIEWS_WORK)/bad/antenna.log
	@echo "check_views_bad: the moved pin, the missing arcs and the wrong antenna area were refused"
ifneq ($(VIEWS_REFERENCE),)
	@mkdir -p $(VIEWS_WORK)/bad/no_reference
	@grep -v '^# reference_aclk' $(VIEWS_REFERENCE)/flat_slow.tsv > $(VIEWS_WORK)/bad/no_reference/flat_slow.tsv
	$(call views_run,slow,$(VIEWS_DIR)/zaratite.lef,$(VIEWS_DIR)/zaratite_slow.lib,no_reference,$(VIEWS_WORK)/bad/no_reference)
	@test "$$(cat $(VIEWS_WORK)/no_reference/check_slow.status)" = 1
	@grep -q "FAIL  no reference arrival of aclk for the slow corner" $(VIEWS_WORK)/no_reference/check_slow.rpt
	@echo "check_views_bad: the reference without the aclk register was refused"
	@sed 's/\[at_mean_arrival \([^]]*\)\]/[list -clock \1]/g' $(VIEWS_SDC) > $(VIEWS_WORK)/bad/plain_clock.sdc
	@! grep -q at_mean_arrival $(VIEWS_WORK)/bad/plain_clock.sdc
	$(call views_run,slow,$(VIEWS_DIR)/zaratite.lef,$(VIEWS_DIR)/zaratite_slow.lib,plain_clock,,$(VIEWS_WORK)/bad/plain_clock.sdc)
	@test "$$(cat $(VIEWS_WORK)/plain_clock/check_slow.status)" = 1
	@grep -q "FAIL  no port delay of clk counts from at_mean_arrival" $(VIEWS_WORK)/plain_clock/check_slow.rpt
	@echo "check_views_bad: constraints whose budgets count from the clock edge alone were refused"
endif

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

# ----------------------------------------------------------------------------
# Port slacks of the Liberty views against the layout
# ----------------------------------------------------------------------------

.PHONY: view-agreement view-agreement_bad

# The flow folder holds final.def, the sign-off folder the parasitics that
# sign-off extracted from it, and the views folder the timing models written
# from it. The run name is required, because the table names its run.
AGREEMENT_FLOW    ?= $(FLOW_DIR)
AGREEMENT_SIGNOFF ?= $(or $(SIGNOFF_DIR),build/signoff)/full
AGREEMENT_VIEWS   ?= $(HANDOFF_DIR)
AGREEMENT_SDC     ?= constraints/zaratite_func.sdc
AGREEMENT_RUN     ?=
AGREEMENT_DIR     ?= build/checks/view_agreement
AGREEMENT_TABLE   ?= $(AGREEMENT_DIR)/view_agreement.rst

# This input's view is less than 0.1 ns pessimistic at the slow corner on
# both grades, so setup lowered by 0.2 ns crosses the 50 ps bound.
AGREEMENT_BAD_PIN := scan_in[3]

# Sign-off's own timer, OpenROAD, times both sides, as in worst_paths.mk.
AGREEMENT_TIMER := openroad -exit -no_init -no_splash -threads 4

# $(call agreement_session,SIDE,CORNER,LIBERTY,FOLDER): one side at one corner
define agreement_session
	AGREEMENT_SIDE=$(1) AGREEMENT_CORNER=$(2) AGREEMENT_LIB=$(3) AGREEMENT_DIR=$(4) \
	    AGREEMENT_FLOW=$(AGREEMENT_FLOW) AGREEMENT_SIGNOFF=$(AGREEMENT_SIGNOFF) \
	    AGREEMENT_VIEWS=$(AGREEMENT_VIEWS) AGREEMENT_SDC=$(AGREEMENT_SDC) \
	    $(AGREEMENT_TIMER) scripts/view_agreement.tcl > $(4)/$(1)_$(2).log 2>&1
endef

# $(call agreement_summary,FOLDER,TABLE,RUN): comparison and table, log in FOLDER
define agreement_summary
	AGREEMENT_DIR=$(1) AGREEMENT_TABLE=$(2) AGREEMENT_RUN="$(3)" \
	    $(AGREEMENT_TIMER) scripts/view_agreement.tcl > $(1)/summary.log 2>&1
endef

# The layout and the model of each corner, each in a session of its own,
# then the comparison. The model's session moves the port delays by the
# reference arrivals that the layout's session of that corner wrote, so the
# layout goes first.
view-agreement: scripts/view_agreement.tcl
	@test -n "$(AGREEMENT_RUN)" || { echo "view-agreement: set AGREEMENT_RUN, for example \"run 11\""; exit 1; }
	@mkdir -p $(AGREEMENT_DIR)
	@rm -f $(AGREEMENT_DIR)/*.tsv $(AGREEMENT_DIR)/summary.log
	@for corner in slow fast; do \
	    for side in flat view; do \
	        $(call agreement_session,$${side},$${corner},$(AGREEMENT_VIEWS)/zaratite_$${corner}.lib,$(AGREEMENT_DIR)) \
	            || { tail -20 $(AGREEMENT_DIR)/$${side}_$${corner}.log; exit 1; }; \
	        tail -1 $(AGREEMENT_DIR)/$${side}_$${corner}.log; \
	    done; \
	done
	@$(call agreement_summary,$(AGREEMENT_DIR),$(AGREEMENT_TABLE),$(AGREEMENT_RUN)) \
	    || { grep -v "^\[INFO" $(AGREEMENT_DIR)/summary.log; exit 1; }
	@tail -1 $(AGREEMENT_DIR)/summary.log

# The slow view of the last view-agreement run with the setup of one input
# lowered by 0.2 ns must fail on that input, and the same comparison of the
# unchanged figures must not name it.
AGREEMENT_BAD       := $(AGREEMENT_DIR)/bad
AGREEMENT_BAD_SETUP := $(AGREEMENT_BAD_PIN): the view's setup slack at the slow corner

view-agreement_bad: scripts/view_agreement.tcl
	@for figures in flat_slow flat_fast view_slow view_fast; do \
	    test -f $(AGREEMENT_DIR)/$$figures.tsv \
	        || { echo "view-agreement_bad: no $(AGREEMENT_DIR)/$$figures.tsv, run make view-agreement first"; exit 1; }; \
	done
	@rm -rf $(AGREEMENT_BAD)
	@mkdir -p $(AGREEMENT_BAD)/reference
	@cp $(AGREEMENT_DIR)/flat_slow.tsv $(AGREEMENT_DIR)/flat_fast.tsv $(AGREEMENT_DIR)/view_fast.tsv $(AGREEMENT_BAD)/
	@cp $(AGREEMENT_DIR)/*.tsv $(AGREEMENT_BAD)/reference/
	@AGREEMENT_LOWER_PIN="$(AGREEMENT_BAD_PIN)" AGREEMENT_LOWER_NS=0.2 AGREEMENT_DIR=$(AGREEMENT_BAD) \
	    AGREEMENT_LIB=$$(sed -n 's/^# view\t//p' $(AGREEMENT_DIR)/view_slow.tsv) \
	    AGREEMENT_LOWER_OUT=$(AGREEMENT_BAD)/zaratite_slow.lib \
	    $(AGREEMENT_TIMER) scripts/view_agreement.tcl > $(AGREEMENT_BAD)/lower.log 2>&1 \
	    || { tail -5 $(AGREEMENT_BAD)/lower.log; exit 1; }
	@$(call agreement_session,view,slow,$(AGREEMENT_BAD)/zaratite_slow.lib,$(AGREEMENT_BAD)) \
	    || { tail -20 $(AGREEMENT_BAD)/view_slow.log; exit 1; }
	@$(call agreement_summary,$(AGREEMENT_BAD)/reference,$(AGREEMENT_BAD)/reference/view_agreement.rst,the unchanged views) || true
	@if grep -qF "FAIL  $(AGREEMENT_BAD_SETUP)" $(AGREEMENT_BAD)/reference/summary.log; then \
	    echo "view-agreement_bad: the setup of $(AGREEMENT_BAD_PIN) is optimistic already in the unchanged view"; exit 1; fi
	@grep -q "port slacks compared" $(AGREEMENT_BAD)/reference/summary.log \
	    || { echo "view-agreement_bad: the unchanged figures could not be compared"; exit 1; }
	@if $(call agreement_summary,$(AGREEMENT_BAD),$(AGREEMENT_BAD)/view_agreement.rst,the lowered view); then \
	    echo "view-agreement_bad: the lowered setup of $(AGREEMENT_BAD_PIN) passed"; exit 1; fi
	@grep -F "FAIL  $(AGREEMENT_BAD_SETUP)" $(AGREEMENT_BAD)/summary.log | grep -F "(optimistic)" \
	    || { echo "view-agreement_bad: no optimism reported for $(AGREEMENT_BAD_PIN)"; tail -5 $(AGREEMENT_BAD)/summary.log; exit 1; }
	@echo "view-agreement_bad: failed on the lowered setup of $(AGREEMENT_BAD_PIN), as it must"
