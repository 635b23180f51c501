# ============================================================================
# revision_change.tcl  Metal-only change of the revision bits
# ============================================================================

set stage_input $::env(REVISION_START_DB)
set out_dir     $::env(FLOW_DIR)
source [file join [file dirname [info script]] .. flow setup.tcl]

set block    [ord::get_db_block]
set revision [expr {$::env(REVISION_VALUE)}]
set report   [open $out_dir/revision.rpt w]

# Pins on a net other than the driving tie's own
proc readers {net tie} {
    lmap iterm [$net getITerms] {
        if {[$iterm getInst] eq $tie} continue
        set iterm
    }
}

# ----------------------------------------------------------------------------
# Rewiring
# ----------------------------------------------------------------------------

# No cell is added, removed or moved, and the fill stays: each changed bit's
# readers move from the net of one tie of the pair to that of the other.

# Tie pairs by bit, found by name
set pairs {}
foreach inst [$block getInsts] {
    if {[regexp {^(.*revision_bits\\?\[(\d+)\\?\]\.u_tie)\.u_(high|low)$} [$inst getName] - pair bit side]} {
        dict set pairs $bit $side $inst
    }
}
set width [dict size $pairs]
if {$width == 0} { error "revision: no revision tie pairs in the layout" }
if {$revision < 0 || $revision >> $width} {
    error "revision: [format 0x%X $revision] does not fit the $width revision bits"
}

global_route -start_incremental

set changed {}
for {set bit 0} {$bit < $width} {incr bit} {
    if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} { error "revision: no tie pair for bit $bit" }
    set high [dict get $pairs $bit high]
    set low  [dict get $pairs $bit low]
    set high_net [[$high findITerm L_HI] getNet]
    set low_net  [[$low findITerm L_LO] getNet]
    if {$high_net eq "NULL" || $low_net eq "NULL"} { error "revision: a tie of bit $bit has no net" }

    set high_readers [readers $high_net $high]
    set low_readers  [readers $low_net $low]
    if {[llength $high_readers] + [llength $low_readers] != 1} {
        error "revision: bit $bit has [llength $high_readers] readers on its high tie and [llength $low_readers] on its low tie"
    }
    set value [expr {[llength $high_readers] == 1}]
    set wanted [expr {($revision >> $bit) & 1}]
    puts $report [format "bit %d  %d -> %d" $bit $value $wanted]
    if {$value == $wanted} continue

    set reader [lindex [expr {$value ? $high_readers : $low_readers}] 0]
    $reader disconnect
    $reader connect [expr {$wanted ? $high_net : $low_net}]
    lappend changed $high_net $low_net
}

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
