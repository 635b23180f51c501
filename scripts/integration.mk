# ============================================================================
# integration.mk  Measured tables of the integration notes
# ============================================================================

ifndef PNR
include tools/tools.mk
endif

.PHONY: integration-tables integration-tables_bad

INTEGRATION_RUN      ?=
INTEGRATION_FLOW_DIR ?= build/flow
INTEGRATION_REPORT   ?= build/signoff/full/report.json
INTEGRATION_DIR      ?= build/checks/integration
INTEGRATION_DOC_DIR  ?= doc/generated
INTEGRATION_SDC      := constraints/zaratite_func.sdc
INTEGRATION_SCRIPTS  := scripts/integration_tables.py scripts/integration_clocks.tcl

integration-tables integration-tables_bad: NUM_THREADS = 4

# $(call integration_tables,DEF,NETLIST,OUTPUT,TABLES)
define integration_tables
python3 scripts/integration_tables.py --run "$(INTEGRATION_RUN)" \
    --def $(1) --netlist $(2) \
    --odb $(INTEGRATION_FLOW_DIR)/final.odb \
    --spef-slow $(INTEGRATION_FLOW_DIR)/final_slow.spef \
    --spef-fast $(INTEGRATION_FLOW_DIR)/final_fast.spef \
    --sdc $(INTEGRATION_SDC) --report $(INTEGRATION_REPORT) \
    --pnr "$(PNR)" --work $(INTEGRATION_DIR)/clocks --out $(3) \
    $(if $(4),--tables $(4)) $(if $(INTEGRATION_SPARES),--spares '$(INTEGRATION_SPARES)')
endef

# The tables read the routed views and the sign-off report as they stand.
# They rebuild neither, because the report comes only from a full sign-off.
# INTEGRATION_TABLES, a comma-separated list, writes only those tables.
INTEGRATION_TABLES ?=

integration-tables: $(INTEGRATION_SCRIPTS)
	@mkdir -p $(INTEGRATION_DIR)
	$(call integration_tables,$(INTEGRATION_FLOW_DIR)/final.def,$(INTEGRATION_FLOW_DIR)/final.v,$(INTEGRATION_DOC_DIR),$(INTEGRATION_TABLES))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------

# Two copies must fail: the DEF without the pin of road_id[4], with its pin
# count lowered to match, and the netlist with the first SCD pin tied low,
# which opens one scan chain.
INTEGRATION_BAD := $(INTEGRATION_DIR)/bad

integration-tables_bad: $(INTEGRATION_SCRIPTS)
	@mkdir -p $(INTEGRATION_BAD)
	@awk '/^PINS [0-9]+ ;/ { pins = 1; print "PINS", $$2 - 1, ";"; next } \
	    /^END PINS/ { pins = 0 } \
	    pins && $$1 == "-" && $$2 == "road_id[4]" { skip = 1 } \
	    skip { if (/;[[:space:]]*$$/) skip = 0; next } \
	    { print }' $(INTEGRATION_FLOW_DIR)/final.def > $(INTEGRATION_BAD)/final.def
	@sed -E "0,/\.SCD\([^)]*\)/s//.SCD(1'b0)/" $(INTEGRATION_FLOW_DIR)/final.v > $(INTEGRATION_BAD)/final.v
	@! $(call integration_tables,$(INTEGRATION_BAD)/final.def,$(INTEGRATION_FLOW_DIR)/final.v,$(INTEGRATION_BAD),pin_table) \
	    2> $(INTEGRATION_BAD)/pin.log
	@cat $(INTEGRATION_BAD)/pin.log
	@grep -q "netlist ports without a DEF pin: road_id\[4\] (1 in all)" $(INTEGRATION_BAD)/pin.log
	@! $(call integration_tables,$(INTEGRATION_FLOW_DIR)/final.def,$(INTEGRATION_BAD)/final.v,$(INTEGRATION_BAD),scan_chains) \
	    2> $(INTEGRATION_BAD)/scan.log
	@cat $(INTEGRATION_BAD)/scan.log
	@grep -q "chain [0-7] does not close" $(INTEGRATION_BAD)/scan.log
	@echo "integration-tables_bad: failed on the missing pin and on the open chain, as it must"
