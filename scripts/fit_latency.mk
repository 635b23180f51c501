# ============================================================================
# fit_latency.mk  Fit latency of a netlist in register stages
# ============================================================================

ifndef NETLIST
include flow/flow.mk
endif

.PHONY: fit_latency fit_latency_bad

FIT_LATENCY_NETLIST ?= $(NETLIST)

fit_latency: $(FIT_LATENCY_NETLIST) scripts/fit_latency.py
	python3 scripts/fit_latency.py $(FIT_LATENCY_NETLIST) --limit 20

# The same netlist against a limit of 16 cycles must fail.
fit_latency_bad: $(FIT_LATENCY_NETLIST) scripts/fit_latency.py
	@! python3 scripts/fit_latency.py $(FIT_LATENCY_NETLIST) --limit 16
	@echo "fit_latency_bad: failed against a limit of 16, as it must"
