# ============================================================================
# after_wire_rc.tcl  Release 1.5: the technology LEF's via resistances
# ============================================================================

# Sourced by flow/setup.tcl. Every cut layer gets its technology LEF
# resistance, as sign-off's extraction has it, by the faster grade's script.
source [file join [file dirname [info script]] .. .. fast steps after_wire_rc.tcl]
