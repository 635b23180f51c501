# ============================================================================
# zaratite_low_power_loading.toml  Release 1.5 power while tables load
# ============================================================================

include = "signoff/zaratite_low_power_common.toml"

# ----------------------------------------------------------------------------
# Table-load window
# ----------------------------------------------------------------------------
# The window of release 1.4's table load (signoff/zaratite_metal_loading.toml):
# from the end of cycle 8, when aresetn is released, to the end of cycle
# 25,619, when the last of the 2,560 table writes reaches its memory.
[power]
from_ns = 67.536
to_ns   = 213074.223
