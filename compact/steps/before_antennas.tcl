# ============================================================================
# before_antennas.tcl  Compact derivative: revision ties and spare groups
# ============================================================================

# Sourced by flow/global_route.tcl. The revision tie pairs stand beside
# their readers and the spare groups take 0.65 percent of this layout's
# free core, by the faster grade's script.
source [file join [file dirname [info script]] .. .. fast steps before_antennas.tcl]
