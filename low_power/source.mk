# ============================================================================
# source.mk  Release 1.5 sources, patched from release 1.4
# ============================================================================

LOW_POWER_DIR       := build/low_power
LOW_POWER_SRC       := $(LOW_POWER_DIR)/src
LOW_POWER_1_4_SRC   := $(LOW_POWER_DIR)/src_1_4
LOW_POWER_STAMPS    := $(LOW_POWER_DIR)/stamps
LOW_POWER_PATCHES   := low_power/rtl.patch low_power/tb.patch reset/rtl.patch

# The 1.5 patches and the reset handling of reset/rtl.patch apply to a copy
# of the 1.4 sources, which make writes from the 1.1 sources and the 1.4
# patches. They lie outside eco/ and metal/, so that no earlier release
# sees them.
$(LOW_POWER_STAMPS)/source.md5: $(METAL_SRC)/patched $(LOW_POWER_PATCHES) FORCE
	@mkdir -p $(LOW_POWER_STAMPS)
	@md5sum $(sort $(wildcard $(METAL_SRC)/rtl/*.sv $(METAL_SRC)/tb/*)) $(LOW_POWER_PATCHES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(LOW_POWER_SRC)/patched: $(LOW_POWER_STAMPS)/source.md5
	@rm -rf $(LOW_POWER_SRC)
	@mkdir -p $(LOW_POWER_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(LOW_POWER_SRC)/
	@for patch in $(LOW_POWER_PATCHES); do \
	    patch -p1 -E --no-backup-if-mismatch -d $(LOW_POWER_SRC) < $$patch || exit 1; \
	done
	@touch $@

.PHONY: low-power-source

low-power-source: $(LOW_POWER_SRC)/patched $(LOW_POWER_1_4_SRC)/patched

# Release 1.4's sources with the same reset handling, against which the
# port traces of release 1.5 are compared
$(LOW_POWER_1_4_SRC)/patched: $(LOW_POWER_STAMPS)/source.md5
	@rm -rf $(LOW_POWER_1_4_SRC)
	@mkdir -p $(LOW_POWER_1_4_SRC)
	cp -r $(METAL_SRC)/rtl $(METAL_SRC)/tb $(LOW_POWER_1_4_SRC)/
	patch -p1 -E --no-backup-if-mismatch -d $(LOW_POWER_1_4_SRC) < reset/rtl.patch
	@touch $@
