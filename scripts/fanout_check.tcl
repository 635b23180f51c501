# ============================================================================
# fanout_check.tcl  Sink pins of every fitter register
# ============================================================================

# The placed or routed database, and the fitter's instance path as synthesis
# names it
read_db $::env(FANOUT_DB)
set block [ord::get_db_block]
set prefix $::env(FITTER_PREFIX)
set limit [expr {[info exists ::env(FANOUT_LIMIT)] ? $::env(FANOUT_LIMIT) : 24}]

# Buffers, inverters and delay cells pass a signal on; every other input pin
# that it reaches is a sink.
proc sinks {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {![regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]]} {
            incr count
            continue
        }
        foreach output [$inst getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                incr count [sinks [$output getNet]]
            }
        }
    }
    return $count
}

set counts {}
foreach inst [$block getInsts] {
    if {![string match "$prefix*" [$inst getName]]} continue
    if {![regexp {^sg13g2_s?dfr} [[$inst getMaster] getName]]} continue
    set total 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            incr total [sinks [$iterm getNet]]
        }
    }
    lappend counts [list $total [$inst getName]]
}
if {![llength $counts]} { error "no register found under $prefix" }

set counts [lsort -integer -decreasing -index 0 $counts]
set over [llength [lmap entry $counts { expr {[lindex $entry 0] > $limit ? $entry : [continue]} }]]
puts [format "%d fitter registers, most sink pins %d, limit %d, %d over it" \
    [llength $counts] [lindex $counts 0 0] $limit $over]
foreach entry [lrange $counts 0 9] {
    puts [format "  %4d  %s" {*}$entry]
}
if {$over} {
    puts "FAIL: $over fitter registers drive more than $limit sink pins"
    exit 1
}
puts "PASS"
