# ============================================================================
# before_tie_fanout.tcl  Compact derivative: the revision ties stay as synthesized
# ============================================================================

# Sourced by flow/floorplan.tcl ahead of the tie repair, by the faster
# grade's script.
source [file join [file dirname [info script]] .. .. fast steps before_tie_fanout.tcl]
