# ============================================================================
# before_repair.tcl  Compact derivative: reset and scan enable trees
# ============================================================================

# Sourced by flow/detail_place.tcl. The loads of each reset synchronizer
# and of scan enable get a tree built from their positions, by the faster
# grade's script.
source [file join [file dirname [info script]] .. .. fast steps before_repair.tcl]
