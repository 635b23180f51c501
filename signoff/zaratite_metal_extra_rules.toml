# ============================================================================
# zaratite_metal_extra_rules.toml  Kit's extra DRC rules on release 1.4
# ============================================================================

# Release 1.4's final GDS checked once with the kit's extra rules, which its
# own configuration leaves out as at a release. Its base layers are those of
# the released 1.1 layout, so the result stands for the standard grade's too.
# Only drc is run on it (make metal-drc-extra).
include = "signoff/zaratite_metal.limits.toml"
design  = "metal/design.json"

[files]
synth = "build/metal/synth/zaratite.v"
def   = "build/metal/final.def"
gds   = "build/metal/zaratite.gds"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[decks]
extra_rules = true
