# ============================================================================
# check_gating.mk  Registers behind clock gates, against the specification
# ============================================================================

.PHONY: check_gating check_gating_bad

FLOW_DIR       ?= build/flow
GATING_NETLIST ?= $(FLOW_DIR)/final.v
GATING_SPEC    ?= doc/specification.rst
GATING_DIR     ?= build/checks/check_gating
GATING_SPARES  ?=
GATING_USED    ?=
GATING_SECTION ?=
GATING_TABLE   ?=
GATING_CASES   := tests/cases/gating_bad

check_gating: $(GATING_NETLIST) scripts/check_gating.py
	@mkdir -p $(GATING_DIR)
	python3 scripts/check_gating.py $(GATING_NETLIST) --spec $(GATING_SPEC) --report $(GATING_DIR)/check_gating.rst \
	    $(if $(GATING_SPARES),--spares '$(GATING_SPARES)') $(if $(GATING_USED),--used-spares $(GATING_USED)) \
	    $(if $(GATING_SECTION),--also-section '$(GATING_SECTION)') \
	    $(if $(GATING_TABLE),--section '$(GATING_TABLE)')

# $(call gating_case,NAME,NETLIST,SPEC,STATUS,MESSAGE): the check must end
# with STATUS and print MESSAGE
define gating_case
	@python3 scripts/check_gating.py $(2) --spec $(3) > $(GATING_DIR)/$(1).log 2>&1; \
	status=$$?; \
	if [ $$status -ne $(4) ] || ! grep -Eq "$(5)" $(GATING_DIR)/$(1).log; then \
	    cat $(GATING_DIR)/$(1).log; \
	    echo "check_gating_bad: $(1) ended with $$status, expected $(4) and '$(5)'"; \
	    exit 1; \
	fi; \
	echo "check_gating_bad: $(1) ended with $$status, as it must"
endef

# The block's netlist must pass before a gate is taken out of it, so that
# the failure on the changed netlist can only come from that gate.
check_gating_bad: $(GATING_NETLIST) scripts/check_gating.py scripts/gating_bad_netlist.py
	@mkdir -p $(GATING_DIR)
	python3 scripts/gating_bad_netlist.py $(GATING_NETLIST) $(GATING_DIR)/gate_removed.v
	$(call gating_case,block,$(GATING_NETLIST),$(GATING_SPEC),0,PASS)
	$(call gating_case,gate_removed,$(GATING_DIR)/gate_removed.v,$(GATING_SPEC),1,ungated group .* matches no entry|lists [0-9]+ bits. found)

	$(call gating_case,complete,$(GATING_CASES)/netlist.v,$(GATING_CASES)/complete.rst,0,PASS)
	$(call gating_case,omitted,$(GATING_CASES)/netlist.v,$(GATING_CASES)/omitted.rst,1,ungated group ready .* matches no entry)
	$(call gating_case,stale,$(GATING_CASES)/netlist.v,$(GATING_CASES)/stale.rst,1,entry u_core.bank matches no ungated register)
	$(call gating_case,bits,$(GATING_CASES)/netlist.v,$(GATING_CASES)/bits.rst,1,entry g_lane.u_sync.[*] lists 4 bits)
	$(call gating_case,unparsed,$(GATING_CASES)/netlist.v,$(GATING_CASES)/unparsed.rst,1,unparsed table line: ready)
	$(call gating_case,empty,$(GATING_CASES)/netlist.v,$(GATING_CASES)/empty.rst,1,table of ungated registers is empty)
	$(call gating_case,missing,$(GATING_CASES)/netlist.v,$(GATING_CASES)/missing.rst,1,no section titled)
	$(call gating_case,idle_gate,$(GATING_CASES)/idle_gate.v,$(GATING_CASES)/complete.rst,1,u_core.spare_gate.u_cell drives no register)
	$(call gating_case,logic_clock,$(GATING_CASES)/logic_clock.v,$(GATING_CASES)/complete.rst,1,reaches neither a clock gate nor a port)

	@head -n 24 $(GATING_CASES)/netlist.v > $(GATING_DIR)/truncated.v
	$(call gating_case,truncated,$(GATING_DIR)/truncated.v,$(GATING_CASES)/complete.rst,1,truncated.v:[0-9]+: unexpected 'end of file')
	@echo "check_gating_bad: every bad input failed for its own reason"
