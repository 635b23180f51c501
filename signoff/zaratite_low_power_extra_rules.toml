# ============================================================================
# zaratite_low_power_extra_rules.toml  Kit's extra DRC rules on release 1.5
# ============================================================================

# Release 1.5's final GDS checked once with the kit's extra rules, which its
# own configuration leaves out as at a release. Release 1.5 is a new layout
# of its own in the 1.1 slot, so release 1.4's result (run 24) does not
# stand for it. Only drc is run on it (make low-power-drc-extra).
include = "signoff/zaratite_low_power.limits.toml"
design  = "low_power/design.json"

[files]
synth = "build/low_power/synth/zaratite.v"
def   = "build/low_power/final.def"
gds   = "build/low_power/zaratite.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
