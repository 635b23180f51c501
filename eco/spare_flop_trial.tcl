# ============================================================================
# spare_flop_trial.tcl  Functional ECO with a spare flip-flop per group
# ============================================================================

set spare_flop 1
source [file join [file dirname [info script]] functional_eco.tcl]
