# ============================================================================
# zaratite_compact_fitting.toml  Release 1.3 power while fitting
# ============================================================================

include = "signoff/zaratite_compact.toml"

# ----------------------------------------------------------------------------
# Fitting window
# ----------------------------------------------------------------------------
# The derivative plays the workload in the same cycles as release 1.4: event
# 1 ends in cycle 26,368 and event 27 in cycle 34,922, 8,554 cycles and 1,222
# fits later (make power-probe-compact). Cycle n ends on the falling clk edge
# at n x 8.317 ns, here 219,302.656 and 290,446.274 ns. Each bound is set
# 1 ns after that edge, in the low phase where nothing toggles.
[power]
from_ns = 219303.656
to_ns   = 290447.274
