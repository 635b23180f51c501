# ============================================================================
# write_netlist.tcl  Verilog netlist of a layout database
# ============================================================================
#
# Environment: NETLIST_DATABASE (database), NETLIST_VERILOG (netlist file).

read_db $::env(NETLIST_DATABASE)
write_verilog $::env(NETLIST_VERILOG)
