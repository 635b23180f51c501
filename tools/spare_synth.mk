# ============================================================================
# spare_synth.mk  Command line of the synthesis onto spare cell types
# ============================================================================

# gatesyn runs tools/spare_synth.tcl. Arguments: output netlist, top module
# and RTL file.
SPARE_SYNTH = gatesyn tools/spare_synth.tcl
