# ============================================================================
# zaratite_fast_extra_rules.toml  Kit's extra DRC rules on the faster grade
# ============================================================================

# The faster grade's final GDS checked once with the kit's extra rules, which
# its own configuration leaves out as at a release. Only drc is run on it
# (make fast-drc-extra).
include = "signoff/zaratite_fast.limits.toml"
design  = "fast/design.json"

[files]
synth = "build/fast/synth/zaratite.v"
def   = "build/fast/final.def"
gds   = "build/fast/zaratite.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
