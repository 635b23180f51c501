# ============================================================================
# zaratite_fast.toml  Sign-off of the faster grade at 7.561 ns
# ============================================================================

include = "signoff/zaratite_fast.limits.toml"
design  = "fast/design.json"
patience = 4

# aclk is clk divided by two at the source and phase aligned at the pins
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/fast/synth/zaratite.v"
def   = "build/fast/final.def"
gds   = "build/fast/zaratite.gds"

# ----------------------------------------------------------------------------
# Outline and pins of release 1.1
# ----------------------------------------------------------------------------
# The faster grade is a new layout of the 1.1 function in the same slot: the
# die, the pins, their layers and their order are those of the 1.1 layout.
[frozen]
start = "build/eco/final.def"
keep  = ["pins", "pin_order", "outline"]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/zaratite_fast_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/zaratite_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

# ----------------------------------------------------------------------------
# Scan and crossings
# ----------------------------------------------------------------------------
[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched by location after global placement"

[[crossing]]
scheme = "reset"
from   = ["rst_n", "aresetn"]
modes  = ["func"]
reason = "each reset pin is synchronized by two flip-flops in its own clock domain"

[[crossing]]
scheme = "other"
from   = ["rst_n", "aresetn"]
modes  = ["shift"]
reason = "test mode bypasses the reset synchronizers so the pins drive the flip-flops directly"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------
[[allow]]
what   = "constant_output"
names  = ["track_data[60]", "track_data[61]", "track_data[62]", "track_data[63]"]
reason = "bits 63:60 of the track word are reserved and driven 0, as the interface specifies"

[[allow]]
what   = "unread_input"
names  = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within it is ignored"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------
# The block holds over 10,000 cells, so the kit's extra rules are left out as
# at a release; the main rules run in full.
[decks]
extra_rules = false

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
[power]
workload = "test=workload"
