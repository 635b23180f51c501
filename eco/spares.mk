# ============================================================================
# spares.mk  Refused spare placement on a bad search radius
# ============================================================================

ifndef PNR
include tools/tools.mk
endif

SPARES_DIR      ?= build/checks/spares
SPARES_DATABASE ?= build/flow/final.odb
SPARES_BAD_DIR  := $(SPARES_DIR)/bad

.PHONY: spares_bad

# Spares on a copy of the release database with a search radius of 1 um must
# stop with the free-space error. The database is not a prerequisite, so that
# this target never rebuilds the release.
spares_bad:
	@test -f $(SPARES_DATABASE) || { echo "spares_bad: $(SPARES_DATABASE) is missing"; exit 1; }
	@rm -rf $(SPARES_BAD_DIR)
	@mkdir -p $(SPARES_BAD_DIR)
	cp $(SPARES_DATABASE) $(SPARES_BAD_DIR)/release.odb
	@printf '%s\n' \
	    'set stage_input $(SPARES_BAD_DIR)/release.odb' \
	    'source flow/setup.tcl' \
	    'remove_fillers' \
	    'source eco/free_space.tcl' \
	    'set spare_search_radius 1.0' \
	    'source eco/spares.tcl' > $(SPARES_BAD_DIR)/spares_bad.tcl
	@if FLOW_DIR=$(SPARES_BAD_DIR) $(PNR) $(SPARES_BAD_DIR)/spares_bad.tcl > $(SPARES_BAD_DIR)/spares_bad.log 2>&1; then \
	    echo "spares_bad: the groups were placed within 1 um"; exit 1; \
	elif grep -q 'free_space: no .*run of .* within 1.0 um' $(SPARES_BAD_DIR)/spares_bad.log; then \
	    echo "spares_bad: refused, $$(grep -m1 -o 'spares: group .*' $(SPARES_BAD_DIR)/spares_bad.log)"; \
	else \
	    tail -5 $(SPARES_BAD_DIR)/spares_bad.log; \
	    echo "spares_bad: stopped for another reason"; exit 1; \
	fi
