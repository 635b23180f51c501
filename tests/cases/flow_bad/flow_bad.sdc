# ============================================================================
# flow_bad.sdc  Functional constraints with an exception matching nothing
# ============================================================================

source [file join [file dirname [info script]] .. .. .. constraints zaratite_func.sdc]

# The register is misspelt, so the exception matches no pin.
set_multicycle_path 2 -setup -to [get_pins u_fitter.stage_vaild_reg*/D]
