# ============================================================================
# functional_eco.tcl  Release 1.1 patch and spares on the 1.0 layout
# ============================================================================

set stage_input $::env(ECO_START_DB)
set eco_dir     $::env(FLOW_DIR)
source [file join [file dirname [info script]] .. flow setup.tcl]
source [file join [file dirname [info script]] .. flow parasitics.tcl]

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set report [open $eco_dir/09_functional_eco.rpt w]

# Master, place and orientation of every cell, and the net of every pin
proc snapshot {} {
    set found {}
    foreach inst [$::block getInsts] {
        set master [$inst getMaster]
        if {[$master getType] eq "CORE_SPACER"} continue
        set box [$inst getBBox]
        dict set found [$inst getName] [list [$master getName] [$box xMin] [$box yMin] [$inst getOrient]]
    }
    return $found
}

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

set before_cells [snapshot]
set before_pins  [pin_nets]

# ----------------------------------------------------------------------------
# Netlist patch
# ----------------------------------------------------------------------------

remove_fillers
global_route -start_incremental

proc find_inst {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} { error "patch: no cell $name" }
    return $inst
}

proc find_net {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { error "patch: no net $name" }
    return $net
}

set added   {}
set removed {}
set removed_places {}
set channel [open $::env(ECO_PATCH)]
while {[gets $channel line] >= 0} {
    if {[string match "#*" $line] || $line eq ""} continue
    set words [lrange $line 0 end]
    switch -- [lindex $words 0] {
        add_cell {
            lassign $words - name master_name
            set master [$db findMaster $master_name]
            if {$master eq "NULL"} { error "patch: no master $master_name" }
            # Brackets inside a name are escaped in the database, as the
            # flow's own names are, so that readers of its views do not take
            # them for a bus index.
            set name [string map {[ \\[ ] \\]} $name]
            odb::dbInst_create $block $master $name
            lappend added $name
        }
        add_net {
            odb::dbNet_create $block [string map {[ \\[ ] \\]} [lindex $words 1]]
        }
        connect {
            lassign $words - name pin net_name
            set iterm [[find_inst $name] findITerm $pin]
            if {$iterm eq "NULL"} { error "patch: no pin $name/$pin" }
            if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
            $iterm connect [find_net $net_name]
        }
        remove_cell {
            lassign $words - name master_name
            set inst [find_inst $name]
            if {[[$inst getMaster] getName] ne $master_name} {
                error "patch: $name is a [[$inst getMaster] getName], not a $master_name"
            }
            set inputs {}
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$iterm isInputSignal]} { lappend inputs [$net getName] }
                $iterm disconnect
            }
            dict set removed_places $name [list [$inst getLocation] $inputs]
            odb::dbInst_destroy $inst
            lappend removed [list $name $master_name]
        }
        default {
            error "patch: cannot read \"$line\""
        }
    }
}
close $channel

# Nets left without a pin by the removed cells
set dropped_nets 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
        incr dropped_nets
    }
}

# ----------------------------------------------------------------------------
# Placement of the patch
# ----------------------------------------------------------------------------

source [file join [file dirname [info script]] free_space.tcl]

# A new cell goes to the weighted mean of the cells on its nets, each net
# weighing one over its pin count, so that wide nets such
# as the address bits pull less than the two-pin nets of the cone. Repeated
# rounds let cells that only meet other new cells settle between them.
proc pin_centre {inst} {
    set x 0.0
    set y 0.0
    set weight 0.0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set others {}
        foreach other [$net getITerms] {
            set owner [$other getInst]
            if {$owner ne $inst && [$owner getPlacementStatus] ne "NONE"} { lappend others $owner }
        }
        if {[llength $others] == 0} continue
        set share [expr {1.0 / [llength [$net getITerms]]}]
        foreach owner $others {
            set box [$owner getBBox]
            set x [expr {$x + $share * ([$box xMin] + [$box xMax]) / 2.0}]
            set y [expr {$y + $share * ([$box yMin] + [$box yMax]) / 2.0}]
            set weight [expr {$weight + $share}]
        }
    }
    if {$weight == 0.0} { return {} }
    return [list [expr {round($x / $weight)}] [expr {round($y / $weight)}]]
}

set logic_cells {}
set revision_pairs {}
foreach name $added {
    if {[regexp {^(.*\.revision_bits\\?\[\d+\\?\]\.u_tie)\.u_(high|low)$} $name - pair]} {
        dict set revision_pairs $pair 1
    } else {
        lappend logic_cells [$block findInst $name]
    }
}

# A new gate that reads the same nets as a removed one takes its place,
# since the 1.0 placer put that gate well. The rest follow their neighbours.
set anchored {}
foreach inst $logic_cells {
    set inputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} { lappend inputs [[$iterm getNet] getName] }
    }
    set best 0
    set best_place {}
    dict for {name place} $removed_places {
        set shared 0
        foreach net [lindex $place 1] {
            if {[lsearch -exact $inputs $net] >= 0} { incr shared }
        }
        if {$shared > $best} {
            set best $shared
            set best_place [lindex $place 0]
        }
    }
    if {$best > 0} {
        $inst setLocation {*}$best_place
        $inst setPlacementStatus PLACED
        dict set anchored [$inst getName] 1
    }
}

foreach round {1 2 3 4 5 6 7 8 9 10} {
    foreach inst $logic_cells {
        if {[dict exists $anchored [$inst getName]]} continue
        set centre [pin_centre $inst]
        if {$centre eq {}} continue
        $inst setLocation {*}$centre
        $inst setPlacementStatus PLACED
    }
}

# Each revision bit's two ties sit side by side next to the gate that reads
# the bit, so that a revision change moves one wire between them.
# The ties carry no timing, so they may go further than the logic when the
# rows next to the reading gate are full.
set free_space::search_radius 300.0
foreach pair [dict keys $revision_pairs] {
    set high [$block findInst $pair.u_high]
    set low  [$block findInst $pair.u_low]
    set used [expr {[[$high findITerm L_HI] getNet] ne "NULL"
                    && [llength [[[$high findITerm L_HI] getNet] getITerms]] > 1 ? $high : $low}]
    set centre [pin_centre $used]
    free_space::place_abutted [list $high $low] \
        [expr {double([lindex $centre 0]) / $dbu}] [expr {double([lindex $centre 1]) / $dbu}]
}

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------

# Cells of release 1.0 are locked, so that only the patch moves into free
# sites. The ties were placed on legal sites already.
set locked {}
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before_cells [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
set wanted {}
foreach inst $logic_cells {
    dict set wanted [$inst getName] [$inst getLocation]
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}

# Patch cells that legalization took far from where they were wanted
set displaced {}
dict for {name location} $wanted {
    lassign $location x y
    lassign [[$block findInst $name] getLocation] new_x new_y
    set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($dbu)}]
    if {$distance > 20.0} {
        lappend displaced [format "%s wanted (%.1f, %.1f) placed (%.1f, %.1f) %.1f um" $name \
            [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
            [expr {$new_x / double($dbu)}] [expr {$new_y / double($dbu)}] $distance]
    }
}

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------

# The spares take free space that the patch left, on legal sites. The map of
# free sites is read again, now that the patch is legal.
free_space::build
source [file join [file dirname [info script]] spares.tcl]
global_connect
check_placement -verbose

# Ties and spares were locked while the patch was legalized. Every other
# locked cell, macros and port cells among them, keeps its status.
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name] && [$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------

# Every net with a pin that changed net, master or place loses its wires and
# is routed anew. Returns the names of those nets.
proc route_changes {before_cells before_pins} {
    set after_cells [snapshot]
    set after_pins  [pin_nets]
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
    dict for {name value} $after_cells {
        if {[dict exists $before_cells $name] && [dict get $before_cells $name] ne $value} {
            foreach iterm [[$::block findInst $name] getITerms] {
                if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
            }
        }
    }
    set rerouted {}
    foreach name [dict keys $touched] {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
        lappend rerouted $name
    }

    global_route -end_incremental
    detailed_route -output_drc $::eco_dir/09_route_drc.rpt -verbose 1

    # New wires can break the antenna rule, so repair and route again while
    # any is left.
    set ::antennas [check_antennas -report_file $::eco_dir/09_antenna.rpt]
    while {$::antennas > 0 && $::antenna_rounds < 3} {
        incr ::antenna_rounds
        repair_antennas sg13g2_antennanp -ratio_margin 10
        detailed_route -output_drc $::eco_dir/09_route_drc.rpt -verbose 1
        set ::antennas [check_antennas -report_file $::eco_dir/09_antenna.rpt]
    }

    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    # Written ahead of the extraction, which drops the router's patches
    write_db  $::eco_dir/09_detail_route.odb
    write_def $::eco_dir/09_detail_route.def
    return $rerouted
}

proc slack_line {title} {
    puts $::report $title
    foreach corner {slow fast} {
        puts $::report [format "  %-5s setup WNS %7.3f TNS %9.2f   hold WNS %7.3f TNS %9.2f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    flush $::report
}

set antenna_rounds 0
set rerouted [route_changes $before_cells $before_pins]
extract_corners $eco_dir/09_patch
set ::clock_tree_built 1
source $::env(FLOW_SDC)
slack_line "patch routed, extracted"

# ----------------------------------------------------------------------------
# Setup repair of the patch
# ----------------------------------------------------------------------------

# The patch's gates are synthesis sizes and its wires cross the macro
# strips, so its paths are repaired on extracted wires. Clock cells are left
# alone (no last-gasp step), since the clock tree is frozen. Cells of release
# 1.0 are not touched, so the repair sizes and buffers the patch alone.
# Hold is left to the flow's own timing ECO that follows, which passes the
# database through unchanged when nothing misses.
set setup_target 0.10
set repair_rounds 0
while {[sta::worst_slack -max -corner slow] < $setup_target && $repair_rounds < 3} {
    incr repair_rounds
    set round_cells [snapshot]
    set round_pins  [pin_nets]
    remove_fillers
    global_route -start_incremental
    foreach name [dict keys $before_cells] {
        set_dont_touch [get_cells $name]
    }
    repair_timing -setup -setup_margin $setup_target -skip_last_gasp -skip_cell_moves
    foreach name [dict keys $before_cells] {
        unset_dont_touch [get_cells $name]
    }

    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $round_cells [$inst getName]]} continue
        set box [$inst getBBox]
        lassign [dict get $round_cells [$inst getName]] master x y orient
        if {$master eq [[$inst getMaster] getName] && $x == [$box xMin] && $y == [$box yMin]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_connect

    lappend rerouted {*}[route_changes $round_cells $round_pins]
    extract_corners $eco_dir/09_repair
    source $::env(FLOW_SDC)
    slack_line "repair round $repair_rounds, extracted"
}
set rerouted [lsort -unique $rerouted]
set setup_slack [sta::worst_slack -max -corner slow]

set violations 0
if {[file exists $eco_dir/09_route_drc.rpt]} {
    set drc [open $eco_dir/09_route_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $drc]]
    close $drc
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set after_cells [snapshot]
set moved {}
set resized {}
set repair_cells {}
dict for {name value} $after_cells {
    if {![dict exists $before_cells $name] && [lsearch -exact $added $name] < 0 && ![string match spare_* $name]} {
        lappend repair_cells "$name [lindex $value 0]"
    }
}
dict for {name value} $before_cells {
    if {![dict exists $after_cells $name]} continue
    lassign $value master x y orient
    lassign [dict get $after_cells $name] new_master new_x new_y new_orient
    if {$master ne $new_master} { lappend resized "$name $master $new_master" }
    if {$x != $new_x || $y != $new_y || $orient ne $new_orient} { lappend moved $name }
}
set spare_count 0
set spare_area 0.0
foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]]} {
        incr spare_count
        set master [$inst getMaster]
        set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    }
}

puts $report [format "%-36s %d" "patch cells added" [llength $added]]
puts $report [format "%-36s %d" "patch cells removed" [llength $removed]]
puts $report [format "%-36s %d" "spare cells added" $spare_count]
puts $report [format "%-36s %.1f" "spare cell area (um2)" $spare_area]
puts $report [format "%-36s %d" "repair cells added" [llength $repair_cells]]
puts $report [format "%-36s %d" "cells resized" [llength $resized]]
puts $report [format "%-36s %d" "cells moved" [llength $moved]]
puts $report [format "%-36s %d" "nets without pins removed" $dropped_nets]
puts $report [format "%-36s %d" "nets routed anew" [llength $rerouted]]
puts $report [format "%-36s %d" "setup repair rounds" $repair_rounds]
puts $report [format "%-36s %.3f" "setup WNS, slow corner (ns)" $setup_slack]
puts $report [format "%-36s %d" "antenna repair rounds" $antenna_rounds]
puts $report [format "%-36s %d" "antenna violations" $antennas]
puts $report [format "%-36s %d" "routing violations" $violations]
foreach line $displaced { puts $report "displaced $line" }
foreach line $resized { puts $report "resized $line" }
foreach line $repair_cells { puts $report "repair $line" }
foreach name $moved { puts $report "moved $name" }
foreach item $removed { puts $report "removed [lindex $item 0] [lindex $item 1]" }

close $report
report_checks -path_delay max -corner slow -through [get_pins u_config_registers.response*/D] \
    -group_path_count 3 -format end >> $eco_dir/09_functional_eco.rpt

if {$violations > 0 || $antennas > 0 || $setup_slack < 0.0} {
    error "functional ECO: $violations routing and $antennas antenna violations, setup WNS $setup_slack ns"
}
