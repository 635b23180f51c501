# ============================================================================
# zaratite_flow.sdc  Layout timing: functional clocks, test ports free
# ============================================================================

# The layout flow closes both modes on one set of constraints. Scan enable
# and test mode stay free here, so that the shift paths into the scan inputs
# and the reset bypass get the same setup and hold repair as functional
# paths. Sign-off holds them by case analysis in each mode.
set free_test_ports 1
source [file join [file dirname [info script]] zaratite_func.sdc]
