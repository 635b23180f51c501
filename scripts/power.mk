# ============================================================================
# power.mk  Power of the released layouts over workload windows
# ============================================================================

POWER_DIR         := build/checks/power
POWER_SIGNOFF_DIR := build/signoff

.PHONY: power-probe-base power-probe-metal power-probe-fast power-probe-compact \
        power-windows power-breakdown power-breakdown_bad

# ----------------------------------------------------------------------------
# Workload phase times
# ----------------------------------------------------------------------------
# The locked bench is built with a bound probe beside it, so neither the bench
# nor the RTL copy is edited. Release 1.0 is built from rtl/ itself, and the
# faster grade has a copy of its own, release 1.1's with the reset handling.

POWER_PROBE := scripts/power_window_probe.sv

POWER_SOURCE_base    := .
POWER_SOURCE_metal   := $(METAL_SRC)
POWER_SOURCE_fast    := $(FAST_SRC)
POWER_SOURCE_compact := $(COMPACT_SRC)

POWER_PERIOD_base    := 8.317
POWER_PERIOD_metal   := 8.317
POWER_PERIOD_fast    := 7.561
POWER_PERIOD_compact := 8.317

POWER_MODELS_compact := $(COMPACT_MODELS)

power-probe-base power-probe-metal power-probe-fast power-probe-compact: power-probe-%: $(POWER_DIR)/probe_%.log
	@grep '^probe:' $<

$(POWER_DIR)/probe_base.log:    $(wildcard rtl/*.sv) tb/zaratite_tb.sv
$(POWER_DIR)/probe_metal.log:   $(METAL_SRC)/patched
$(POWER_DIR)/probe_fast.log:    $(FAST_SRC)/patched
$(POWER_DIR)/probe_compact.log: $(COMPACT_SRC)/patched

$(POWER_DIR)/probe_%.log: $(POWER_PROBE) tb/bench.mk
	@mkdir -p $(@D)
	$(MAKE) -s -f tb/bench.mk bench-run BENCH_DIR=$(POWER_DIR)/probe_$*/bench BENCH_PERIOD=$(POWER_PERIOD_$*) \
	    BENCH_RTL="$$(ls $(POWER_SOURCE_$*)/rtl/*.sv | tr '\n' ' ')" \
	    BENCH_FILES="$(POWER_SOURCE_$*)/tb/zaratite_tb.sv $(POWER_PROBE)" RUN=+test=workload \
	    $(if $(POWER_MODELS_$*),BENCH_MODELS="$(POWER_MODELS_$*)") > $@.run 2>&1 \
	    || { tail -n 20 $@.run; exit 1; }
	@grep -qx 'BENCH PASS' $@.run || { tail -n 20 $@.run; echo "power-probe: the workload did not pass"; exit 1; }
	@for line in 'first table write' 'last table write' 'end of event 1 ' 'first road'; do \
	  grep -q "^probe: $$line" $@.run || { echo "power-probe: no '$$line' line in $@.run"; exit 1; }; \
	done
	mv $@.run $@

# ----------------------------------------------------------------------------
# Sign-off power over windows
# ----------------------------------------------------------------------------
# Each run has its own folder, since a run empties it. power-windows runs
# them two at a time, so that no more than two share the machine at any -j.

POWER_RUNS := metal_fitting metal_loading fast_fitting compact_fitting fitting

POWER_RUN_TARGETS := $(addprefix power-run-,$(POWER_RUNS))

POWER_FIGURES := .figures | map_values(. * 1000 | round / 1000) | "\($$run): \(.power_mw) mW, internal \(.internal_power_mw),
POWER_FIGURES += switching \(.switching_power_mw), leakage \(.leakage_power_mw), clock \(.clock_power_mw),
POWER_FIGURES += over \(.workload_ns) ns"

.PHONY: $(POWER_RUN_TARGETS)

power-run-metal_fitting power-run-metal_loading: $(METAL_SRC)/patched
power-run-fast_fitting:    $(FAST_SRC)/patched
power-run-compact_fitting: $(COMPACT_SRC)/patched

$(POWER_RUN_TARGETS): power-run-%: signoff/zaratite_%.toml
	@mkdir -p $(POWER_DIR)
	@start=$$(date +%s); \
	signoff run $< --only power --out $(POWER_SIGNOFF_DIR)/power_$* > $(POWER_DIR)/$*.log 2>&1; \
	status=$$?; \
	echo "power_$*: $$(( $$(date +%s) - start )) s, exit $$status" | tee $(POWER_DIR)/$*.time; \
	tail -n 1 $(POWER_DIR)/$*.log; \
	exit $$status
	@jq -r --arg run power_$* '$(POWER_FIGURES)' $(POWER_SIGNOFF_DIR)/power_$*/report.json

power-windows:
	$(MAKE) -j2 power-run-metal_fitting power-run-metal_loading
	$(MAKE) -j2 power-run-fast_fitting power-run-compact_fitting
	$(MAKE) power-run-fitting

# ----------------------------------------------------------------------------
# Breakdown by unit and kind
# ----------------------------------------------------------------------------

POWER_TABLES := 1_4 1_4_loading 1_2 1_3 1_0

POWER_TABLE_RUN_1_4         := metal_fitting
POWER_TABLE_RUN_1_4_loading := metal_loading
POWER_TABLE_RUN_1_2         := fast_fitting
POWER_TABLE_RUN_1_3         := compact_fitting
POWER_TABLE_RUN_1_0         := fitting

POWER_TABLE_LEVEL_1_4         := metal
POWER_TABLE_LEVEL_1_4_loading := metal
POWER_TABLE_LEVEL_1_2         := fast
POWER_TABLE_LEVEL_1_3         := compact
POWER_TABLE_LEVEL_1_0         := flow

POWER_TABLE_NAME_1_4         := release 1.4 while fitting
POWER_TABLE_NAME_1_4_loading := release 1.4 while the tables load
POWER_TABLE_NAME_1_2         := release 1.2 while fitting
POWER_TABLE_NAME_1_3         := release 1.3 while fitting
POWER_TABLE_NAME_1_0         := release 1.0 while fitting

power_table_run     = $(POWER_SIGNOFF_DIR)/power_$(POWER_TABLE_RUN_$(1))
power_table_netlist = build/$(POWER_TABLE_LEVEL_$(1))/final.v

POWER_BREAKDOWN := python3 scripts/power_breakdown.py

$(foreach table,$(POWER_TABLES),$(eval $(POWER_DIR)/breakdown_$(table).rst: \
    $(call power_table_run,$(table))/report.json $(call power_table_run,$(table))/power/instances.tsv))

$(POWER_DIR)/breakdown_%.rst: scripts/power_breakdown.py
	@mkdir -p $(@D)
	$(POWER_BREAKDOWN) --run "$(POWER_TABLE_NAME_$*)" --power $(call power_table_run,$*) \
	    --netlist $(call power_table_netlist,$*) --output $@

power-breakdown: $(foreach table,$(POWER_TABLES),$(POWER_DIR)/breakdown_$(table).rst)

# Five damaged inputs from the 1.4 fitting run must each be refused, for the
# reason given beside it.
POWER_BAD         := $(POWER_DIR)/bad
POWER_BAD_SOURCE  := $(call power_table_run,1_4)
POWER_BAD_TABLE   := $(POWER_BAD_SOURCE)/power/instances.tsv
POWER_BAD_NETLIST := $(call power_table_netlist,1_4)

POWER_BAD_REASONS := "cut:last line is cut short" "missing:have no power" "sum:instances add up to" \
                     "absent:is missing" "netlist:file ends inside a statement\|no endmodule"

power-breakdown_bad: scripts/power_breakdown.py $(POWER_BAD_SOURCE)/report.json $(POWER_BAD_TABLE)
	@rm -rf $(POWER_BAD)
	@for damage in cut missing sum absent netlist; do \
	  mkdir -p $(POWER_BAD)/$$damage/power; \
	  cp $(POWER_BAD_SOURCE)/report.json $(POWER_BAD)/$$damage/; \
	  cp $(POWER_BAD_TABLE) $(POWER_BAD)/$$damage/power/; \
	  cp $(POWER_BAD_NETLIST) $(POWER_BAD)/$$damage/final.v; \
	done
	@{ head -n 1000 $(POWER_BAD_TABLE); sed -n 1001p $(POWER_BAD_TABLE) | head -c 20; } > $(POWER_BAD)/cut/power/instances.tsv
	@grep -v '^u_constant_bank_' $(POWER_BAD_TABLE) > $(POWER_BAD)/missing/power/instances.tsv
	@awk -F'\t' -v OFS='\t' -v OFMT=%.17g -v CONVFMT=%.17g \
	    '$$1 == "u_constant_bank_a.u_macro" { $$3 = 2 * $$3; $$6 = $$3 + $$4 + $$5 } { print }' \
	    $(POWER_BAD_TABLE) > $(POWER_BAD)/sum/power/instances.tsv
	@rm $(POWER_BAD)/absent/power/instances.tsv
	@head -c 4000000 $(POWER_BAD_NETLIST) > $(POWER_BAD)/netlist/final.v
	@for entry in $(POWER_BAD_REASONS); do \
	  damage=$${entry%%:*}; reason=$${entry#*:}; \
	  if $(POWER_BREAKDOWN) --run "damaged input $$damage" --power $(POWER_BAD)/$$damage \
	      --netlist $(POWER_BAD)/$$damage/final.v --output $(POWER_BAD)/$$damage/breakdown.rst \
	      2> $(POWER_BAD)/$$damage/error.txt; then \
	    echo "power-breakdown_bad: $$damage was accepted"; exit 1; \
	  fi; \
	  grep -q "$$reason" $(POWER_BAD)/$$damage/error.txt \
	    || { cat $(POWER_BAD)/$$damage/error.txt; echo "power-breakdown_bad: $$damage refused for another reason"; exit 1; }; \
	  echo "power-breakdown_bad: $$damage refused: $$(cat $(POWER_BAD)/$$damage/error.txt)"; \
	done

# ----------------------------------------------------------------------------
# Constant bank reads counted over the window
# ----------------------------------------------------------------------------
# Sign-off's power check charges a bank that reads in a fraction q of the
# cycles about q squared of its read energy, because it takes the memory
# enable and the read enable as independent. Release 1.4 reads in nearly
# every cycle of the window and is charged correctly; release 1.5 reads in
# one cycle of seven. The probe counts each bank's reads over the same
# window, and scripts/bank_read_power.py gives sign-off's figure with the
# banks charged for the counted reads, which must also meet the goal.
BANK_PROBE       := scripts/bank_read_probe.sv
BANK_WINDOW      := +window_from_ns=219303.656 +window_to_ns=290447.274
BANK_LIBERTY     := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib
BANK_GOAL        := 29.4
BANK_SIGNOFF     ?= $(LOW_POWER_SIGNOFF)
BANK_DIR         := $(POWER_DIR)/bank_reads

.PHONY: low-power-bank-reads low-power-bank-reads_bad

$(BANK_DIR)/probe_metal.log:     $(METAL_SRC)/patched
$(BANK_DIR)/probe_low_power.log: $(LOW_POWER_SRC)/patched
$(BANK_DIR)/probe_metal.log:     BANK_SOURCE := $(METAL_SRC)
$(BANK_DIR)/probe_low_power.log: BANK_SOURCE := $(LOW_POWER_SRC)

$(BANK_DIR)/probe_%.log: $(BANK_PROBE) tb/bench.mk
	@mkdir -p $(@D)
	$(MAKE) -s -f tb/bench.mk bench-run BENCH_THREADS=2 BENCH_DIR=$(BANK_DIR)/$*/bench \
	    BENCH_RTL="$$(ls $(BANK_SOURCE)/rtl/*.sv | tr '\n' ' ')" \
	    BENCH_FILES="$(BANK_SOURCE)/tb/zaratite_tb.sv $(BANK_PROBE)" RUN="+test=workload $(BANK_WINDOW)" > $@.run 2>&1 \
	    || { tail -n 20 $@.run; exit 1; }
	mv $@.run $@

low-power-bank-reads: $(BANK_DIR)/probe_low_power.log $(BANK_DIR)/probe_metal.log scripts/bank_read_power.py
	@test -f $(POWER_SIGNOFF_DIR)/power_metal_fitting/report.json || $(MAKE) --no-print-directory power-run-metal_fitting
	python3 scripts/bank_read_power.py --probe $(BANK_DIR)/probe_metal.log --liberty $(BANK_LIBERTY) \
	    --signoff $(POWER_SIGNOFF_DIR)/power_metal_fitting --label "release 1.4"
	python3 scripts/bank_read_power.py --probe $(BANK_DIR)/probe_low_power.log --liberty $(BANK_LIBERTY) \
	    --signoff $(BANK_SIGNOFF) --goal $(BANK_GOAL) --label "release 1.5.1"

# Release 1.4's counts charged to the 1.5 layout must miss the goal, and a
# probe log without its bench verdict must be refused.
low-power-bank-reads_bad: $(BANK_DIR)/probe_low_power.log $(BANK_DIR)/probe_metal.log scripts/bank_read_power.py
	@if python3 scripts/bank_read_power.py --probe $(BANK_DIR)/probe_metal.log --liberty $(BANK_LIBERTY) \
	    --signoff $(BANK_SIGNOFF) --goal $(BANK_GOAL) > $(BANK_DIR)/bad_counts.log; then \
	    echo "low-power-bank-reads_bad: release 1.4's reads passed the goal"; exit 1; fi
	@grep -m1 "over the goal" $(BANK_DIR)/bad_counts.log
	@grep -v "BENCH PASS" $(BANK_DIR)/probe_low_power.log > $(BANK_DIR)/no_verdict.log
	@if python3 scripts/bank_read_power.py --probe $(BANK_DIR)/no_verdict.log --liberty $(BANK_LIBERTY) \
	    --signoff $(BANK_SIGNOFF) > $(BANK_DIR)/bad_verdict.log; then \
	    echo "low-power-bank-reads_bad: a log without BENCH PASS passed"; exit 1; fi
	@grep -m1 "did not end in BENCH PASS" $(BANK_DIR)/bad_verdict.log
	@echo "low-power-bank-reads_bad: both bad inputs were refused"

# ----------------------------------------------------------------------------
# Tables of the specification
# ----------------------------------------------------------------------------
# Release 1.4's breakdown while fitting is the baseline of section 20.2 and
# release 1.5's, from its sign-off run, the result of section 20.6. Release
# 1.4's power run is made again, so that a clean checkout writes both.
.PHONY: power-tables

power-tables: scripts/power_breakdown.py
	$(MAKE) --no-print-directory power-run-metal_fitting
	$(POWER_BREAKDOWN) --run "run 29, release 1.4 while fitting" --power $(call power_table_run,1_4) \
	    --netlist $(call power_table_netlist,1_4) --output doc/generated/power_1_4.rst --command "make power-tables"
	$(POWER_BREAKDOWN) --run "$(LOW_POWER_RUN_NAME), release 1.5.1 while fitting" --power $(LOW_POWER_SIGNOFF) \
	    --netlist $(LOW_POWER_DIR)/final.v --output doc/generated/power_1_5.rst --command "make power-tables"
