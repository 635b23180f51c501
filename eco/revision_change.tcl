# ============================================================================
# revision_change.tcl  Metal-only change of the revision bits
# ============================================================================

set stage_input $::env(REVISION_START_DB)
set out_dir     $::env(FLOW_DIR)
source [file join [file dirname [info script]] .. flow setup.tcl]

set block    [ord::get_db_block]
set revision [expr {$::env(REVISION_VALUE)}]
set report   [open $out_dir/revision.rpt w]

source [file join [file dirname [info script]] revision_ties.tcl]

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

global_route -start_incremental
set changed [rewire_revision $block $revision $report]

set rerouted 0
foreach net $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    incr rerouted
}

global_route -end_incremental
detailed_route -output_drc $out_dir/revision_drc.rpt -verbose 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set violations 0
if {[file exists $out_dir/revision_drc.rpt]} {
    set drc [open $out_dir/revision_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
set antennas [check_antennas -report_file $out_dir/revision_antenna.rpt]
puts $report [format "%-28s 0x%02X" "revision" $revision]
puts $report [format "%-28s %d" "nets routed anew" $rerouted]
puts $report [format "%-28s %d" "routing violations" $violations]
puts $report [format "%-28s %d" "antenna violations" $antennas]
close $report

write_db  $out_dir/final.odb
write_def $out_dir/final.def

if {$violations > 0 || $antennas > 0} {
    error "revision: $violations routing and $antennas antenna violations"
}
