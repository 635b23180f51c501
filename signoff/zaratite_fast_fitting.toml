# ============================================================================
# zaratite_fast_fitting.toml  Release 1.2 power while fitting
# ============================================================================

include = "signoff/zaratite_fast.toml"

# ----------------------------------------------------------------------------
# Fitting window
# ----------------------------------------------------------------------------
# At 7.561 ns the workload keeps its cycle counts: event 1 ends in cycle
# 26,368 and event 27 in cycle 34,922, 8,554 cycles and 1,222 fits later
# (make power-probe-fast). Cycle n ends on the falling clk edge at
# n x 7.561 ns, here 199,368.448 and 264,045.242 ns. Each bound is set 1 ns
# after that edge, in the low phase where nothing toggles.
[power]
from_ns = 199369.448
to_ns   = 264046.242
