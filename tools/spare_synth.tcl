# ============================================================================
# spare_synth.tcl  Synthesis of a patch onto the spare cell types
# ============================================================================

# Output netlist, top module and RTL file from the command line
lassign $argv out_file top rtl_file

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib

# Only the combinational types of the spare groups. The register of a patch
# is bound to a spare flip-flop by the layout step.
set_dont_use {sg13g2_*}
unset_dont_use {sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_buf_1 sg13g2_mux2_1 sg13g2_a21o_1}

# Ports stay as they are: each is a net of the layout.
read_slang -top $top $rtl_file
set_port_buffer -none

synthesize -goal area
write_verilog -noattr $out_file
report_cell_usage
