# ============================================================================
# worst_paths.mk  Worst path of each timing group on the routed block
# ============================================================================

.PHONY: worst-paths worst-paths_bad worst-paths_agreement_bad

# The run name is required, because the summary names the run it comes from.
# The sign-off folder is the run whose parasitics are read and whose slacks
# the summary must agree with. The platform holds the LEFs and the cell
# Liberty that sign-off's timing reads.
WORST_PATHS_FLOW     ?= $(or $(FLOW_DIR),build/flow)
WORST_PATHS_SIGNOFF  ?= $(or $(SIGNOFF_DIR),build/signoff)/full
WORST_PATHS_SPEF     ?= $(WORST_PATHS_SIGNOFF)/parasitics
WORST_PATHS_PLATFORM ?= $(FLOW_HOME)/platforms/ihp-sg13g2
WORST_PATHS_DIR      ?= build/checks/worst_paths
WORST_PATHS_RST      ?= runs/worst_paths.rst
WORST_PATHS_RUN      ?=
WORST_PATHS_FUNC_SDC ?= constraints/zaratite_func.sdc
WORST_PATHS_THREADS  := 4

# Sign-off's own timer, OpenROAD, times the paths. The router's timer refers
# the port delays to another register and reads that register's clock on the
# other side of the variation, which put port paths up to 0.13 ns away from
# sign-off.
WORST_PATHS_TIMER    := openroad -exit -no_init -no_splash -threads $(WORST_PATHS_THREADS)
WORST_PATHS_BAD      := tests/cases/worst_paths_bad
WORST_PATHS_DISAGREE := tests/cases/worst_paths_agreement_bad

# $(call worst_paths_session,CORNER,MODE,FOLDER,GROUPS,FLOW): one corner and mode
define worst_paths_session
	WORST_PATHS_FLOW=$(5) WORST_PATHS_FUNC_SDC=$(WORST_PATHS_FUNC_SDC) WORST_PATHS_SPEF_DIR=$(WORST_PATHS_SPEF) WORST_PATHS_PLATFORM=$(WORST_PATHS_PLATFORM) \
	    WORST_PATHS_DIR=$(3) WORST_PATHS_CORNER=$(1) WORST_PATHS_MODE=$(2) \
	    WORST_PATHS_GROUPS=$(4) NUM_THREADS=$(WORST_PATHS_THREADS) \
	    $(WORST_PATHS_TIMER) scripts/worst_paths.tcl > $(3)/$(1)_$(2).log 2>&1
endef

# $(call worst_paths_summary,FOLDER,FLOW,SIGNOFF,DOCUMENT,LOG): the document
define worst_paths_summary
	WORST_PATHS_FLOW=$(2) WORST_PATHS_FUNC_SDC=$(WORST_PATHS_FUNC_SDC) WORST_PATHS_DIR=$(1) WORST_PATHS_SIGNOFF=$(3) WORST_PATHS_RST=$(4) \
	    WORST_PATHS_RUN="$(WORST_PATHS_RUN)" $(WORST_PATHS_TIMER) scripts/worst_paths.tcl > $(5) 2>&1
endef

# Setup at the slow corner and hold at the fast corner, each mode in a
# session of its own, then the summary.
worst-paths: scripts/worst_paths.tcl
	@test -n "$(WORST_PATHS_RUN)" || { echo "worst-paths: set WORST_PATHS_RUN, for example \"run 05\""; exit 1; }
	@mkdir -p $(WORST_PATHS_DIR)
	@for session in slow:func slow:shift fast:func fast:shift; do \
	    corner=$${session%:*}; mode=$${session#*:}; \
	    $(call worst_paths_session,$${corner},$${mode},$(WORST_PATHS_DIR),,$(WORST_PATHS_FLOW)) \
	        || { tail -20 $(WORST_PATHS_DIR)/$${corner}_$$mode.log; exit 1; }; \
	    tail -1 $(WORST_PATHS_DIR)/$${corner}_$$mode.log; \
	done
	@$(call worst_paths_summary,$(WORST_PATHS_DIR),$(WORST_PATHS_FLOW),$(WORST_PATHS_SIGNOFF),$(WORST_PATHS_RST),$(WORST_PATHS_DIR)/summary.log) \
	    || { tail -20 $(WORST_PATHS_DIR)/summary.log; exit 1; }
	@tail -1 $(WORST_PATHS_DIR)/summary.log

# A group that names a register which does not exist, and a flow folder
# without its layout, must each stop the run.
worst-paths_bad: scripts/worst_paths.tcl $(WORST_PATHS_BAD)/groups.tcl
	@mkdir -p $(WORST_PATHS_DIR)/bad
	@if $(call worst_paths_session,slow,func,$(WORST_PATHS_DIR)/bad,$(WORST_PATHS_BAD)/groups.tcl,$(WORST_PATHS_FLOW)); then \
	    echo "worst-paths_bad: the misspelt group passed"; exit 1; fi
	@grep -q "accumlator\* matches nothing" $(WORST_PATHS_DIR)/bad/slow_func.log \
	    || { tail -5 $(WORST_PATHS_DIR)/bad/slow_func.log; exit 1; }
	@if $(call worst_paths_session,fast,func,$(WORST_PATHS_DIR)/bad,,$(WORST_PATHS_BAD)); then \
	    echo "worst-paths_bad: the flow folder without a layout passed"; exit 1; fi
	@grep -q "missing file $(WORST_PATHS_BAD)/final.def" $(WORST_PATHS_DIR)/bad/fast_func.log \
	    || { tail -5 $(WORST_PATHS_DIR)/bad/fast_func.log; exit 1; }
	@echo "worst-paths_bad: failed on the misspelt group and on the missing layout, as it must"

# Paths and a sign-off folder whose slacks disagree, lack an endpoint and
# hold a slack that is not a number. The summary must stop on all three and
# write no document. It must stop as well on a layout that the sign-off
# report does not name.
worst-paths_agreement_bad: scripts/worst_paths.tcl
	@mkdir -p $(WORST_PATHS_DIR)/agreement_bad
	@rm -f $(WORST_PATHS_DIR)/agreement_bad/worst_paths.rst
	@if $(call worst_paths_summary,$(WORST_PATHS_DISAGREE),$(WORST_PATHS_DISAGREE),$(WORST_PATHS_DISAGREE)/signoff,$(WORST_PATHS_DIR)/agreement_bad/worst_paths.rst,$(WORST_PATHS_DIR)/agreement_bad/summary.log); then \
	    echo "worst-paths_agreement_bad: the disagreeing sign-off slacks passed"; exit 1; fi
	@for message in "differs from sign-off by 381.0 ps" "sign-off gives no slack for g_layer" "slack not a number"; do \
	    grep -q "$$message" $(WORST_PATHS_DIR)/agreement_bad/summary.log \
	        || { echo "worst-paths_agreement_bad: no \"$$message\""; tail -20 $(WORST_PATHS_DIR)/agreement_bad/summary.log; exit 1; }; \
	done
	@test ! -e $(WORST_PATHS_DIR)/agreement_bad/worst_paths.rst \
	    || { echo "worst-paths_agreement_bad: the document was written"; exit 1; }
	@if $(call worst_paths_summary,$(WORST_PATHS_DISAGREE),$(WORST_PATHS_BAD),$(WORST_PATHS_DISAGREE)/signoff,$(WORST_PATHS_DIR)/agreement_bad/worst_paths.rst,$(WORST_PATHS_DIR)/agreement_bad/layout.log); then \
	    echo "worst-paths_agreement_bad: a layout that sign-off did not time passed"; exit 1; fi
	@grep -q "records no checksum of $(WORST_PATHS_BAD)/final.def" $(WORST_PATHS_DIR)/agreement_bad/layout.log \
	    || { tail -5 $(WORST_PATHS_DIR)/agreement_bad/layout.log; exit 1; }
	@echo "worst-paths_agreement_bad: failed on the 381 ps difference, the missing endpoint, the bad slack and the other layout, as it must"
