# ============================================================================
# after_wire_rc.tcl  Compact derivative: the technology LEF's via resistances
# ============================================================================

# Sourced by flow/setup.tcl. The derivative takes the faster grade's wire
# step from the start: every cut layer gets its technology LEF resistance,
# as sign-off's extraction has it.
source [file join [file dirname [info script]] .. .. fast steps after_wire_rc.tcl]
