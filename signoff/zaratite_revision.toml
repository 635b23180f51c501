# ============================================================================
# zaratite_revision.toml  Trial of a metal-only revision change on 1.1
# ============================================================================

include = "signoff/zaratite.limits.toml"
design  = "eco/design.json"

# Only the frozen check is run on the trial: the layout of release 1.1 with
# the revision bits rewired to 0x12. Its RTL is not built, so the trial shows
# that the change stays in the metal layers, not its function.
[files]
synth = "build/eco/synth/zaratite.v"
def   = "build/revision/final.def"

[frozen]
start = "build/eco/final.def"
keep  = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
