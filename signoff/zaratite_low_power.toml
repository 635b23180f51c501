# ============================================================================
# zaratite_low_power.toml  Sign-off of release 1.5.1, in the 1.1 slot
# ============================================================================

include = "signoff/zaratite_low_power_common.toml"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The power goal holds while the block fits. The workload loads its tables
# and its first two events, then fits without a gap: event 1 ends in cycle
# 26,368 and event 27 in cycle 34,922, 8,554 cycles later, over which the
# bench counts 1,222 fits (make power-probe-metal). Cycle n ends on the
# falling clk edge at n x 8.317 ns, here 219,302.656 and 290,446.274 ns, and
# each bound stands 1 ns after that edge, where nothing toggles. The bounds
# are those of release 1.4's baseline (signoff/zaratite_metal_fitting.toml).
[power]
from_ns  = 219303.656
to_ns    = 290447.274
