# ============================================================================
# scan_stitch.tcl  Eight scan chains stitched by location
# ============================================================================

set stage_input $::env(FLOW_DIR)/04_global_place.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Scan flip-flops and their clocks
# ----------------------------------------------------------------------------

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] { return $bterm }
    return ""
}

# The clock port behind a clock pin, traced back through buffers, inverters
# and clock gates.
proc clock_port {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq ""} { return "" }
        if {[string match *dbBTerm* $driver]} { return [$driver getName] }
        set inst [$driver getInst]
        set inputs [lmap term [$inst getITerms] {
            if {![$term isInputSignal]} continue
            set term
        }]
        set gate_clock [$inst findITerm CLK]
        if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
            set iterm $gate_clock
        } elseif {[llength $inputs] == 1} {
            set iterm [lindex $inputs 0]
        } else {
            return ""
        }
    }
    return ""
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [clock_port [$inst findITerm CLK]]
    if {$clock ni {clk aclk}} { error "[$inst getName] is clocked from '$clock'" }
    dict set flops [$inst getName] [list $inst $clock {*}[center $inst]]
}

# ----------------------------------------------------------------------------
# Synchronizer pairs
# ----------------------------------------------------------------------------

proc passes_on {inst} {
    regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName]
}

# The port or cell output behind an input pin, through buffers and inverters.
proc source_of {iterm} {
    for {set depth 0} {$depth < 32} {incr depth} {
        set net [$iterm getNet]
        if {$net eq "NULL"} { return "" }
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver] || ![passes_on [$driver getInst]]} { return $driver }
        set iterm [lindex [lmap term [[$driver getInst] getITerms] { expr {[$term isInputSignal] ? $term : [continue]} }] 0]
    }
    return ""
}

# The input pins that a net reaches, through buffers and inverters.
proc sinks_of {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {![passes_on [$iterm getInst]]} {
            lappend found $iterm
            continue
        }
        foreach output [[$iterm getInst] getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                lappend found {*}[sinks_of [$output getNet]]
            }
        }
    }
    return $found
}

# A synchronizer's first stage samples a pin or a constant and feeds only the
# second stage. In a chain it must be followed straight by that second stage,
# so its output reaches no other flip-flop and never a scan output.
set second_of {}
dict for {name entry} $flops {
    set inst [lindex $entry 0]
    set source [source_of [$inst findITerm D]]
    if {$source eq ""} continue
    if {![string match *dbBTerm* $source] && ![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]} continue
    set q_net [[$inst findITerm Q] getNet]
    if {$q_net eq "NULL"} continue
    set loads [sinks_of $q_net]
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    if {[[$load getMTerm] getName] ne "D" || ![dict exists $flops [[$load getInst] getName]]} continue
    dict set second_of $name [[$load getInst] getName]
}
set seconds [dict values $second_of]

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------

# Units of one flip-flop, or of a synchronizer's two stages, at the place of
# the first.
proc units_of {names} {
    set units {}
    foreach name $names {
        if {$name in $::seconds} continue
        lassign [dict get $::flops $name] inst clock x y
        set members [list $name]
        if {[dict exists $::second_of $name]} { lappend members [dict get $::second_of $name] }
        lappend units [list $x $y $members]
    }
    return $units
}

# Orders units up the west half of their strip and back down the east half,
# in bands of 20 um whose direction alternates, so a chain starts and ends at
# the foot of its strip.
proc snake {units} {
    set band [expr {round(20.0 * $::dbu)}]
    set sorted [lsort -integer -index 0 $units]
    set half [expr {[llength $sorted] / 2}]
    set order {}
    foreach side {up down} part [list [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]] {
        set keyed [lmap unit $part {
            lassign $unit x y
            set row [expr {$y / $band}]
            set along [expr {$row % 2 ? -$x : $x}]
            if {$side eq "down"} { set row [expr {-$row}] }
            list $row $along $unit
        }]
        foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
            lappend order {*}[lindex $item 2 2]
        }
    }
    return $order
}

set clk_units  [lsort -integer -index 0 [units_of [lmap {name entry} $flops { expr {[lindex $entry 1] eq "clk" ? $name : [continue]} }]]]
set aclk_units [units_of [lmap {name entry} $flops { expr {[lindex $entry 1] eq "aclk" ? $name : [continue]} }]]

# Chains 0 to 6 share the clk registers in seven strips from west to east,
# with as near the same number of flip-flops as the synchronizer pairs allow.
set total [llength [lmap {name entry} $flops { expr {[lindex $entry 1] eq "clk" ? $name : [continue]} }]]
set chains {}
set taken 0
set start 0
for {set chain 0} {$chain < 7} {incr chain} {
    set goal [expr {round(double($total) * ($chain + 1) / 7)}]
    set stop $start
    while {$stop < [llength $clk_units] && $taken < $goal} {
        incr taken [llength [lindex $clk_units $stop 2]]
        incr stop
    }
    lappend chains [snake [lrange $clk_units $start [expr {$stop - 1}]]]
    set start $stop
}
lappend chains [snake $aclk_units]

# A scan output shows its last flip-flop in functional mode too, so each
# chain ends on the nearest flip-flop with a real reset. Otherwise the port
# would stay unknown after reset.
proc has_reset {inst} {
    set pin [$inst findITerm RESET_B]
    if {$pin eq "NULL"} { return 0 }
    set source [source_of $pin]
    if {$source eq "" || [string match *dbBTerm* $source]} { return [expr {$source ne ""}] }
    expr {![string match sg13g2_tie* [[[$source getInst] getMaster] getName]]}
}

set chains [lmap names $chains {
    set last [llength $names]
    for {set index [expr {$last - 1}]} {$index >= 0} {incr index -1} {
        set name [lindex $names $index]
        if {$name in $seconds || [dict exists $second_of $name]} continue
        if {[has_reset [lindex [dict get $flops $name] 0]]} break
    }
    if {$index < 0} { error "a chain has no flip-flop with a reset to end on" }
    concat [lreplace $names $index $index] [list [lindex $names $index]]
}]

# ----------------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------------

proc port_net {name} {
    set bterm [$::block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $bterm connect $net
    }
    return $net
}

proc output_net {inst} {
    set q [$inst findITerm Q]
    set net [$q getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block "[$inst getName]_scan"]
        $q connect $net
    }
    return $net
}

# Walks back from a net that lost its last load, removing the tie cells and
# buffers that only fed it.
proc remove_unloaded_constant {net} {
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
        if {[llength $loads]} return
        set driver [driver_of $net]
        if {$driver eq "" || [string match *dbBTerm* $driver]} return
        set inst [$driver getInst]
        if {![regexp {^sg13g2_(tie|buf|inv)} [[$inst getMaster] getName]]} return
        set input_net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input_net
    }
}

set report [open $::env(FLOW_DIR)/05_scan_stitch.rpt w]
set order_file [open $::env(FLOW_DIR)/05_scan_chains.txt w]
puts $report [format "%-6s %-5s %7s %10s  %-s" chain clock length hops_um "first / last"]

set chain 0
foreach names $chains {
    set previous [port_net scan_in\[$chain\]]
    set length 0.0
    set last_place {}
    foreach name $names {
        set inst [lindex [dict get $flops $name] 0]
        [$inst findITerm SCD] connect $previous
        set previous [output_net $inst]
        set place [center $inst]
        if {[llength $last_place]} {
            set length [expr {$length + (abs([lindex $place 0] - [lindex $last_place 0]) + abs([lindex $place 1] - [lindex $last_place 1])) / double($dbu)}]
        }
        set last_place $place
        puts $order_file "$chain $name"
    }

    # The scan output leaves the tie cell that held it low, and any buffer
    # synthesis put behind it, and joins the output of the last flip-flop.
    set out_port [$block findBTerm scan_out\[$chain\]]
    set old_net [$out_port getNet]
    if {$old_net ne "NULL"} {
        $out_port disconnect
        remove_unloaded_constant $old_net
    }
    $out_port connect $previous

    set clock [lindex [dict get $flops [lindex $names 0]] 1]
    puts $report [format "%-6d %-5s %7d %10.0f  %s / %s" $chain $clock [llength $names] $length \
        [lindex $names 0] [lindex $names end]]
    incr chain
}
close $order_file

# Every chain ends on a flip-flop that is no synchronizer's first stage.
foreach names $chains {
    if {[dict exists $second_of [lindex $names end]]} { error "a chain ends on [lindex $names end]" }
}
puts $report [format "%-36s %d" "pin samplers kept before their next stage" [dict size $second_of]]

# ----------------------------------------------------------------------------
# Checks of the placed design
# ----------------------------------------------------------------------------

# Unconstrained endpoints, macros out of place and open supply pins stop the
# flow here.
with_output_to_variable setup_text { check_setup -unconstrained_endpoints -verbose }
puts $report "\ncheck_setup:\n$setup_text"
if {[regexp -line {^Warning: There (is|are) (\d+) unconstrained endpoint} $setup_text -> verb count]} {
    close $report
    error "$count unconstrained endpoints"
}

set core [$block getCoreArea]
set macro_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}
        || [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        error "macro [$inst getName] is not fixed inside the core"
    }
    foreach other $macro_boxes {
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax]
            && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            error "macro [$inst getName] overlaps another"
        }
    }
    lappend macro_boxes $box
}

global_connect
set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} { incr open_supply }
    }
}
puts $report [format "%-36s %d" "open supply pins" $open_supply]
close $report
if {$open_supply} { error "$open_supply supply pins are open" }

write_db  $::env(FLOW_DIR)/05_scan_stitch.odb
write_def $::env(FLOW_DIR)/05_scan_stitch.def
