# ============================================================================
# reset.mk  AXI4-Lite accesses held through or cut by resets
# ============================================================================

RESET_HELD_DIR     := build/checks/held_access
RESET_HELD_BENCH   := reset/held_access_tb.sv
RESET_HELD_PATCH   := reset/rtl.patch
RESET_HELD_TESTS   := phase1 phases axi_reset_read ready_withdrawn
RESET_HELD_TREES   := fast compact low_power
RESET_HELD_JOBS    := 4
RESET_HELD_SECONDS := 120

RESET_HELD_SOURCES = $(FAST_SRC)/patched $(COMPACT_SRC)/patched $(LOW_POWER_SRC)/patched

# ----------------------------------------------------------------------------
# Builds and runs
# ----------------------------------------------------------------------------

# Build of the bench on one tree: folder of the builds, tree, RTL folder.
# The compact derivative's hit stores need the kit models of its macros.
reset_held_bench = $(MAKE) -s -f tb/bench.mk bench-build BENCH_THREADS=2 BENCH_DIR=$(1)/$(2) BENCH_TOP=held_access_tb \
    BENCH_RTL="$$(ls $(3)/*.sv | tr '\n' ' ')" BENCH_FILES=$(RESET_HELD_BENCH) \
    $(if $(filter compact,$(2)),BENCH_MODELS="$(COMPACT_MODELS)")

# The three trees, two builds at a time, each on two threads: folder of
# the builds, then the RTL folder of each tree
define reset_held_three_benches
	@$(call reset_held_bench,$(1),fast,$(2)) & first=$$!; \
	$(call reset_held_bench,$(1),compact,$(3)) & second=$$!; \
	wait $$first; first_status=$$?; \
	$(call reset_held_bench,$(1),low_power,$(4)); third_status=$$?; \
	wait $$second; second_status=$$?; \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ] && [ $$third_status -eq 0 ]
endef

# Every test on every tree of a folder, as "folder test" lines
reset_held_runs = for tree in $(RESET_HELD_TREES); do for test in $(RESET_HELD_TESTS); do \
    echo "$(1)/$$tree $$test"; done; done

# One run, given as "folder test" on one line of standard input. It passes
# only when the bench exits 0 with BENCH PASS as its last line and no
# failure or error in its log. A missing bench or a time-out fails.
RESET_HELD_RUN = xargs -P $(RESET_HELD_JOBS) -L 1 sh -c 'folder=$$0; test=$$1; \
    mkdir -p $$folder/runs; log=$$folder/runs/$$test.log; rm -f $$log; \
    start=$$(date +%s.%N); \
    timeout $(RESET_HELD_SECONDS) $$folder/main/Vheld_access_tb +test=$$test +period_ns=$(BENCH_PERIOD) \
        < /dev/null > $$log 2>&1; \
    code=$$?; \
    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
    last=$$(grep -v "^- " $$log | tail -n 1); \
    result=FAIL; \
    if [ $$code -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "^FAIL\|BENCH FAIL\|%Error" $$log; then \
        result=PASS; \
    fi; \
    printf "%-42s %-16s %-4s exit %3d %7.2f s\n" $$folder $$test $$result $$code $$seconds'

# ----------------------------------------------------------------------------
# Patched trees
# ----------------------------------------------------------------------------

# Every test must pass on the three trees with the patch. The lines that
# each sweep reached are printed from the logs.
RESET_HELD_PATCHED := $(RESET_HELD_DIR)/patched

.PHONY: reset-held-access-test reset-held-access-test_bad

reset-held-access-test: $(RESET_HELD_SOURCES)
	$(call reset_held_three_benches,$(RESET_HELD_PATCHED),$(FAST_SRC)/rtl,$(COMPACT_SRC)/rtl,$(LOW_POWER_SRC)/rtl)
	@$(call reset_held_runs,$(RESET_HELD_PATCHED)) | $(RESET_HELD_RUN) | tee $(RESET_HELD_PATCHED)/results.txt
	@for tree in $(RESET_HELD_TREES); do \
	    grep -h "^reached: " $(RESET_HELD_PATCHED)/$$tree/runs/*.log | sed "s/^/$$tree /"; \
	done
	@passed=$$(grep -c " PASS " $(RESET_HELD_PATCHED)/results.txt); \
	expected=$(words $(foreach tree,$(RESET_HELD_TREES),$(RESET_HELD_TESTS))); \
	[ $$passed -eq $$expected ] || { echo "reset-held-access-test: $$passed of $$expected runs passed"; exit 1; }; \
	echo "reset-held-access-test: all $$expected runs passed"

# ----------------------------------------------------------------------------
# Trees without the patch
# ----------------------------------------------------------------------------

# The tree's RTL with the patch taken off, in a folder of its own: tree, RTL
# folder. The copy is replaced only when its content changes, so that the
# bench is built again only then.
RESET_HELD_UNPATCHED := $(RESET_HELD_DIR)/unpatched

define reset_held_unpatch
	@rm -rf $(RESET_HELD_UNPATCHED)/$(1)/new && mkdir -p $(RESET_HELD_UNPATCHED)/$(1)/new
	@cp -r $(2) $(RESET_HELD_UNPATCHED)/$(1)/new/
	@patch -R -N -p1 -s -E --no-backup-if-mismatch -d $(RESET_HELD_UNPATCHED)/$(1)/new < $(RESET_HELD_PATCH) \
	    || { echo "reset-held-access-test_bad: $(RESET_HELD_PATCH) does not come off $(2)"; exit 1; }
	@if diff -rq $(2) $(RESET_HELD_UNPATCHED)/$(1)/new/rtl > /dev/null; then \
	    echo "reset-held-access-test_bad: taking $(RESET_HELD_PATCH) off $(2) changed nothing"; exit 1; fi
	@if diff -rq $(RESET_HELD_UNPATCHED)/$(1)/new/rtl $(RESET_HELD_UNPATCHED)/$(1)/rtl > /dev/null 2>&1; then :; \
	else rm -rf $(RESET_HELD_UNPATCHED)/$(1)/rtl && mv $(RESET_HELD_UNPATCHED)/$(1)/new/rtl $(RESET_HELD_UNPATCHED)/$(1)/rtl; fi
	@rm -rf $(RESET_HELD_UNPATCHED)/$(1)/new
endef

# Every test must fail on every tree without the patch, through one of the
# bench's checks or an assertion of the RTL. A run that fails for another
# reason, such as a time-out or a missing bench, is not taken as caught.
reset-held-access-test_bad: $(RESET_HELD_SOURCES)
	$(call reset_held_unpatch,fast,$(FAST_SRC)/rtl)
	$(call reset_held_unpatch,compact,$(COMPACT_SRC)/rtl)
	$(call reset_held_unpatch,low_power,$(LOW_POWER_SRC)/rtl)
	$(call reset_held_three_benches,$(RESET_HELD_UNPATCHED),$(RESET_HELD_UNPATCHED)/fast/rtl,$(RESET_HELD_UNPATCHED)/compact/rtl,$(RESET_HELD_UNPATCHED)/low_power/rtl)
	@$(call reset_held_runs,$(RESET_HELD_UNPATCHED)) | $(RESET_HELD_RUN) > $(RESET_HELD_UNPATCHED)/results.txt
	@status=0; \
	for tree in $(RESET_HELD_TREES); do for test in $(RESET_HELD_TESTS); do \
	    folder=$(RESET_HELD_UNPATCHED)/$$tree; log=$$folder/runs/$$test.log; \
	    result=$$(awk -v folder=$$folder -v test=$$test '$$1 == folder && $$2 == test { print $$3 }' $(RESET_HELD_UNPATCHED)/results.txt); \
	    first=$$(grep -m1 -e "^FAIL cycle" -e "Assertion failed" $$log 2> /dev/null | cut -c1-200); \
	    if [ "$$result" = PASS ]; then \
	        echo "reset-held-access-test_bad: $$tree $$test passed without the patch"; status=1; \
	    elif [ "$$result" != FAIL ] || [ -z "$$first" ]; then \
	        tail -n 5 $$log 2> /dev/null; echo "reset-held-access-test_bad: $$tree $$test failed for another reason"; status=1; \
	    else \
	        echo "reset-held-access-test_bad: $$tree $$test caught: $$first"; \
	    fi; \
	done; done; \
	[ $$status -eq 0 ] && echo "reset-held-access-test_bad: every test failed on every tree without the patch"
	$(call reset_held_parts)

# ----------------------------------------------------------------------------
# Parts of the patch
# ----------------------------------------------------------------------------

# The standard grade's patched tree with one file of the patch taken back,
# one tree a part: tree, file, the test that must fail on it, and a pattern
# that its first failure line must hold. Each part must be caught by its
# own test.
RESET_HELD_PARTIAL := $(RESET_HELD_DIR)/partial
RESET_HELD_PARTS   := idle:combination_generator.sv:phase1:response.2 \
                      ready:axi_slave.sv:ready_withdrawn:readies.AW.1 \
                      assertion:config_registers.sv:axi_reset_read:acknowledge_only_on_request

define reset_held_parts
	@for part in $(RESET_HELD_PARTS); do \
	    tree=$$(echo $$part | cut -d: -f1); file=$$(echo $$part | cut -d: -f2); \
	    rm -rf $(RESET_HELD_PARTIAL)/$$tree/rtl && mkdir -p $(RESET_HELD_PARTIAL)/$$tree; \
	    cp -r $(LOW_POWER_SRC)/rtl $(RESET_HELD_PARTIAL)/$$tree/; \
	    cp $(RESET_HELD_UNPATCHED)/low_power/rtl/$$file $(RESET_HELD_PARTIAL)/$$tree/rtl/$$file; \
	    if cmp -s $(LOW_POWER_SRC)/rtl/$$file $(RESET_HELD_PARTIAL)/$$tree/rtl/$$file; then \
	        echo "reset-held-access-test_bad: taking back $$file changed nothing"; exit 1; fi; \
	done
	@$(call reset_held_bench,$(RESET_HELD_PARTIAL),idle,$(RESET_HELD_PARTIAL)/idle/rtl) & first=$$!; \
	$(call reset_held_bench,$(RESET_HELD_PARTIAL),ready,$(RESET_HELD_PARTIAL)/ready/rtl) & second=$$!; \
	wait $$first; first_status=$$?; \
	$(call reset_held_bench,$(RESET_HELD_PARTIAL),assertion,$(RESET_HELD_PARTIAL)/assertion/rtl); third_status=$$?; \
	wait $$second; second_status=$$?; \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ] && [ $$third_status -eq 0 ]
	@for part in $(RESET_HELD_PARTS); do \
	    echo "$(RESET_HELD_PARTIAL)/$$(echo $$part | cut -d: -f1) $$(echo $$part | cut -d: -f3)"; \
	done | $(RESET_HELD_RUN) > $(RESET_HELD_PARTIAL)/results.txt
	@status=0; \
	for part in $(RESET_HELD_PARTS); do \
	    tree=$$(echo $$part | cut -d: -f1); file=$$(echo $$part | cut -d: -f2); \
	    test=$$(echo $$part | cut -d: -f3); pattern=$$(echo $$part | cut -d: -f4); \
	    folder=$(RESET_HELD_PARTIAL)/$$tree; log=$$folder/runs/$$test.log; \
	    result=$$(awk -v folder=$$folder -v test=$$test '$$1 == folder && $$2 == test { print $$3 }' $(RESET_HELD_PARTIAL)/results.txt); \
	    first=$$(grep -m1 -e "^FAIL cycle" -e "Assertion failed" $$log 2> /dev/null | cut -c1-200); \
	    if [ "$$result" = PASS ]; then \
	        echo "reset-held-access-test_bad: $$test passed with $$file taken back"; status=1; \
	    elif [ "$$result" != FAIL ] || ! echo "$$first" | grep -q "$$pattern"; then \
	        tail -n 5 $$log 2> /dev/null; echo "reset-held-access-test_bad: $$test failed for another reason with $$file taken back"; status=1; \
	    else \
	        echo "reset-held-access-test_bad: $$file taken back, caught by $$test: $$first"; \
	    fi; \
	done; \
	[ $$status -eq 0 ] && echo "reset-held-access-test_bad: each part of the patch taken back alone was caught by its test"
endef
