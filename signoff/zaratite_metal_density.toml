# ============================================================================
# zaratite_metal_density.toml  Kit's density rules on release 1.4
# ============================================================================

# Release 1.4's final GDS checked once with the kit's density rules, which
# the main configuration leaves out. The block carries no metal or active
# fill: the integration notes (section 9) leave fill and density to the
# chip, so this run measures what the chip's fill has to bring and is not a
# bar of the release. Only drc is run on it (make metal-drc-density).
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
density = true
