# ============================================================================
# before_repair.tcl  Release 1.5: reset trees
# ============================================================================

# Sourced by flow/detail_place.tcl after the port buffers and ahead of
# electrical repair. The loads of each reset synchronizer get a tree built
# from their positions, as in the faster grade.
#
# Scan enable keeps the buffers of synthesis and repair, as in release 1.1.
# The standard grade's flow constraints time it over half the period, and a
# placed tree of five levels, as the faster grade builds, took 3.5 ns here
# from the pin to the SRAM enables, 0.89 ns more than that leaves.
source [file join [file dirname [info script]] .. .. flow fanout_tree.tcl]

foreach synchronizer {u_core_reset.second_stage$_DFF_P_ u_axi_reset.second_stage$_DFF_P_} {
    set line [fanout_tree::reset $synchronizer]
    puts $line
    puts $::report "fanout tree: $line"
}
global_connect
