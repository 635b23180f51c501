# ============================================================================
# before_antennas.tcl  Faster grade: revision ties and spare groups
# ============================================================================

# Sourced by flow/global_route.tcl once timing is repaired, ahead of the
# antenna repair and the last route, so that both are routed with the rest.
# They are placed on free sites found by eco/free_space.tcl and stay locked
# through the later stages.
source [file join [file dirname [info script]] .. .. eco free_space.tcl]

set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# Each revision bit's tie-high and tie-low cells stand side by side next to
# the gate that reads the bit, as in release 1.1, so that a revision change
# moves one wire between them (specification, section 11.2).
proc reader_centre {tie} {
    foreach iterm [$tie getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {[$load isInputSignal]} {
                set box [[$load getInst] getBBox]
                return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
            }
        }
    }
    return {}
}

set free_space::search_radius 300.0
set pairs 0
foreach high [$block getInsts] {
    if {![regexp {^(.*\.revision_bits\\?\[\d+\\?\]\.u_tie)\.u_high$} [$high getName] -> pair]} continue
    set low [$block findInst $pair.u_low]
    if {$low eq "NULL"} { error "revision ties: no $pair.u_low" }
    set centre [reader_centre $high]
    if {$centre eq {}} { set centre [reader_centre $low] }
    if {$centre eq {}} { error "revision ties: neither cell of $pair is read" }
    free_space::place_abutted [list $high $low] \
        [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]
    incr pairs
}
if {$pairs != 8} { error "revision ties: $pairs pairs found, 8 expected" }
puts $::report [format "\n%-36s %d" "revision tie pairs placed" $pairs]

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# The groups take the same share of the free core outside the keep-outs as
# in release 1.1, 0.65%, at 143.34 um2 a group (specification, section 11.3),
# so their count follows this layout's whitespace.
free_space::build
set group_area 143.34
set spare_share 0.0065
set spare_groups [expr {int($spare_share * [free_space::open_area] / $group_area)}]
set spare_report $::env(FLOW_DIR)/spares.rpt
puts $::report [format "%-36s %.1f um2, %d grid points" "free core outside the keep-outs" \
    [free_space::open_area] $spare_groups]
source [file join [file dirname [info script]] .. .. eco spares.tcl]
global_connect
