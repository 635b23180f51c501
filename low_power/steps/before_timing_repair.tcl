# ============================================================================
# before_timing_repair.tcl  Release 1.5: smaller clock tree buffers
# ============================================================================

# Sourced by flow/cts.tcl once the trees, the SRAM lead and the aclk delay
# are built, ahead of timing repair. Each buffer of the clk register tree is
# swapped to the smallest size that keeps the slew at its loads and the
# latest register arrival within the bounds below.

set tree_sizes {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# At the leaves of the tree as built, the placement estimate read up to
# 30 ps above the routed slew (128 against 99 ps), so 100 ps here keeps
# about 50 ps of the 150 ps limit in hand.
set tree_slew_bound 0.100

# ----------------------------------------------------------------------------
# Register tree
# ----------------------------------------------------------------------------

# Tree buffers by level from the clock port, with the loads that each drives.
# The SRAM branch and the delay cells keep their cells.
set tree_levels {}
set tree_sinks {}
set frontier [list [list [[$block findBTerm clk] getNet] 0 {}]]
while {[llength $frontier]} {
    set next {}
    foreach item $frontier {
        lassign $item net level owners
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [$inst getName]
            set master [[$inst getMaster] getName]
            set output ""
            if {[string match sg13g2_slgcp* $master]} {
                set output [$inst findITerm GCLK]
            } elseif {[regexp {^sg13g2_(buf|dlygate)} $master] && $name ne "clk_sram_root"} {
                set output [$inst findITerm X]
            }
            if {$output eq "" || [$output getNet] eq "NULL"} {
                set pin "$name/[[$iterm getMTerm] getName]"
                foreach owner $owners { dict lappend tree_sinks $owner $pin }
                continue
            }
            set below $owners
            if {[string match clkbuf_* $name]} {
                dict lappend tree_levels $level $name
                lappend below $name
            }
            lappend next [list [$output getNet] [expr {$level + 1}] $below]
        }
    }
    set frontier $next
}

proc latest_arrival {pins} {
    tcl::mathfunc::max {*}[lmap pin [get_pins $pins] { get_property $pin arrival_max_rise }]
}

proc worst_slew {pins} {
    tcl::mathfunc::max {*}[lmap pin [get_pins $pins] { get_property $pin slew_max_rise }]
}

# Input pins that a buffer drives, tree buffers and sinks alike
proc buffer_loads {name} {
    lmap pin [get_pins -of_objects [get_nets -of_objects [get_pins $name/X]] -filter "direction == input"] {
        get_full_name $pin
    }
}

proc tree_census {title} {
    set census {}
    dict for {level names} $::tree_levels {
        foreach name $names { dict incr census [get_property [get_cells $name] ref_name] }
    }
    set all_sinks [lsort -unique [concat {*}[dict values $::tree_sinks]]]
    set line [format "%-36s" $title]
    foreach size $::tree_sizes {
        append line [format " %s %4d" [string range $size 7 end] [expr {[dict exists $census $size] ? [dict get $census $size] : 0}]]
    }
    set arrivals [lmap pin [get_pins $all_sinks] { get_property $pin arrival_max_rise }]
    append line [format ", late arrival %.3f to %.3f ns" [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
    puts $::report $line
    flush $::report
}

# Swap a buffer to the smallest size below its own that passes the check, or
# leave it as it is.
proc smallest_size {name check} {
    set cell [get_cells $name]
    set original [get_property $cell ref_name]
    foreach size [lrange $::tree_sizes 0 [lsearch $::tree_sizes $original]-1] {
        replace_cell $cell $size
        if {[uplevel 1 $check]} { return 1 }
    }
    replace_cell $cell $original
    return 0
}

estimate_parasitics -placement
tree_census "tree buffers before resizing"
set tree_latest [latest_arrival [lsort -unique [concat {*}[dict values $tree_sinks]]]]

# ----------------------------------------------------------------------------
# Leaf buffers
# ----------------------------------------------------------------------------

# Leaves that drive only sinks, the earliest first, so that those with room
# take the delay. A smaller leaf also lightens its parent and so never makes
# another leaf later.
set leaves {}
dict for {level names} $tree_levels {
    foreach name $names {
        set loads [buffer_loads $name]
        if {[llength $loads] != [llength [dict get $tree_sinks $name]]} continue
        lappend leaves [list [latest_arrival $loads] $name]
    }
}
set swapped 0
foreach leaf [lsort -real -index 0 $leaves] {
    set name [lindex $leaf 1]
    set loads [dict get $tree_sinks $name]
    incr swapped [smallest_size $name {
        expr {[worst_slew $loads] <= $::tree_slew_bound && [latest_arrival $loads] <= $::tree_latest}
    }]
}
puts $report [format "%-36s %d of %d" "leaf buffers made smaller" $swapped [llength $leaves]]
tree_census "tree buffers after the leaves"

# ----------------------------------------------------------------------------
# Trunk buffers
# ----------------------------------------------------------------------------

# Deepest level first, each within the slew bound at its loads and with no
# register below it later than the latest arrival of the built tree. A
# lighter parent makes the other branches below it earlier, which took the
# skew here from 0.117 to 0.145 ns. Routed, it was 0.268 ns as before.
set swapped 0
set trunk 0
foreach level [lsort -integer -decreasing [dict keys $tree_levels]] {
    foreach name [dict get $tree_levels $level] {
        set loads [buffer_loads $name]
        if {[llength $loads] == [llength [dict get $tree_sinks $name]]} continue
        incr trunk
        set sinks [dict get $tree_sinks $name]
        incr swapped [smallest_size $name {
            expr {[worst_slew $loads] <= $::tree_slew_bound && [latest_arrival $sinks] <= $::tree_latest}
        }]
    }
}
puts $report [format "%-36s %d of %d" "trunk buffers made smaller" $swapped $trunk]
tree_census "tree buffers after the trunk"

# ----------------------------------------------------------------------------
# SRAM lead and aclk again
# ----------------------------------------------------------------------------

# Smaller cells move the mean register arrival, and with it the SRAM lead
# and the aclk gap. Either is closed again by cts.tcl's own delay cells, at
# the same bounds.
estimate_parasitics -placement
set lead_resized [lead slow]
if {$lead_resized > $sram_lead + $lead_tolerance} {
    set added [delay_root [get_pins clk_sram_root/A] { expr {[lead slow] - $::sram_lead} }]
    puts $report [format "%-36s %d" "delay cells ahead of the SRAM branch" $added]
}
if {[eval $aclk_gap] > $lead_tolerance} {
    set added [delay_root [get_pins [get_full_name $aclk_root]] $aclk_gap]
    puts $report [format "%-36s %d" "delay cells ahead of the aclk tree" $added]
}
detailed_placement
estimate_parasitics -placement
puts $report [format "%-36s %6.3f ns resized, %6.3f ns after" "SRAM lead, slow corner" $lead_resized [lead slow]]
foreach corner {slow fast} {
    puts $report [format "%-36s %6.3f ns, aclk %6.3f ns" "mean arrival $corner, clk" \
        [mean_clock_arrival clk $corner] [mean_clock_arrival aclk $corner]]
}
slack_table "after the smaller tree buffers"
