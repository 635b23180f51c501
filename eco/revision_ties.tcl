# ============================================================================
# revision_ties.tcl  Rewiring of the revision tie pairs
# ============================================================================

# No cell is added, removed or moved, and the fill stays: each changed bit's
# readers move from the net of one tie of the pair to that of the other.
# Writes one line a bit to the channel and returns the nets that changed.
proc rewire_revision {block revision channel} {
    # Pins on a net other than the driving tie's own
    set readers {{net tie} {
        lmap iterm [$net getITerms] {
            if {[$iterm getInst] eq $tie} continue
            set iterm
        }
    }}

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

    set changed {}
    for {set bit 0} {$bit < $width} {incr bit} {
        if {![dict exists $pairs $bit high] || ![dict exists $pairs $bit low]} { error "revision: no tie pair for bit $bit" }
        set high [dict get $pairs $bit high]
        set low  [dict get $pairs $bit low]
        set high_net [[$high findITerm L_HI] getNet]
        set low_net  [[$low findITerm L_LO] getNet]
        if {$high_net eq "NULL" || $low_net eq "NULL"} { error "revision: a tie of bit $bit has no net" }

        set high_readers [apply $readers $high_net $high]
        set low_readers  [apply $readers $low_net $low]
        if {[llength $high_readers] + [llength $low_readers] != 1} {
            error "revision: bit $bit has [llength $high_readers] readers on its high tie and [llength $low_readers] on its low tie"
        }
        set value [expr {[llength $high_readers] == 1}]
        set wanted [expr {($revision >> $bit) & 1}]
        puts $channel [format "bit %d  %d -> %d" $bit $value $wanted]
        if {$value == $wanted} continue

        set reader [lindex [expr {$value ? $high_readers : $low_readers}] 0]
        $reader disconnect
        $reader connect [expr {$wanted ? $high_net : $low_net}]
        lappend changed $high_net $low_net
    }
    return $changed
}
