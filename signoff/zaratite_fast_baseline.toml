# ============================================================================
# zaratite_fast_baseline.toml  Release 1.1's layout timed at the faster period
# ============================================================================

# The routed layout of release 1.1, timed against the faster grade's limits
# and functional constraints. Only the timing checks are run on it (make
# fast-baseline): it shows which paths bind at 7.561 ns before any change.
include = "signoff/zaratite_fast.limits.toml"
design  = "eco/design.json"

related_clocks = [["clk", "aclk"]]

[files]
synth = "build/eco/synth/zaratite.v"
def   = "build/eco/final.def"
gds   = "build/eco/zaratite.gds"

[[mode]]
name = "func"
sdc  = ["constraints/zaratite_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zaratite_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"
