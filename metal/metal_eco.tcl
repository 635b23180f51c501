# ============================================================================
# metal_eco.tcl  Release 1.4 on the spare cells of the 1.1 layout
# ============================================================================

set stage_input $::env(METAL_START_DB)
set metal_dir   $::env(FLOW_DIR)
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow parasitics.tcl]
source [file join [file dirname [info script]] .. eco revision_ties.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set report [open $metal_dir/10_metal_eco.rpt w]

# Spare buffers repeat a new net whose driver lies further than this from a
# load, and no hop between repeaters is longer
set repeat_distance 400.0
set max_loads       8

proc fail {message} {
    puts $::report "FAIL $message"
    close $::report
    error "metal ECO: $message"
}

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { fail "no cell $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { fail "no net $name" }
    return $net
}

# Centre of a cell in um
proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc median {values} {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    if {$count % 2} { return [lindex $sorted [expr {$count / 2}]] }
    expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

proc point_median {points} {
    list [median [lmap point $points { lindex $point 0 }]] [median [lmap point $points { lindex $point 1 }]]
}

# Where a net is driven: its driving cell, or its block pin
proc driver_point {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [centre [$iterm getInst]] }
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
    }
    fail "net [$net getName] has no driver"
}

proc load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr count }
    }
    incr count [llength [$net getBTerms]]
}

proc driver_iterm {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return NULL
}

# Net of every signal pin, to find the nets whose wiring changes
proc pin_nets {} {
    set found {}
    foreach inst [$::block getInsts] {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set found "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName]
            }
        }
    }
    return $found
}

set before_pins [pin_nets]
set before_cells {}
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    dict set before_cells [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
}

# ----------------------------------------------------------------------------
# Patch
# ----------------------------------------------------------------------------

set gates       {}
set roles       {}
set connections {}
set kept        {}
set rewires     {}
set channel [open $::env(METAL_PATCH)]
foreach line [split [read $channel] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    switch [lindex $line 0] {
        register { lassign $line - register_name register_master register_net register_d }
        gate     {
            dict set gates [lindex $line 1] [lindex $line 2]
            dict set roles [lindex $line 1] [lindex $line 3]
        }
        kept     { dict set kept [lindex $line 1] [lindex $line 2] }
        connect  { lappend connections [lrange $line 1 3] }
        rewire   { lappend rewires [lrange $line 1 4] }
        default  { fail "unknown patch line: $line" }
    }
}
close $channel
if {![info exists register_name]} { fail "the patch names no register" }
dict set gates register $register_master
dict set roles register register
lappend connections [list register Q $register_net] [list register D $register_d]

# ----------------------------------------------------------------------------
# Free spares
# ----------------------------------------------------------------------------

# A spare is free while its output drives nothing. Each is named
# spare_ROW_COLUMN_KIND after its group.
set spare_kinds {
    sg13g2_nand2_1 nand2 sg13g2_nor2_1 nor2 sg13g2_inv_1 inv sg13g2_buf_1 buf
    sg13g2_mux2_1 mux2 sg13g2_a21o_1 a21o sg13g2_sdfrbpq_1 flop
}
set free {}
foreach inst [$block getInsts] {
    if {![regexp {^(spare_\d+_\d+)_(\w+)$} [$inst getName] - group kind]} continue
    set master [[$inst getMaster] getName]
    if {![dict exists $spare_kinds $master] || [dict get $spare_kinds $master] ne $kind} continue
    set used 0
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { set used 1 }
    }
    if {!$used} { dict lappend free $master $inst }
}
dict for {master insts} $free {
    puts $report [format "%-28s %d free" $master [llength $insts]]
}

# ----------------------------------------------------------------------------
# Binding
# ----------------------------------------------------------------------------

# The gates of the patch meet the layout through its nets. A gate is wanted
# at the median of the places that it joins: the drivers of the layout nets
# that it reads, the pins that it takes over, and the other gates of the
# patch on its nets. Rounds of medians settle the gates that meet only other
# gates, such as the register. The median keeps a gate with the majority of
# its nets, so that only a net with a lone far end crosses the core.
proc new_net {name} { string match metal14_* $name }

set fixed {}
foreach connection $connections {
    lassign $connection gate pin net
    if {[new_net $net]} continue
    if {[dict exists $kept $net]} {
        set points [lmap candidate [dict get $kept $net] { driver_point [find_net $candidate] }]
        dict lappend fixed $gate [point_median $points]
    } else {
        dict lappend fixed $gate [driver_point [find_net $net]]
    }
}
foreach rewire $rewires {
    lassign $rewire inst pin new_name old_name
    foreach connection $connections {
        lassign $connection gate gate_pin net
        if {$net eq $new_name} { dict lappend fixed $gate [centre [find_inst $inst]] }
    }
}

set wanted {}
dict for {gate master} $gates {
    if {[dict exists $fixed $gate]} { dict set wanted $gate [point_median [dict get $fixed $gate]] }
}
for {set round 0} {$round < 8} {incr round} {
    dict for {gate master} $gates {
        set points [expr {[dict exists $fixed $gate] ? [dict get $fixed $gate] : {}}]
        foreach connection $connections {
            lassign $connection owner pin net
            if {$owner ne $gate || ![new_net $net]} continue
            foreach other $connections {
                lassign $other neighbour - other_net
                if {$other_net eq $net && $neighbour ne $gate && [dict exists $wanted $neighbour]} {
                    lappend points [dict get $wanted $neighbour]
                }
            }
        }
        if {[llength $points]} { dict set wanted $gate [point_median $points] }
    }
}

# Each gate takes the nearest free spare of its type, the gates with fixed
# places first.
set bound {}
set order [lsort -command {apply {{a b} {
    expr {[llength [expr {[dict exists $::fixed $b] ? [dict get $::fixed $b] : {}}]] -
          [llength [expr {[dict exists $::fixed $a] ? [dict get $::fixed $a] : {}}]]}
}}} [dict keys $gates]]
foreach gate $order {
    set master [dict get $gates $gate]
    if {![dict exists $wanted $gate]} { fail "gate $gate joins no net of the layout" }
    set target [dict get $wanted $gate]
    set best ""
    foreach inst [expr {[dict exists $free $master] ? [dict get $free $master] : {}}] {
        set reach [distance $target [centre $inst]]
        if {$best eq "" || $reach < $best_reach} {
            set best $inst
            set best_reach $reach
        }
    }
    if {$best eq ""} { fail "no free $master for $gate" }
    dict set free $master [lsearch -all -inline -not -exact [dict get $free $master] $best]
    dict set bound $gate $best
    puts $report [format "bind %-22s %-16s %-20s at (%7.1f, %7.1f), %6.1f um from its place" \
        $gate $master [$best getName] {*}[centre $best] $best_reach]
}

# ----------------------------------------------------------------------------
# Wiring of the patch
# ----------------------------------------------------------------------------

global_route -start_incremental

# A used input leaves its tie net. The inputs that the patch leaves alone
# keep theirs, so a two-input gate used as an inverter still reads a 0 there.
proc join_pin {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} { fail "[$inst getName] has no pin $pin" }
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $net
}

proc patch_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

# Kept nets: the candidate nearest the gate that reads it
foreach connection $connections {
    lassign $connection gate pin net
    set inst [dict get $bound $gate]
    if {[dict exists $kept $net]} {
        set best ""
        foreach candidate [dict get $kept $net] {
            set candidate_net [find_net $candidate]
            if {[load_count $candidate_net] >= $max_loads} continue
            set reach [distance [centre $inst] [driver_point $candidate_net]]
            if {$best eq "" || $reach < $best_reach} {
                set best $candidate_net
                set best_reach $reach
            }
        }
        if {$best eq ""} { fail "every net with the function of $net has $max_loads loads" }
        puts $report [format "kept %-28s %-36s %6.1f um from %s" $net [$best getName] $best_reach [$inst getName]]
        join_pin $inst $pin $best
    } elseif {[new_net $net]} {
        join_pin $inst $pin [patch_net $net]
    } else {
        join_pin $inst $pin [find_net $net]
    }
}

foreach rewire $rewires {
    lassign $rewire inst_name pin new_name old_name
    set iterm [[find_inst $inst_name] findITerm $pin]
    if {[[$iterm getNet] getName] ne $old_name} { fail "$inst_name/$pin is not on $old_name" }
    $iterm disconnect
    $iterm connect [find_net $new_name]
    puts $report "rewire $inst_name/$pin from $old_name to $new_name"
}

# ----------------------------------------------------------------------------
# Repeaters
# ----------------------------------------------------------------------------

# A new net whose load lies far from its driver is repeated by spare buffers,
# each taken from the free buffer that gets nearest the load within one hop.
set repeaters {}
foreach net [$block getNets] {
    if {![new_net [$net getName]]} continue
    set driver [driver_iterm $net]
    if {$driver eq "NULL"} continue
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] != 1} continue
    set load [lindex $loads 0]
    set here [centre [$driver getInst]]
    set goal [centre [$load getInst]]
    if {[distance $here $goal] <= $repeat_distance} continue
    set hops {}
    while {[distance $here $goal] > $repeat_distance} {
        set best ""
        foreach inst [dict get $free sg13g2_buf_1] {
            set place [centre $inst]
            if {[distance $here $place] > $repeat_distance} continue
            set left [distance $place $goal]
            if {$left >= [distance $here $goal]} continue
            if {$best eq "" || $left < $best_left} {
                set best $inst
                set best_left $left
            }
        }
        if {$best eq ""} { fail "no free buffer within $repeat_distance um on the way of [$net getName]" }
        dict set free sg13g2_buf_1 [lsearch -all -inline -not -exact [dict get $free sg13g2_buf_1] $best]
        lappend hops $best
        set here [centre $best]
    }
    set count 0
    set source $net
    foreach inst $hops {
        incr count
        join_pin $inst A $source
        set source [patch_net "[$net getName]_repeat$count"]
        join_pin $inst X $source
        dict set repeaters [$inst getName] [$net getName]
        puts $report [format "repeat %-28s %-20s at (%7.1f, %7.1f)" [$net getName] [$inst getName] {*}[centre $inst]]
    }
    $load disconnect
    $load connect $source
}

# ----------------------------------------------------------------------------
# Clock, reset, scan enable and chain of the register
# ----------------------------------------------------------------------------

set flop [dict get $bound register]
set flop_place [centre $flop]

# Up a buffer tree to the net that it starts from
proc tree_root {net} {
    while {1} {
        set driver [driver_iterm $net]
        if {$driver eq "NULL"} break
        if {![regexp {^sg13g2_buf_\d+$} [[[$driver getInst] getMaster] getName]]} break
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return $net
}

# Leaf nets of a tree of buffers, inverters and hold delay cells: nets of the
# tree, of the root's polarity, with
# a load on a pin of the given names and room for one more load
proc tree_leaves {root pins} {
    set leaves {}
    set work [list [list $root 0]]
    while {[llength $work]} {
        set work [lassign $work item]
        lassign $item net inversions
        set leaf 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[regexp {^sg13g2_(buf|inv|dlygate)} $master - kind]} {
                set next [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
                if {$next ne "NULL"} { lappend work [list $next [expr {$inversions + ($kind eq "inv")}]] }
            } elseif {[lsearch -exact $pins [[$iterm getMTerm] getName]] >= 0} {
                set leaf 1
            }
        }
        if {$leaf && $inversions % 2 == 0 && [load_count $net] < $::max_loads} { lappend leaves $net }
    }
    return $leaves
}

proc nearest_net {nets place} {
    set best ""
    foreach net $nets {
        set reach [distance $place [driver_point $net]]
        if {$best eq "" || $reach < $best_reach} {
            set best $net
            set best_reach $reach
        }
    }
    return $best
}

# Clock: a leaf of the free-running clk tree, where no clock gate lies
# between the port and the leaf
set clock_leaves [tree_leaves [find_net clk] {CLK}]
set clock_leaf [nearest_net $clock_leaves $flop_place]
if {$clock_leaf eq ""} { fail "no leaf of the clk tree with room for a load" }

# Reset: the synchronized core reset, as the register it joins reads it
set reference [find_inst [lindex [lsearch -inline -all -glob [lmap inst [$block getInsts] { $inst getName }] \
    "u_config_registers.hit_parity_flag*"] 0]]
set reset_root [tree_root [[$reference findITerm RESET_B] getNet]]
set reset_leaf [nearest_net [tree_leaves $reset_root {RESET_B}] $flop_place]
if {$reset_leaf eq ""} { fail "no leaf of the core reset tree with room for a load" }

# Scan enable: a leaf of the scan_en tree
set scan_leaf [nearest_net [tree_leaves [find_net scan_en] {SCE}] $flop_place]
if {$scan_leaf eq ""} { fail "no leaf of the scan_en tree with room for a load" }

# Chain: the register goes in front of a scan flip-flop on its clock leaf,
# so that the shift path between them has no skew.
set follower ""
foreach iterm [$clock_leaf getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [$inst findITerm SCD] ne "NULL" && [[$inst findITerm SCD] getNet] ne "NULL"} {
        if {$follower eq "" || [distance $flop_place [centre $inst]] < [distance $flop_place [centre $follower]]} {
            set follower $inst
        }
    }
}
if {$follower eq ""} { fail "no scan flip-flop on the clock leaf [$clock_leaf getName]" }
set chain_net [[$follower findITerm SCD] getNet]

join_pin $flop CLK $clock_leaf
join_pin $flop RESET_B $reset_leaf
join_pin $flop SCE $scan_leaf
join_pin $flop SCD $chain_net
[$follower findITerm SCD] disconnect
[$follower findITerm SCD] connect [find_net $register_net]

foreach {role net} [list clock $clock_leaf reset $reset_leaf "scan enable" $scan_leaf] {
    puts $report [format "register %-12s %-24s %d loads, driver at (%7.1f, %7.1f)" \
        $role [$net getName] [load_count $net] {*}[driver_point $net]]
}
puts $report "register scan     [$chain_net getName] -> [$flop getName] -> [$follower getName]/SCD"

# ----------------------------------------------------------------------------
# Revision
# ----------------------------------------------------------------------------

set revision_nets [rewire_revision $block $::env(METAL_REVISION) $report]

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

set after_pins [pin_nets]
set touched {}
dict for {key value} $after_pins {
    if {![dict exists $before_pins $key] || [dict get $before_pins $key] ne $value} {
        dict set touched $value 1
        if {[dict exists $before_pins $key]} { dict set touched [dict get $before_pins $key] 1 }
    }
}
dict for {key value} $before_pins {
    if {![dict exists $after_pins $key]} { dict set touched $value 1 }
}
foreach net $revision_nets { dict set touched [$net getName] 1 }

set rerouted {}
foreach name [lsort [dict keys $touched]] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    lappend rerouted $name
}

global_route -end_incremental
detailed_route -output_drc $metal_dir/10_route_drc.rpt -verbose 1

set violations 0
if {[file exists $metal_dir/10_route_drc.rpt]} {
    set drc [open $metal_dir/10_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}
set antennas [check_antennas -report_file $metal_dir/10_antenna.rpt]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# No cell may have changed master, place or orientation.
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set now [list [[$inst getMaster] getName] [$box xMin] [$box yMin] [$inst getOrient]]
    if {![dict exists $before_cells [$inst getName]] || [dict get $before_cells [$inst getName]] ne $now} {
        fail "cell [$inst getName] was added, moved or changed"
    }
}

# The used spares, for the own checks that count spares and registers
set used [open $metal_dir/used_spares.txt w]
puts $used "# Generated by metal/metal_eco.tcl: spare cells that release 1.4 uses"
dict for {gate inst} $bound {
    puts $used [format "%-24s %-18s %-9s %s" [$inst getName] [[$inst getMaster] getName] [dict get $roles $gate] \
        [expr {$gate eq "register" ? $register_name : $gate}]]
}
dict for {inst net} $repeaters {
    puts $used [format "%-24s %-18s %-9s %s" $inst sg13g2_buf_1 repeater $net]
}
close $used

set wire_length 0.0
foreach name $rerouted {
    set net [find_net $name]
    if {[$net getWire] ne "NULL"} { set wire_length [expr {$wire_length + [[$net getWire] getLength] / double($dbu)}] }
}
puts $report [format "%-28s %d" "spare cells used" [expr {[dict size $bound] + [dict size $repeaters]}]]
puts $report [format "%-28s %d" "nets routed anew" [llength $rerouted]]
puts $report [format "%-28s %.1f" "their wire length, um" $wire_length]
puts $report [format "%-28s %d" "routing violations" $violations]
puts $report [format "%-28s %d" "antenna violations" $antennas]
puts $report "rerouted: [join $rerouted { }]"
flush $report

# Written ahead of the extraction, which drops the router's patches
write_db  $metal_dir/10_eco.odb
write_def $metal_dir/10_eco.def

if {$violations > 0 || $antennas > 0} {
    fail "$violations routing and $antennas antenna violations"
}

extract_corners $metal_dir/10_eco
set ::clock_tree_built 1
source $::env(FLOW_SDC)
foreach corner {slow fast} {
    puts $report [format "%-5s setup WNS %7.3f TNS %9.2f   hold WNS %7.3f TNS %9.2f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
}
close $report
