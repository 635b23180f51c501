# ============================================================================
# zaratite_low_power_whole.toml  Release 1.5 power over the whole workload
# ============================================================================

# The whole run, for the figure that releases 1.0 to 1.4 give
include = "signoff/zaratite_low_power_common.toml"
