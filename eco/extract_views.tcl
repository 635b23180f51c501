# ============================================================================
# extract_views.tcl  Release 1.1.1 parasitics from the 1.1 layout
# ============================================================================

# FLOW_DIR holds links to the 1.1 final database, DEF and netlist. The grade
# step folder and cell Liberty are the faster grade's, so the via resistances
# are the technology LEF's, as sign-off extracts them. The database is read
# and never written.
set flow_dir $::env(FLOW_DIR)
set stage_input $flow_dir/final.odb
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow parasitics.tcl]

set via_layers {}
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] eq "CUT" && [$layer getResistance] > 0.01} { lappend via_layers [$layer getName] }
}
if {[llength $via_layers] < 6} { error "extraction: only [llength $via_layers] cut layers carry the LEF's resistance" }
puts "extraction: via resistance from the technology LEF on [join $via_layers {, }]"

extract_corners $flow_dir/final
