# ============================================================================
# before_antennas.tcl  Release 1.5: revision ties and the 1.1 spare groups
# ============================================================================

# Sourced by flow/global_route.tcl once timing is repaired, ahead of the
# antenna repair and the last route. Ties and spares take free sites found by
# eco/free_space.tcl and stay locked through the later stages.
source [file join [file dirname [info script]] .. .. eco free_space.tcl]

set dbu [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Revision ties
# ----------------------------------------------------------------------------

# The centre of the gate that reads a tie, or nothing.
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

# Each bit's tie-high and tie-low stand side by side next to the reading
# gate, so that a later revision change moves one wire between them. The
# bit reads 1 where the gate hangs on the tie-high.
set free_space::search_radius 300.0
set revision 0
set pairs 0
foreach high [$block getInsts] {
    if {![regexp {^(.*\.revision_bits\\?\[(\d+)\\?\]\.u_tie)\.u_high$} [$high getName] -> pair bit]} continue
    set low [$block findInst $pair.u_low]
    if {$low eq "NULL"} { error "revision ties: no $pair.u_low" }
    set centre [reader_centre $high]
    if {$centre ne {}} {
        set revision [expr {$revision | (1 << $bit)}]
    } else {
        set centre [reader_centre $low]
    }
    if {$centre eq {}} { error "revision ties: neither cell of $pair is read" }
    free_space::place_abutted [list $high $low] \
        [expr {[lindex $centre 0] / $dbu}] [expr {[lindex $centre 1] / $dbu}]
    incr pairs
}
if {$pairs != 8} { error "revision ties: $pairs pairs found, 8 expected" }
puts $::report [format "\n%-36s %d, revision 0x%02X" "revision tie pairs placed" $pairs $revision]

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------

# The grid of release 1.1: 64 points asked for give 7 x 10 over the core.
# With the macros at their 1.1 places, the same four points fall in a hit
# store with no free run within a pitch and are skipped, which leaves the 66
# groups of release 1.1.
free_space::build
set spare_groups 64
set spare_report $::env(FLOW_DIR)/spares.rpt
source [file join [file dirname [info script]] .. .. eco spares.tcl]
global_connect

set placed_groups [llength [lmap inst [$block getInsts] {
    if {![string match spare_*_flop [$inst getName]]} continue
    set inst
}]]
puts $::report [format "%-36s %d" "spare groups placed" $placed_groups]
if {$placed_groups != 66} { error "spares: $placed_groups groups placed, release 1.1 has 66" }
