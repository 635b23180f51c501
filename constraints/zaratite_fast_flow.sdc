# ============================================================================
# zaratite_fast_flow.sdc  Layout timing of the faster grade: test ports free
# ============================================================================

# As zaratite_flow.sdc for the standard grade: scan enable and test mode stay
# free, so that the shift paths and the reset bypass are repaired too.
set free_test_ports 1
source [file join [file dirname [info script]] zaratite_fast_func.sdc]
