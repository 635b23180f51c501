# ============================================================================
# before_tie_fanout.tcl  Release 1.5: the revision ties stay as synthesized
# ============================================================================

# Sourced by low_power/floorplan.tcl ahead of the tie repair, by the faster
# grade's script.
source [file join [file dirname [info script]] .. .. fast steps before_tie_fanout.tcl]
