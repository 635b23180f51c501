# ============================================================================
# zaratite_compact_extra_rules.toml  Kit's extra DRC rules on the derivative
# ============================================================================

# The derivative's final GDS checked once with the kit's extra rules, which
# its own configuration leaves out as at a release. Only drc is run on it
# (make compact-drc-extra).
include = "signoff/zaratite_compact.limits.toml"
design  = "compact/design.json"

[files]
synth = "build/compact/synth/zaratite.v"
def   = "build/compact/final.def"
gds   = "build/compact/zaratite.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x16_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
