# ============================================================================
# equivalence.mk  Stitched netlist against the RTL with eqcheck
# ============================================================================

ifndef DATABASE_scan_stitch
include flow/flow.mk
endif

.PHONY: equivalence equivalence_bad

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# The last netlist of the flow that CI runs is the one with the chains
# stitched after global placement.
EQUIVALENCE_DIR      ?= build/equivalence
EQUIVALENCE_STAGE    ?= scan_stitch
EQUIVALENCE_DATABASE  = $(DATABASE_$(EQUIVALENCE_STAGE))
EQUIVALENCE_NETLIST   = $(EQUIVALENCE_DIR)/$(notdir $(EQUIVALENCE_DATABASE:.odb=.v))
EQUIVALENCE_THREADS  ?= 4
EQUIVALENCE_BUDGET   ?= 900

EQUIVALENCE_KIT       = $(PDK_ROOT)/ihp-sg13g2/libs.ref
EQUIVALENCE_LIBERTY   = $(EQUIVALENCE_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                        $(foreach master,$(or $(SRAM_MASTERS),RM_IHPSG13_2P_512x32_c2_bm_bist \
                          RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist), \
                          $(EQUIVALENCE_KIT)/sg13g2_sram/lib/$(master)_slow_1p08V_125C.lib)

# Functional mode only: scan enable and test mode held low, and the scan
# outputs, which the RTL ties low, taken off both sides.
EQUIVALENCE_REMOVED     = scan_out
EQUIVALENCE_JOB_OPTIONS = --top zaratite --clock clk --clock aclk \
                          --constant scan_en=0 --constant test_mode=0 \
                          $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED)) \
                          --stages $(FLOW_DIR)/synth/stages \
                          --threads $(EQUIVALENCE_THREADS) --budget $(EQUIVALENCE_BUDGET) \
                          $(addprefix --liberty ,$(EQUIVALENCE_LIBERTY))

# ----------------------------------------------------------------------------
# Netlist of the database
# ----------------------------------------------------------------------------

$(EQUIVALENCE_NETLIST): $(EQUIVALENCE_DATABASE) scripts/write_netlist.tcl
	@mkdir -p $(@D)
	@NETLIST_DATABASE=$< NETLIST_VERILOG=$@ $(PNR) scripts/write_netlist.tcl > $@.log 2>&1 \
	    || { tail -20 $@.log; exit 1; }

# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

# $(call equivalence_run,NETLIST,WORK_FOLDER): writes the reference and the
# job beside the netlist copy and leaves eqcheck's exit status in
# WORK_FOLDER/status. Only 0 is a pass; 2 (no answer) fails like 1.
define equivalence_run
	@rm -rf $(2)
	@mkdir -p $(2)/inputs
	@gatesyn ref --top zaratite --threads $(EQUIVALENCE_THREADS) \
	    $(addprefix --remove-port ,$(EQUIVALENCE_REMOVED)) $(addprefix --lib ,$(EQUIVALENCE_LIBERTY)) \
	    --findings $(2)/inputs/reference.findings \
	    -o $(2)/inputs/reference.v $(RTL_FILES) > $(2)/reference.log 2>&1 \
	    || { tail -20 $(2)/reference.log; exit 1; }
	@python3 tools/equivalence_job.py --work $(2) --netlist $(1) $(EQUIVALENCE_JOB_OPTIONS)
	@start=$$(date +%s); \
	cd "$$(realpath $(2))" && { $(EQCHECK) job.yaml > run.log 2>&1; echo $$? > status; }; \
	grep -h "Verdict:" run.log | sed 's/^.*\[eqcheck\] //' | cut -c1-200; \
	echo "equivalence: exit $$(cat status) after $$(( $$(date +%s) - start )) s, log in $(2)/run.log"
endef

equivalence: $(EQUIVALENCE_NETLIST) $(NETLIST)
	$(call equivalence_run,$(EQUIVALENCE_NETLIST),$(EQUIVALENCE_DIR)/work)
	@test "$$(cat $(EQUIVALENCE_DIR)/work/status)" = 0

# A copy of the netlist that ignores track_ready must be found unequal
# (exit 1). No answer does not count as found.
equivalence_bad: $(EQUIVALENCE_NETLIST) $(NETLIST)
	@sed -E "s/\(\s*track_ready\s*\)/(1'b1)/g" $(EQUIVALENCE_NETLIST) > $(EQUIVALENCE_DIR)/track_ready_cut.v
	$(call equivalence_run,$(EQUIVALENCE_DIR)/track_ready_cut.v,$(EQUIVALENCE_DIR)/work_bad)
	@test "$$(cat $(EQUIVALENCE_DIR)/work_bad/status)" = 1 \
	    && echo "equivalence_bad: the cut netlist is found unequal, as it must be"
