# ============================================================================
# zaratite_metal_fitting.toml  Release 1.4 power while fitting
# ============================================================================

include = "signoff/zaratite_metal.toml"

# ----------------------------------------------------------------------------
# Fitting window
# ----------------------------------------------------------------------------
# The workload ends event 1 in cycle 26,368 and event 27 in cycle 34,922, so
# the window holds 8,554 cycles and 1,222 fits (make power-probe-metal).
# Cycle n ends on the falling clk edge at n x 8.317 ns, here 219,302.656 and
# 290,446.274 ns. Each bound is set 1 ns after that edge, in the low phase
# where nothing toggles, so that no edge sits on a bound.
[power]
from_ns = 219303.656
to_ns   = 290447.274
