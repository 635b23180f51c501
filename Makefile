# ============================================================================
# Makefile  Build, test and sign-off targets of the zaratite block
# ============================================================================

# The run that the generated tables of the documents name
RUN_NAME        ?= run 07
VIEWS_RUN       ?= $(RUN_NAME)
INTEGRATION_RUN ?= $(RUN_NAME)
WORST_PATHS_RUN ?= $(RUN_NAME)

include tools/tools.mk
include flow/flow.mk
include flow/backend.mk
include tb/bench.mk
include model/murphi/model.mk
include tools/equivalence.mk
include scripts/check_flow.mk
include scripts/fit_latency.mk
include scripts/reset_xcheck.mk
include scripts/scan_shift.mk
include scripts/check_gating.mk
include scripts/views.mk
include scripts/integration.mk
include scripts/worst_paths.mk
include eco/eco.mk
include eco/spares.mk
include fast/fast.mk
include eco/eco_views.mk
include compact/compact.mk
include metal/metal.mk
include low_power/source.mk
include low_power/low_power.mk
include low_power/verify.mk
include reset/reset.mk
include scripts/power.mk
include scripts/power_estimate.mk

.DEFAULT_GOAL := all

SIGNOFF_CONFIG     := signoff/zaratite.toml
ECO_SIGNOFF_CONFIG := signoff/zaratite_eco.toml
FAST_SIGNOFF_CONFIG := signoff/zaratite_fast.toml
COMPACT_SIGNOFF_CONFIG := signoff/zaratite_compact.toml
METAL_SIGNOFF_CONFIG := signoff/zaratite_metal.toml
LOW_POWER_SIGNOFF_CONFIG := signoff/zaratite_low_power.toml
SIGNOFF_DIR        := build/signoff

.PHONY: all test ci cases cases-check model-test signoff-quick signoff-quick-eco signoff-early signoff final-checks run-tables check_gating_synth

# ----------------------------------------------------------------------------
# Everything from committed files
# ----------------------------------------------------------------------------

all: cases-check model-test bench-all bench-alt place layout_picture layout manifest final-checks \
     eco-layout eco-manifest eco-final-checks fast-layout fast-manifest fast-final-checks eco-views eco-views-manifest \
     compact-layout compact-manifest compact-final-checks metal-layout metal-manifest metal-final-checks \
     metal-unit-test metal-unit-test_bad low-power-layout low-power-manifest low-power-final-checks \
     low-power-port-trace low-power-held-set-test reset-held-access-test

# ----------------------------------------------------------------------------
# Reference model and cases
# ----------------------------------------------------------------------------

model-test:
	python3 -m unittest model/test_model.py

cases:
	python3 model/generate_cases.py tests/cases

# The generated cases must be exactly what the generator writes today.
# Hand-written inputs (the bad cases of the own checks) sit beside them.
cases-check:
	@rm -rf build/cases_check
	@mkdir -p build/cases_check
	python3 model/generate_cases.py build/cases_check > build/cases_check.log
	@for case in $$(ls build/cases_check); do \
	    diff -r tests/cases/$$case build/cases_check/$$case || exit 1; \
	done
	@echo "cases-check: $$(ls build/cases_check | wc -l) generated cases unchanged"

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

# Coverage and mutants run in CI on release 1.4, whose RTL contains this
# one's (signoff-quick-metal).
signoff-quick:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/quick

# The same checks on the RTL and testbench of release 1.1
signoff-quick-eco: eco-source
	signoff run $(ECO_SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_DIR)/quick_eco

signoff-early: $(DATABASE_detail_place)
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_DIR)/06_detail_place.def --out $(SIGNOFF_DIR)/early

# The project's own checks on the final routed database and netlist
FINAL_NETLIST := $(FLOW_DIR)/final.v

final-checks: $(FINAL_DB)
	FANOUT_DB=$(FINAL_DB) $(PNR) scripts/fanout_check.tcl
	python3 scripts/fit_latency.py $(FINAL_NETLIST) --limit 20
	python3 scripts/check_floorplan.py --def $(FLOW_DIR)/final.def --flow flow
	$(MAKE) reset_xcheck RESET_XCHECK_NETLIST=$(FINAL_NETLIST)
	$(MAKE) scan_shift SCAN_SHIFT_DATABASE=$(FINAL_DB)
	$(MAKE) check_gating GATING_NETLIST=$(FINAL_NETLIST)
	$(MAKE) check_views VIEWS_TABLE=build/checks/check_views/liberty_timing.rst

# Everything from a clean checkout to GDS, release 1.0, the ECO of release
# 1.1, the faster grade, the compact derivative and the metal-only change of
# release 1.4, then the sign-off command on each and the own checks. Failures of the command are the next
# work. The generated tables of the documents are written again from the
# 1.1, faster grade, derivative and 1.4 runs, so that a clean work tree afterwards
# shows that the rebuild gave the committed figures. SIGNOFF_FLAGS takes
# --release for a release run.
SIGNOFF_FLAGS ?=

signoff: layout eco-layout fast-layout eco-views compact-layout metal-layout low-power-layout
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_DIR)/full; \
	status=$$?; \
	signoff run $(ECO_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(ECO_SIGNOFF) || status=1; \
	signoff run $(FAST_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(FAST_SIGNOFF) || status=1; \
	signoff run $(COMPACT_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(COMPACT_SIGNOFF) || status=1; \
	signoff run $(METAL_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(METAL_SIGNOFF) || status=1; \
	signoff run $(LOW_POWER_SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(LOW_POWER_SIGNOFF) || status=1; \
	$(MAKE) final-checks || status=1; \
	$(MAKE) eco-final-checks || status=1; \
	$(MAKE) fast-final-checks || status=1; \
	$(MAKE) compact-final-checks || status=1; \
	$(MAKE) metal-final-checks || status=1; \
	$(MAKE) low-power-final-checks || status=1; \
	$(MAKE) low-power-port-trace low-power-held-set-test low-power-bank-reads reset-held-access-test || status=1; \
	$(MAKE) eco-checks_bad spares_bad fast-checks_bad eco-views-checks_bad compact-checks_bad metal-checks_bad || status=1; \
	$(MAKE) low-power-checks_bad low-power-port-trace_bad low-power-held-set-test_bad low-power-activity_bad \
	    low-power-bank-reads_bad reset-held-access-test_bad || status=1; \
	$(MAKE) -j4 metal-mutants || status=1; \
	$(MAKE) run-tables || status=1; \
	exit $$status

# The views of every release must match their manifests, and the tables
# describe the layouts of releases 1.1 to 1.4 and the views handed over,
# those of releases 1.1.1, 1.2, 1.3 and 1.4.
run-tables:
	$(MAKE) manifest-check
	$(MAKE) eco-tables
	$(MAKE) fast-tables
	$(MAKE) eco-views-tables
	$(MAKE) compact-tables
	$(MAKE) metal-tables
	$(MAKE) low-power-tables

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

test: ci

# The flow goes through scan stitching and detailed placement, which take
# seconds more than global placement, so the floorplan and scan check can
# hold the stitched chains and the placed design.
#
# CI runs in two lanes after the copies of the patched sources are made. The
# bench lane runs sign-off's lock, design and bench checks of every level and
# the cycle-exact test of release 1.4's register unit with its mutants, which
# read the RTL and bench copies alone; the layout lane runs the flow,
# the metal stage and their checks. The bench lane's make is told that the
# source copies are up to date (-o), so that it never evaluates a stamp that
# the layout lane may be writing at the same moment.
CI_SERIAL_STEPS := model-test cases-check ci-sources
CI_BENCH_STEPS  := signoff-quick signoff-quick-eco signoff-quick-fast signoff-quick-compact signoff-quick-metal \
                   metal-unit-test metal-unit-test_bad signoff-quick-low-power low-power-port-trace-short \
                   low-power-held-set-test reset-held-access-test reset-held-access-test_bad
CI_LAYOUT_STEPS := place check_flow check_floorplan check_fanout \
                   fit_latency check_gating_synth signoff-early equivalence \
                   fast-place fast-ci-checks signoff-early-fast eco-views-ci \
                   compact-place compact-ci-checks signoff-early-compact \
                   metal-ci-checks signoff-early-metal \
                   low-power-place low-power-ci-checks signoff-early-low-power
CI_STEPS        := $(CI_SERIAL_STEPS) $(CI_BENCH_STEPS) $(CI_LAYOUT_STEPS)
CI_SOURCES      := $(ECO_SRC)/patched $(FAST_SRC)/patched $(COMPACT_SRC)/patched $(METAL_SRC)/patched $(LOW_POWER_SRC)/patched \
                   $(LOW_POWER_1_4_SRC)/patched
CI_LOG_DIR      := build/ci

.PHONY: ci-sources
ci-sources: $(CI_SOURCES)

check_gating_synth: $(NETLIST)
	$(MAKE) check_gating GATING_NETLIST=$(NETLIST)

# Each step is timed for the CI budget by step. In each lane the first step
# that fails stops that lane; the run fails if either lane failed, and only
# after both have ended, so that no step is left running.
ci:
	@mkdir -p $(CI_LOG_DIR)
	@for step in $(CI_SERIAL_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; exit 1; }; \
	    echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	done
	@rm -f $(CI_LOG_DIR)/bench.status; \
	( lane_start=$$(date +%s); \
	  for step in $(CI_BENCH_STEPS); do \
	      start=$$(date +%s); \
	      $(MAKE) --no-print-directory $(addprefix -o ,$(CI_SOURCES)) $$step \
	          || { echo "ci: $$step failed"; echo 1 > $(CI_LOG_DIR)/bench.status; exit 1; }; \
	      echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	  done; \
	  echo "ci: bench lane passed in $$(( $$(date +%s) - lane_start )) s"; \
	  echo 0 > $(CI_LOG_DIR)/bench.status ) > $(CI_LOG_DIR)/bench.log 2>&1 & \
	bench=$$!; \
	layout=0; lane_start=$$(date +%s); \
	for step in $(CI_LAYOUT_STEPS); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step || { echo "ci: $$step failed"; layout=1; break; }; \
	    echo "ci: $$step passed in $$(( $$(date +%s) - start )) s"; \
	done; \
	[ $$layout -eq 0 ] && echo "ci: layout lane passed in $$(( $$(date +%s) - lane_start )) s"; \
	wait $$bench; \
	echo "ci: bench lane's log follows"; cat $(CI_LOG_DIR)/bench.log; \
	bench_status=$$(cat $(CI_LOG_DIR)/bench.status 2>/dev/null || echo 1); \
	if [ $$layout -ne 0 ] || [ "$$bench_status" != 0 ]; then echo "ci: failed"; exit 1; fi; \
	echo "ci: $(words $(CI_STEPS)) passed, 0 failed"

# ----------------------------------------------------------------------------
# Committed pictures of the routed and the placed block
# ----------------------------------------------------------------------------

readme-picture: $(FINAL_DB) $(DATABASE_detail_place) flow/final_picture.tcl flow/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/final.def PICTURE_PNG=doc/layout.png PICTURE_WIDTH=640 \
	    openroad -exit -no_init flow/final_picture.tcl > $(FLOW_DIR)/readme_picture.log 2>&1
	QT_QPA_PLATFORM=offscreen PICTURE_DEF=$(FLOW_DIR)/06_detail_place.def PICTURE_PNG=runs/placed.png PICTURE_WIDTH=800 \
	    openroad -exit -no_init flow/picture.tcl > $(FLOW_DIR)/placed_picture.log 2>&1
