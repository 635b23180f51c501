# ============================================================================
# before_repair.tcl  Faster grade: reset and scan enable trees
# ============================================================================

# Sourced by flow/detail_place.tcl after the port buffers and ahead of
# electrical repair. The loads of each reset synchronizer and of scan enable
# get a tree built from their positions, in place of the buffers that
# synthesis and repair made for the fanout limit alone (specification,
# section 16.2).
source [file join [file dirname [info script]] .. .. flow fanout_tree.tcl]

foreach synchronizer {u_core_reset.second_stage$_DFF_P_ u_axi_reset.second_stage$_DFF_P_} {
    set line [fanout_tree::reset $synchronizer]
    puts $line
    puts $::report "fanout tree: $line"
}
set line [fanout_tree::port scan_en]
puts $line
puts $::report "fanout tree: $line"
global_connect
