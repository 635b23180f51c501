# ============================================================================
# flow.mk  Synthesis to detailed placement, one database a stage
# ============================================================================

ifndef PNR
include tools/tools.mk
endif

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

FLOW_DIR      ?= build/flow
NUM_THREADS   := 8
FITTER_PREFIX ?= u_fitter.
RTL_FILES     ?= $(sort $(wildcard rtl/*.sv))
SYNTH_SDC     := constraints/zaratite_func.sdc
FLOW_SDC      := constraints/zaratite_flow.sdc
NETLIST       := $(FLOW_DIR)/synth/zaratite.v
STAMPS        := $(FLOW_DIR)/stamps

# A grade other than the standard one sets these on make's command line
# (fast/fast.mk): the folder of the cell Liberty that synthesis and layout
# read, the folder of its own flow steps, and those steps' files. Empty, the
# kit's Liberty is read and no step is added.
CELL_LIBERTY_DIR ?=
FLOW_GRADE_STEPS ?=
GRADE_INPUTS     ?=

export FLOW_DIR NUM_THREADS FITTER_PREFIX FLOW_SDC NETLIST CELL_LIBERTY_DIR FLOW_GRADE_STEPS

STAGES := floorplan scan_replace pdn global_place scan_stitch detail_place
DATABASE_floorplan    := $(FLOW_DIR)/01_floorplan.odb
DATABASE_scan_replace := $(FLOW_DIR)/02_scan_replace.odb
DATABASE_pdn          := $(FLOW_DIR)/03_pdn.odb
DATABASE_global_place := $(FLOW_DIR)/04_global_place.odb
DATABASE_scan_stitch  := $(FLOW_DIR)/05_scan_stitch.odb
DATABASE_detail_place := $(FLOW_DIR)/06_detail_place.odb

.PHONY: synth place layout_picture check_floorplan check_floorplan_bad check_fanout $(STAGES)

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stamp holds the checksums of a step's inputs and the settings it reads.
# It is rewritten only when that content changes, so a step reruns on a
# change of content and never on a date alone.
define stamp
	@mkdir -p $(STAMPS)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

SYNTH_INPUTS := tools/synth.tcl tools/tools.mk $(SYNTH_SDC) $(RTL_FILES)

$(STAMPS)/synth.md5: $(SYNTH_INPUTS) FORCE
	$(call stamp,$(SYNTH_INPUTS),threads=$(NUM_THREADS) $(SYNTH) $(CELL_LIBERTY_DIR))

$(NETLIST): $(STAMPS)/synth.md5
	@mkdir -p $(FLOW_DIR)/synth
	@echo "synthesis: $(FLOW_DIR)/synth"
	@start=$$(date +%s); \
	$(SYNTH) $(FLOW_DIR)/synth $(SYNTH_SDC) $(RTL_FILES) > $(FLOW_DIR)/synth/synth.log 2>&1 \
	    || { tail -20 $(FLOW_DIR)/synth/synth.log; exit 1; }; \
	echo "synth: $$(( $$(date +%s) - start )) s" > $(FLOW_DIR)/00_synth.time

synth: $(NETLIST)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------

LAYOUT_INPUTS := flow/setup.tcl tools/tools.mk $(FLOW_SDC) $(SYNTH_SDC) $(GRADE_INPUTS)
PREVIOUS_floorplan    := $(NETLIST)
PREVIOUS_scan_replace := $(DATABASE_floorplan)
PREVIOUS_pdn          := $(DATABASE_scan_replace)
PREVIOUS_global_place := $(DATABASE_pdn)
PREVIOUS_scan_stitch  := $(DATABASE_global_place)
PREVIOUS_detail_place := $(DATABASE_scan_stitch)

# A derivative with an outline of its own names its floorplan script here.
FLOORPLAN_SCRIPT ?= flow/floorplan.tcl
SCRIPT_floorplan    := $(FLOORPLAN_SCRIPT)
SCRIPT_scan_replace := flow/scan_replace.tcl
SCRIPT_pdn          := flow/pdn.tcl
SCRIPT_global_place := flow/global_place.tcl
SCRIPT_scan_stitch  := flow/scan_stitch.tcl
SCRIPT_detail_place := flow/detail_place.tcl

# Each stage reads the database of the stage before, runs its own script and
# writes its database, a DEF and a report beside it.
define layout_stage
$(STAMPS)/$(1).md5: $(SCRIPT_$(1)) $(LAYOUT_INPUTS) $(PREVIOUS_$(1)) FORCE
	$$(call stamp,$(SCRIPT_$(1)) $(LAYOUT_INPUTS) $(PREVIOUS_$(1)),threads=$(NUM_THREADS) fitter=$(FITTER_PREFIX) $(PNR) $(CELL_LIBERTY_DIR))

$(DATABASE_$(1)): $(STAMPS)/$(1).md5
	@echo "$(1): $$@"
	@start=$$$$(date +%s); \
	$$(PNR) $(SCRIPT_$(1)) > $$(basename $$@).log 2>&1 \
	    || { tail -20 $$(basename $$@).log; exit 1; }; \
	echo "$(1): $$$$(( $$$$(date +%s) - start )) s" > $$(basename $$@).time

$(1): $(DATABASE_$(1))
endef
$(foreach stage,$(STAGES),$(eval $(call layout_stage,$(stage))))

place: detail_place

# ----------------------------------------------------------------------------
# Picture and own checks
# ----------------------------------------------------------------------------

$(FLOW_DIR)/06_detail_place.png: $(DATABASE_detail_place) flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/06_detail_place.def PICTURE_PNG=$@ \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/picture.log 2>&1

layout_picture: $(FLOW_DIR)/06_detail_place.png

check_floorplan: $(DATABASE_detail_place)
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/06_detail_place.def --flow flow

# The same check on the placed DEF with a misplaced pin and a flipped store
# laid over it must fail.
check_floorplan_bad: $(DATABASE_detail_place)
	@if python3 scripts/check_floorplan.py --def $(FLOW_DIR)/06_detail_place.def --flow flow \
	    --override tests/cases/floorplan_bad/override.def; then \
	    echo "check_floorplan_bad: the bad floorplan passed"; exit 1; \
	else \
	    echo "check_floorplan_bad: the bad floorplan was refused"; \
	fi

check_fanout: $(DATABASE_detail_place)
	FANOUT_DB=$(DATABASE_detail_place) $(PNR) scripts/fanout_check.tcl
