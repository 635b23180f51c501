# ============================================================================
# verify.mk  Release 1.5 held to release 1.4 at the ports
# ============================================================================

LOW_POWER_VERIFY       := build/checks/low_power_verify
LOW_POWER_TRACE        := $(LOW_POWER_VERIFY)/port_trace
LOW_POWER_HELD         := $(LOW_POWER_VERIFY)/held_set
LOW_POWER_VERIFY_BAD   := $(LOW_POWER_VERIFY)/bad
LOW_POWER_MUTANT_EDITS := tests/cases/low_power_mutants/edits.txt
LOW_POWER_JOBS         := 4

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Every run of tb/plusargs.txt and the track_stall run of release 1.4's bench,
# named as the bench make file names them. The plusargs are the fields of
# the name.
LOW_POWER_TRACE_RUNS := $(shell sed -e '/^ *$$/d' -e 's/^+//' -e 's/ +/,/g' tb/plusargs.txt) test=track_stall

# CI takes the axi run, which has the table accesses, IDENTITY reads, map
# reads served by the gated capture register and a table reload, and the
# core_reset run, which resets the block in the middle of fits.
LOW_POWER_SHORT_RUNS := test=axi test=core_reset

LOW_POWER_HELD_RUNS := test=rewrite test=reset

# Build of one bench: folder, RTL folder, top module, bench files
low_power_bench = $(MAKE) -s -f tb/bench.mk bench-build BENCH_THREADS=2 BENCH_DIR=$(1) BENCH_TOP=$(3) \
    BENCH_RTL="$$(ls $(2)/*.sv | tr '\n' ' ')" BENCH_FILES="$(4)"

# Two builds of one top at once, each on two threads: top, then folder, RTL
# folder and bench files of each
define low_power_two_benches
	@$(call low_power_bench,$(2),$(3),$(1),$(4)) & first=$$!; \
	$(call low_power_bench,$(5),$(6),$(1),$(7)) & second=$$!; \
	wait $$first; first_status=$$?; wait $$second; second_status=$$?; \
	[ $$first_status -eq 0 ] && [ $$second_status -eq 0 ]
endef

# One traced run, given as "folder top run" on one line of standard input
LOW_POWER_RUN = xargs -P $(LOW_POWER_JOBS) -L 1 sh -c 'folder=$$0; top=$$1; name=$$2; \
    mkdir -p $$folder/runs; rm -f $$folder/runs/$$name.trace $$folder/runs/$$name.log; \
    start=$$(date +%s.%N); \
    $$folder/main/V$$top $$(echo "+$$name" | sed "s/,/ +/g") +period_ns=$(BENCH_PERIOD) \
        +port_trace=$$folder/runs/$$name.trace < /dev/null > $$folder/runs/$$name.log 2>&1; \
    code=$$?; \
    seconds=$$(awk "BEGIN { print $$(date +%s.%N) - $$start }"); \
    printf "%-52s %-24s exit %3d %7.2f s\n" $$folder $$name $$code $$seconds | tee -a $$folder/runs/times.txt'

# Comparison of two folders of runs, with the result kept beside them
define low_power_compare
	@python3 scripts/compare_port_traces.py --reference $(1) --candidate $(2) $(3) > $(4) 2>&1; status=$$?; \
	cat $(4); exit $$status
endef

# ----------------------------------------------------------------------------
# Port traces of the locked bench
# ----------------------------------------------------------------------------

# The 1.5 runs also carry the activity monitor, whose errors end a run
# before BENCH PASS. Mutants are built without it, so that the comparison
# alone judges them.
LOW_POWER_ACTIVITY     := low_power/activity_monitor.sv
LOW_POWER_TRACE_1_4    := $(LOW_POWER_1_4_SRC)/tb/zaratite_tb.sv low_power/port_trace.sv
LOW_POWER_TRACE_MUTANT := $(LOW_POWER_SRC)/tb/zaratite_tb.sv low_power/port_trace.sv
LOW_POWER_TRACE_1_5    := $(LOW_POWER_TRACE_MUTANT) $(LOW_POWER_ACTIVITY)

.PHONY: low-power-trace-benches low-power-port-trace low-power-port-trace-short low-power-port-trace_bad

low-power-trace-benches: $(LOW_POWER_SRC)/patched $(LOW_POWER_1_4_SRC)/patched
	$(call low_power_two_benches,zaratite_tb,$(LOW_POWER_TRACE)/1_4,$(LOW_POWER_1_4_SRC)/rtl,$(LOW_POWER_TRACE_1_4),$(LOW_POWER_TRACE)/1_5,$(LOW_POWER_SRC)/rtl,$(LOW_POWER_TRACE_1_5))

low-power-port-trace: low-power-trace-benches
	@rm -f $(LOW_POWER_TRACE)/1_4/runs/times.txt $(LOW_POWER_TRACE)/1_5/runs/times.txt
	@for run in $(LOW_POWER_TRACE_RUNS); do \
	    echo "$(LOW_POWER_TRACE)/1_4 zaratite_tb $$run"; echo "$(LOW_POWER_TRACE)/1_5 zaratite_tb $$run"; \
	done | $(LOW_POWER_RUN)
	$(call low_power_compare,$(LOW_POWER_TRACE)/1_4/runs,$(LOW_POWER_TRACE)/1_5/runs,$(LOW_POWER_TRACE_RUNS),$(LOW_POWER_TRACE)/compare.txt)

low-power-port-trace-short: low-power-trace-benches
	@for run in $(LOW_POWER_SHORT_RUNS); do \
	    echo "$(LOW_POWER_TRACE)/1_4 zaratite_tb $$run"; echo "$(LOW_POWER_TRACE)/1_5 zaratite_tb $$run"; \
	done | $(LOW_POWER_RUN)
	$(call low_power_compare,$(LOW_POWER_TRACE)/1_4/runs,$(LOW_POWER_TRACE)/1_5/runs,$(LOW_POWER_SHORT_RUNS),$(LOW_POWER_TRACE)/compare_short.txt)

# ----------------------------------------------------------------------------
# Bad inputs of the comparison
# ----------------------------------------------------------------------------

# The 1.5 RTL with one edit of the mutant list, in a folder of its own
define low_power_mutant_rtl
	@rm -rf $(LOW_POWER_VERIFY_BAD)/$(1) && mkdir -p $(LOW_POWER_VERIFY_BAD)/$(1) && cp -r $(LOW_POWER_SRC)/rtl $(LOW_POWER_VERIFY_BAD)/$(1)/
	@line="$$(awk '$$1 == "$(1)"' $(LOW_POWER_MUTANT_EDITS))"; \
	file=$$(echo "$$line" | awk '{ print $$2 }'); \
	edit=$$(echo "$$line" | sed -E 's/^[^ ]+ +[^ ]+ +[^ ]+ +//'); \
	[ -n "$$file" ] || { echo "$(1) is not in $(LOW_POWER_MUTANT_EDITS)"; exit 1; }; \
	sed -i "$$edit" $(LOW_POWER_VERIFY_BAD)/$(1)/rtl/$$file; \
	if cmp -s $(LOW_POWER_SRC)/rtl/$$file $(LOW_POWER_VERIFY_BAD)/$(1)/rtl/$$file; then echo "$(1) changed nothing"; exit 1; fi
endef

low_power_mutant_run = test=$$(awk '$$1 == "$(1)" { print $$3 }' $(LOW_POWER_MUTANT_EDITS))

# The runs of one bad case, copied from the good runs for editing
define low_power_bad_copy
	@rm -rf $(LOW_POWER_VERIFY_BAD)/$(1) && mkdir -p $(LOW_POWER_VERIFY_BAD)/$(1)/1_4 $(LOW_POWER_VERIFY_BAD)/$(1)/1_5
	@cp $(LOW_POWER_TRACE)/1_4/runs/$(2).trace $(LOW_POWER_TRACE)/1_4/runs/$(2).log $(LOW_POWER_VERIFY_BAD)/$(1)/1_4/
	@cp $(LOW_POWER_TRACE)/1_5/runs/$(2).trace $(LOW_POWER_TRACE)/1_5/runs/$(2).log $(LOW_POWER_VERIFY_BAD)/$(1)/1_5/
endef

# The comparison must fail on a bad case, with the given message
define low_power_expect_refusal
	@if python3 scripts/compare_port_traces.py --reference $(LOW_POWER_VERIFY_BAD)/$(1)/1_4 --candidate $(LOW_POWER_VERIFY_BAD)/$(1)/1_5 \
	    $(2) > $(LOW_POWER_VERIFY_BAD)/$(1)/compare.txt 2>&1; then \
	    cat $(LOW_POWER_VERIFY_BAD)/$(1)/compare.txt; echo "low-power-port-trace_bad: $(1) passed"; exit 1; fi
	@grep -q "$(3)" $(LOW_POWER_VERIFY_BAD)/$(1)/compare.txt \
	    || { cat $(LOW_POWER_VERIFY_BAD)/$(1)/compare.txt; echo "low-power-port-trace_bad: $(1) failed for another reason"; exit 1; }
	@echo "low-power-port-trace_bad: $(1) refused: $$(grep -m1 '$(3)' $(LOW_POWER_VERIFY_BAD)/$(1)/compare.txt | cut -c1-150)"
endef

# The fitter's output register loaded one cycle late must show at the track
# port. The cases made from the axi run must each be refused: a missing, an
# empty and a shortened trace, a log that stops before BENCH PASS, IDENTITY
# read as 0x5A530016, and the IDENTITY reads moved to WINDOW's address in
# both traces, so that their read data is no longer set aside.
LOW_POWER_BAD_RUN := test=axi

low-power-port-trace_bad: low-power-trace-benches
	$(call low_power_mutant_rtl,gate_late)
	@$(call low_power_bench,$(LOW_POWER_VERIFY_BAD)/gate_late,$(LOW_POWER_VERIFY_BAD)/gate_late/rtl,zaratite_tb,$(LOW_POWER_TRACE_MUTANT))
	@run=$(call low_power_mutant_run,gate_late); \
	for folder in $(LOW_POWER_TRACE)/1_4 $(LOW_POWER_VERIFY_BAD)/gate_late; do echo "$$folder zaratite_tb $$run"; done \
	    | $(LOW_POWER_RUN); \
	if python3 scripts/compare_port_traces.py --reference $(LOW_POWER_TRACE)/1_4/runs \
	    --candidate $(LOW_POWER_VERIFY_BAD)/gate_late/runs $$run > $(LOW_POWER_VERIFY_BAD)/gate_late/compare.txt 2>&1; then \
	    cat $(LOW_POWER_VERIFY_BAD)/gate_late/compare.txt; echo "low-power-port-trace_bad: gate_late passed"; exit 1; fi; \
	grep -q "cycle [0-9]*, port " $(LOW_POWER_VERIFY_BAD)/gate_late/compare.txt \
	    || { cat $(LOW_POWER_VERIFY_BAD)/gate_late/compare.txt; echo "low-power-port-trace_bad: gate_late shows no port difference"; exit 1; }; \
	echo "low-power-port-trace_bad: gate_late refused: $$(grep -m1 'cycle [0-9]*, port ' $(LOW_POWER_VERIFY_BAD)/gate_late/compare.txt)"

	@for folder in $(LOW_POWER_TRACE)/1_4 $(LOW_POWER_TRACE)/1_5; do echo "$$folder zaratite_tb $(LOW_POWER_BAD_RUN)"; done \
	    | $(LOW_POWER_RUN)

	$(call low_power_bad_copy,missing,$(LOW_POWER_BAD_RUN))
	@rm $(LOW_POWER_VERIFY_BAD)/missing/1_5/$(LOW_POWER_BAD_RUN).trace
	$(call low_power_expect_refusal,missing,$(LOW_POWER_BAD_RUN),is missing)

	$(call low_power_bad_copy,empty,$(LOW_POWER_BAD_RUN))
	@sed -i '2,$$d' $(LOW_POWER_VERIFY_BAD)/empty/1_5/$(LOW_POWER_BAD_RUN).trace
	$(call low_power_expect_refusal,empty,$(LOW_POWER_BAD_RUN),is empty)

	$(call low_power_bad_copy,short,$(LOW_POWER_BAD_RUN))
	@head -n -100 $(LOW_POWER_TRACE)/1_5/runs/$(LOW_POWER_BAD_RUN).trace > $(LOW_POWER_VERIFY_BAD)/short/1_5/$(LOW_POWER_BAD_RUN).trace
	$(call low_power_expect_refusal,short,$(LOW_POWER_BAD_RUN),1.5 trace is shorter)

	$(call low_power_bad_copy,no_pass,$(LOW_POWER_BAD_RUN))
	@sed -i '/^BENCH PASS/d' $(LOW_POWER_VERIFY_BAD)/no_pass/1_5/$(LOW_POWER_BAD_RUN).log
	$(call low_power_expect_refusal,no_pass,$(LOW_POWER_BAD_RUN),does not end in BENCH PASS)

	$(call low_power_bad_copy,identity,$(LOW_POWER_BAD_RUN))
	@sed -i 's/ 5a530015 / 5a530016 /' $(LOW_POWER_VERIFY_BAD)/identity/1_5/$(LOW_POWER_BAD_RUN).trace
	$(call low_power_expect_refusal,identity,$(LOW_POWER_BAD_RUN),port axi_rdata: 1.4 5a530014. 1.5 5a530016)

	$(call low_power_bad_copy,address,$(LOW_POWER_BAD_RUN))
	@for release in 1_4 1_5; do \
	    awk 'NR > 1 && $$(NF - 1) == "001c" { $$(NF - 1) = "0018" } { print }' \
	        $(LOW_POWER_TRACE)/$$release/runs/$(LOW_POWER_BAD_RUN).trace > $(LOW_POWER_VERIFY_BAD)/address/$$release/$(LOW_POWER_BAD_RUN).trace; \
	done
	$(call low_power_expect_refusal,address,$(LOW_POWER_BAD_RUN),port axi_rdata: 1.4 5a530014. 1.5 5a530015)
	@echo "low-power-port-trace_bad: the late output gate and all six bad traces were refused"

# ----------------------------------------------------------------------------
# Directed test of the held constant set
# ----------------------------------------------------------------------------

# The same directed bench runs on the 1.4 and 1.5 RTL, and its port traces
# must agree. On 1.5 a monitor bound into the fitter reports the cycle of
# the reading fit in which each core reset lands, and the sweep must cross
# cycles 1 to 11 of fits that read set 0 and set 5.
LOW_POWER_HELD_BENCH   := low_power/held_set_tb.sv low_power/port_trace.sv
LOW_POWER_HELD_MONITOR := low_power/held_set_monitor.sv

.PHONY: low-power-held-set-test low-power-held-set-test_bad

# The monitor's lines for cycles 1 to 11 of fits of set 0 and set 5, in a log
low_power_reset_cover = for set in 0 5; do for stage in 1 2 3 4 5 6 7 8 9 10 11; do \
    if [ $$stage -eq 1 ]; then fit="a fit of set $$set"; else fit="a fit that reads set $$set"; fi; \
    grep -qx "held set monitor: core reset in cycle $$stage of $$fit" $(1) \
        || { echo "no core reset in cycle $$stage of $$fit"; exit 1; }; \
    done; done

LOW_POWER_HELD_1_4     := $(LOW_POWER_HELD_BENCH)
LOW_POWER_HELD_MUTANT  := $(LOW_POWER_HELD_BENCH) $(LOW_POWER_HELD_MONITOR)
LOW_POWER_HELD_1_5     := $(LOW_POWER_HELD_MUTANT) $(LOW_POWER_ACTIVITY)

low-power-held-set-test: $(LOW_POWER_SRC)/patched $(LOW_POWER_1_4_SRC)/patched
	$(call low_power_two_benches,held_set_tb,$(LOW_POWER_HELD)/1_4,$(LOW_POWER_1_4_SRC)/rtl,$(LOW_POWER_HELD_1_4),$(LOW_POWER_HELD)/1_5,$(LOW_POWER_SRC)/rtl,$(LOW_POWER_HELD_1_5))
	@for run in $(LOW_POWER_HELD_RUNS); do \
	    echo "$(LOW_POWER_HELD)/1_4 held_set_tb $$run"; echo "$(LOW_POWER_HELD)/1_5 held_set_tb $$run"; \
	done | $(LOW_POWER_RUN)
	@$(call low_power_reset_cover,$(LOW_POWER_HELD)/1_5/runs/test=reset.log); \
	echo "low-power-held-set-test: core resets land in cycles 1 to 11 of fits that read set 0 and set 5"
	$(call low_power_compare,$(LOW_POWER_HELD)/1_4/runs,$(LOW_POWER_HELD)/1_5/runs,$(LOW_POWER_HELD_RUNS),$(LOW_POWER_HELD)/compare.txt)

# Each mutant must fail the directed bench's own checks, and its port trace
# must differ from release 1.4's. A sweep that stops 12 cycles after the
# road end, which reaches only cycle 1 of the fit of set 0, must fail the
# cover.
LOW_POWER_HELD_MUTANTS := write_kept reset_kept

low-power-held-set-test_bad: low-power-held-set-test
	@rm -rf $(LOW_POWER_VERIFY_BAD)/short_sweep && mkdir -p $(LOW_POWER_VERIFY_BAD)/short_sweep
	@$(LOW_POWER_HELD)/1_5/main/Vheld_set_tb +test=reset +last_delay=12 +period_ns=$(BENCH_PERIOD) \
	    > $(LOW_POWER_VERIFY_BAD)/short_sweep/test=reset.log 2>&1
	@if ( $(call low_power_reset_cover,$(LOW_POWER_VERIFY_BAD)/short_sweep/test=reset.log) ) > $(LOW_POWER_VERIFY_BAD)/short_sweep/cover.txt; then \
	    echo "low-power-held-set-test_bad: the short sweep passed the cover"; exit 1; fi; \
	echo "low-power-held-set-test_bad: short sweep refused: $$(cat $(LOW_POWER_VERIFY_BAD)/short_sweep/cover.txt)"
	$(call low_power_mutant_rtl,write_kept)
	$(call low_power_mutant_rtl,reset_kept)
	$(call low_power_two_benches,held_set_tb,$(LOW_POWER_VERIFY_BAD)/write_kept,$(LOW_POWER_VERIFY_BAD)/write_kept/rtl,$(LOW_POWER_HELD_MUTANT),$(LOW_POWER_VERIFY_BAD)/reset_kept,$(LOW_POWER_VERIFY_BAD)/reset_kept/rtl,$(LOW_POWER_HELD_MUTANT))
	@for mutant in $(LOW_POWER_HELD_MUTANTS); do \
	    run=test=$$(awk -v name=$$mutant '$$1 == name { print $$3 }' $(LOW_POWER_MUTANT_EDITS)); \
	    echo "$(LOW_POWER_VERIFY_BAD)/$$mutant held_set_tb $$run" | $(LOW_POWER_RUN); \
	    log=$(LOW_POWER_VERIFY_BAD)/$$mutant/runs/$$run.log; \
	    grep -q "^BENCH FAIL" $$log || { tail -5 $$log; echo "low-power-held-set-test_bad: $$mutant passed $$run"; exit 1; }; \
	    python3 scripts/compare_port_traces.py --reference $(LOW_POWER_HELD)/1_4/runs --candidate $(LOW_POWER_VERIFY_BAD)/$$mutant/runs \
	        $$run > $(LOW_POWER_VERIFY_BAD)/$$mutant/compare.txt 2>&1; \
	    grep -q "cycle [0-9]*, port " $(LOW_POWER_VERIFY_BAD)/$$mutant/compare.txt \
	        || { cat $(LOW_POWER_VERIFY_BAD)/$$mutant/compare.txt; echo "low-power-held-set-test_bad: $$mutant shows no port difference"; exit 1; }; \
	    echo "low-power-held-set-test_bad: $$mutant caught by $$run: $$(grep -m1 '^FAIL' $$log | cut -c1-160)"; \
	    echo "low-power-held-set-test_bad: $$mutant against 1.4: $$(grep -m1 'cycle [0-9]*, port ' $(LOW_POWER_VERIFY_BAD)/$$mutant/compare.txt | cut -c1-160)"; \
	done
	@echo "low-power-held-set-test_bad: both mutants of the held set's invalidation caught"

# ----------------------------------------------------------------------------
# Activity of the held set and the gated registers
# ----------------------------------------------------------------------------

# These mutants leave the workload's port trace equal to release 1.4's and
# change only reads and loads: a held word rewritten by fits that reuse it,
# the lane datapath never gated, the held set invalidated in every cycle
# after a table write but the write's own, bank A read past step 6, and the
# banks' capture registers loaded in every cycle. The first four are
# survivors of sign-off's mutants. The activity monitor must stop the
# workload run of each.
LOW_POWER_ACTIVITY_MUTANTS := fill_on_reuse datapath_free write_decode read_past_step capture_free
LOW_POWER_ACTIVITY_RESULTS := $(foreach mutant,$(LOW_POWER_ACTIVITY_MUTANTS),$(LOW_POWER_VERIFY_BAD)/$(mutant)/activity.txt)

.PHONY: low-power-activity_bad

$(LOW_POWER_VERIFY_BAD)/%/activity.txt: $(LOW_POWER_SRC)/patched FORCE
	$(call low_power_mutant_rtl,$*)
	@$(call low_power_bench,$(LOW_POWER_VERIFY_BAD)/$*,$(LOW_POWER_VERIFY_BAD)/$*/rtl,zaratite_tb,$(LOW_POWER_TRACE_1_5))
	@run=$(call low_power_mutant_run,$*); \
	echo "$(LOW_POWER_VERIFY_BAD)/$* zaratite_tb $$run" | $(LOW_POWER_RUN); \
	grep -m1 "activity monitor: " $(LOW_POWER_VERIFY_BAD)/$*/runs/$$run.log > $@ \
	    || { tail -5 $(LOW_POWER_VERIFY_BAD)/$*/runs/$$run.log; echo "low-power-activity_bad: $* passed $$run"; exit 1; }; \
	echo "low-power-activity_bad: $* caught by $$run: $$(cut -c1-150 $@)"

# Two mutants built at a time, each on two threads
low-power-activity_bad: $(LOW_POWER_SRC)/patched
	@rm -f $(LOW_POWER_ACTIVITY_RESULTS)
	@$(MAKE) --no-print-directory -j 2 $(LOW_POWER_ACTIVITY_RESULTS)
	@echo "low-power-activity_bad: all $(words $(LOW_POWER_ACTIVITY_MUTANTS)) mutants of the reads and gated loads caught"
