# ============================================================================
# worst_paths.mk  Worst path of each timing group on the routed block
# ============================================================================

ifndef PNR
include tools/tools.mk
endif

.PHONY: worst-paths worst-paths_bad

# The run name is required, because the summary names the run it comes from.
WORST_PATHS_FLOW    ?= $(or $(FLOW_DIR),build/flow)
WORST_PATHS_DIR     ?= build/checks/worst_paths
WORST_PATHS_SPEF    ?= build/signoff/full/parasitics
WORST_PATHS_RST     ?= runs/worst_paths.rst
WORST_PATHS_RUN     ?=
WORST_PATHS_THREADS := 4
WORST_PATHS_BAD     := tests/cases/worst_paths_bad

worst-paths worst-paths_bad: NUM_THREADS = $(WORST_PATHS_THREADS)

# $(call worst_paths_session,CORNER,MODE,FOLDER,GROUPS,FLOW): one corner and mode
define worst_paths_session
	WORST_PATHS_FLOW=$(5) WORST_PATHS_SPEF_DIR=$(WORST_PATHS_SPEF) WORST_PATHS_DIR=$(3) WORST_PATHS_CORNER=$(1) WORST_PATHS_MODE=$(2) \
	    WORST_PATHS_GROUPS=$(4) NUM_THREADS=$(WORST_PATHS_THREADS) \
	    $(PNR) scripts/worst_paths.tcl > $(3)/$(1)_$(2).log 2>&1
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
	@WORST_PATHS_FLOW=$(WORST_PATHS_FLOW) WORST_PATHS_DIR=$(WORST_PATHS_DIR) WORST_PATHS_RST=$(WORST_PATHS_RST) \
	    WORST_PATHS_RUN="$(WORST_PATHS_RUN)" $(PNR) scripts/worst_paths.tcl > $(WORST_PATHS_DIR)/summary.log 2>&1 \
	    || { tail -20 $(WORST_PATHS_DIR)/summary.log; exit 1; }
	@tail -1 $(WORST_PATHS_DIR)/summary.log

# A group that names a register which does not exist, and a flow folder
# without its database, must each stop the run.
worst-paths_bad: scripts/worst_paths.tcl $(WORST_PATHS_BAD)/groups.tcl
	@mkdir -p $(WORST_PATHS_DIR)/bad
	@if $(call worst_paths_session,slow,func,$(WORST_PATHS_DIR)/bad,$(WORST_PATHS_BAD)/groups.tcl,$(WORST_PATHS_FLOW)); then \
	    echo "worst-paths_bad: the misspelt group passed"; exit 1; fi
	@grep -q "accumlator\* matches nothing" $(WORST_PATHS_DIR)/bad/slow_func.log \
	    || { tail -5 $(WORST_PATHS_DIR)/bad/slow_func.log; exit 1; }
	@if $(call worst_paths_session,fast,func,$(WORST_PATHS_DIR)/bad,,$(WORST_PATHS_BAD)); then \
	    echo "worst-paths_bad: the flow folder without a database passed"; exit 1; fi
	@grep -q "missing file $(WORST_PATHS_BAD)/final.odb" $(WORST_PATHS_DIR)/bad/fast_func.log \
	    || { tail -5 $(WORST_PATHS_DIR)/bad/fast_func.log; exit 1; }
	@echo "worst-paths_bad: failed on the misspelt group and on the missing database, as it must"
