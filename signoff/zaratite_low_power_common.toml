# ============================================================================
# zaratite_low_power_common.toml  Release 1.5.1 sign-off settings, any window
# ============================================================================

include = "signoff/zaratite_low_power.limits.toml"
design  = "low_power/design.json"
patience = 4

# aclk is clk divided by two at the source and phase aligned at the pins
related_clocks = [["clk", "aclk"]]

[files]
synth = "build/low_power/synth/zaratite.v"
def   = "build/low_power/final.def"
gds   = "build/low_power/zaratite.gds"

# ----------------------------------------------------------------------------
# Slot of release 1.1
# ----------------------------------------------------------------------------
# The limits keep the pins, pin order and outline of the 1.1 layout.
[frozen]
start  = "build/eco/final.def"
reason = "release 1.5 is laid out again in the standard grade's slot, so the chip takes it in place of release 1.1 or 1.4 without change"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
[[mode]]
name = "func"
sdc  = ["constraints/zaratite_func.sdc"]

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
# The workload gives the activity. Each configuration that includes this
# file sets its own window.
[power]
workload = "test=workload"
