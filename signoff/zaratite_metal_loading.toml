# ============================================================================
# zaratite_metal_loading.toml  Release 1.4 power while tables load
# ============================================================================

include = "signoff/zaratite_metal.toml"

# ----------------------------------------------------------------------------
# Table-load window
# ----------------------------------------------------------------------------
# aresetn, the later reset pin, is released on the falling clk edge that ends
# cycle 8 (66.536 ns). The last of the workload's 2,560 table writes reaches
# its memory in cycle 25,619, and the first road is accepted in cycle 25,635
# (make power-probe-metal). The window runs from the end of cycle 8 to the
# end of cycle 25,619, 25,611 cycles at 8.317 ns, and its bounds are set
# 1 ns after those falling edges (66.536 and 213,073.223 ns), where nothing
# toggles.
[power]
from_ns = 67.536
to_ns   = 213074.223
