# ============================================================================
# after_pins.tcl  Release 1.5: the pins of release 1.1
# ============================================================================

# Sourced by low_power/floorplan.tcl. Every signal pin goes onto its shape in
# the 1.1 abstract, and the mouths of the store channels are kept free of
# placed logic, by the faster grade's script.
source [file join [file dirname [info script]] .. .. fast steps after_pins.tcl]
