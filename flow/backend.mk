# ============================================================================
# backend.mk  Clock tree to GDS, one database a stage, and hand-off views
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

NUM_THREADS   := 8
HANDOFF_DIR   := $(FLOW_DIR)/handoff
FINAL_DB      := $(FLOW_DIR)/final.odb
FINAL_GDS     := $(FLOW_DIR)/zaratite.gds
FINAL_PICTURE := $(FLOW_DIR)/final.png
MODE_SDCS     := constraints/zaratite_func.sdc constraints/zaratite_shift.sdc
HANDOFF_SDC   := $(firstword $(MODE_SDCS))
KLAYOUT       := klayout -zz

BACKEND_STAGES := cts global_route detail_route eco
DATABASE_cts          := $(FLOW_DIR)/07_cts.odb
DATABASE_global_route := $(FLOW_DIR)/08_global_route.odb
DATABASE_detail_route := $(FLOW_DIR)/09_detail_route.odb
DATABASE_eco          := $(FLOW_DIR)/10_eco.odb
PREVIOUS_cts          := $(DATABASE_detail_place)
PREVIOUS_global_route := $(DATABASE_cts)
PREVIOUS_detail_route := $(DATABASE_global_route)
PREVIOUS_eco          := $(DATABASE_detail_route)

BACKEND_INPUTS := $(LAYOUT_INPUTS) flow/parasitics.tcl scripts/clock_report.tcl scripts/sram_hold.tcl

.PHONY: $(BACKEND_STAGES) route finish gds handoff final_picture layout signoff-backend

# ----------------------------------------------------------------------------
# Routed stages
# ----------------------------------------------------------------------------

# As in the placement stages, a stage reruns when the content of its script,
# its inputs or the database before it changes, and leaves a database, a
# DEF, a report, a log and its run time.
define backend_stage
$(STAMPS)/$(1).md5: flow/$(1).tcl $(BACKEND_INPUTS) $(PREVIOUS_$(1)) FORCE
	$$(call stamp,flow/$(1).tcl $(BACKEND_INPUTS) $(PREVIOUS_$(1)),threads=$(NUM_THREADS) $(PNR) $(CELL_LIBERTY_DIR))

$(DATABASE_$(1)): $(STAMPS)/$(1).md5
	@echo "$(1): $$@"
	@start=$$$$(date +%s); \
	$$(PNR) flow/$(1).tcl > $$(basename $$@).log 2>&1 \
	    || { tail -20 $$(basename $$@).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" > $$(basename $$@).time

$(1): $(DATABASE_$(1))
endef
$(foreach stage,$(BACKEND_STAGES),$(eval $(call backend_stage,$(stage))))

route: detail_route

# ----------------------------------------------------------------------------
# Final views and timing by mode
# ----------------------------------------------------------------------------

FINISH_INPUTS := flow/finish.tcl $(BACKEND_INPUTS) $(MODE_SDCS) $(DATABASE_eco)

$(STAMPS)/finish.md5: $(FINISH_INPUTS) FORCE
	$(call stamp,$(FINISH_INPUTS),threads=$(NUM_THREADS) $(PNR) $(CELL_LIBERTY_DIR))

# The first run writes the database, DEF, netlist and parasitics. Each mode
# is then timed in a session of its own on its own constraints, which
# MODE_SDCS gives in the order func, shift.
$(FINAL_DB): $(STAMPS)/finish.md5
	@echo "finish: $@"
	@start=$$(date +%s); \
	$(PNR) flow/finish.tcl > $(FLOW_DIR)/final.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/final.log; exit 1; }; \
	set -- $(MODE_SDCS); \
	for mode in func shift; do \
	    FINISH_MODE=$$mode FLOW_SDC=$$1 \
	    $(PNR) flow/finish.tcl > $(FLOW_DIR)/final_$$mode.log 2>&1 \
	        || { tail -20 $(FLOW_DIR)/final_$$mode.log; exit 1; }; \
	    shift; \
	done; \
	echo "finish: $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/final.time

finish: $(FINAL_DB)

# ----------------------------------------------------------------------------
# GDS
# ----------------------------------------------------------------------------

GDS_INPUTS := flow/gds.py $(FINAL_DB)

$(STAMPS)/gds.md5: $(GDS_INPUTS) FORCE
	$(call stamp,$(GDS_INPUTS),$(KLAYOUT))

$(FINAL_GDS): $(STAMPS)/gds.md5
	@echo "gds: $@"
	@start=$$(date +%s); \
	$(KLAYOUT) -r flow/gds.py -rd routed_def=$(FLOW_DIR)/final.def -rd block_gds=$@ \
	    > $(FLOW_DIR)/gds.log 2>&1 || { tail -20 $(FLOW_DIR)/gds.log; exit 1; }; \
	echo "gds: $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/gds.time

gds: $(FINAL_GDS)

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

HANDOFF_WORK   := $(FLOW_DIR)/handoff_work
HANDOFF_INPUTS := flow/handoff.tcl scripts/lef_antenna.py $(HANDOFF_SDC) $(FINAL_DB)

$(STAMPS)/handoff.md5: $(HANDOFF_INPUTS) FORCE
	$(call stamp,$(HANDOFF_INPUTS),threads=$(NUM_THREADS) $(PNR) $(CELL_LIBERTY_DIR))

# Each corner's timing model is written in a session that has only that
# corner loaded. The last run writes the abstract and gathers the netlist,
# parasitics and constraints. The abstract's antenna areas are then checked
# against the routed DEF, or added where the layout tool left them out. Logs
# and model constraints that earlier runs left among the views are removed.
$(HANDOFF_DIR)/zaratite.lef: $(STAMPS)/handoff.md5
	@echo "handoff: $(HANDOFF_DIR)"
	@mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	@rm -f $(HANDOFF_DIR)/*.log $(HANDOFF_DIR)/model_*.sdc
	@start=$$(date +%s); \
	for corner in slow fast; do \
	    HANDOFF_CORNER=$$corner HANDOFF_SDC=$(HANDOFF_SDC) $(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/$$corner.log 2>&1 \
	        || { tail -20 $(HANDOFF_WORK)/$$corner.log; exit 1; }; \
	done; \
	$(PNR) flow/handoff.tcl > $(HANDOFF_WORK)/views.log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/views.log; exit 1; }; \
	python3 scripts/lef_antenna.py --def $(FLOW_DIR)/final.def --lef $(HANDOFF_WORK)/zaratite_abstract.lef \
	    --out $@ > $(HANDOFF_WORK)/antenna.log 2>&1 \
	    || { rm -f $@; tail -20 $(HANDOFF_WORK)/antenna.log; exit 1; }; \
	echo "handoff: $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/handoff.time

# The GDS is the one that the gds target merges.
$(HANDOFF_DIR)/zaratite.gds: $(FINAL_GDS)
	@mkdir -p $(HANDOFF_DIR)
	cp $< $@

handoff: $(HANDOFF_DIR)/zaratite.lef $(HANDOFF_DIR)/zaratite.gds

# ----------------------------------------------------------------------------
# Picture and timing sign-off of the layout
# ----------------------------------------------------------------------------

$(FINAL_PICTURE): $(FINAL_DB) flow/final_picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=$@ \
	    openroad -exit -no_init flow/final_picture.tcl > $(FLOW_DIR)/final_picture.log 2>&1

final_picture: $(FINAL_PICTURE)

layout: gds handoff final_picture

# Slack, limits and clocks of the final layout, as sign-off judges them.
signoff-backend: $(FINAL_DB)
	signoff run $(SIGNOFF_CONFIG) --only slack,electrical,clocks --out $(SIGNOFF_DIR)/backend
