# ============================================================================
# spares.tcl  Spare cell groups for metal-only fixes
# ============================================================================

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# A grid of 64 points over the core gives a group within about 220 um of
# any logic cell. Each setting may be set before this file is sourced. An
# empty search radius stands for one grid pitch.
if {![info exists spare_groups]}        { set spare_groups        64 }
if {![info exists spare_flop]}          { set spare_flop          1 }
if {![info exists spare_search_radius]} { set spare_search_radius {} }
if {![info exists spare_report]}        { set spare_report        $::env(FLOW_DIR)/spares.rpt }

namespace eval spares {
    variable block [ord::get_db_block]
    variable dbu   [$block getDbUnitsPerMicron]

    # The kit's Liberty sets a default fanout limit of 8, which sign-off holds
    # every driver to, so a group gets a tie cell for every 8 tied inputs.
    variable tie_fanout 8
    variable tie_master sg13g2_tielo

    variable kinds {
        nand2  sg13g2_nand2_1
        nor2   sg13g2_nor2_1
        inv    sg13g2_inv_1
        buf    sg13g2_buf_1
        mux2   sg13g2_mux2_1
        a21o   sg13g2_a21o_1
    }

    # The flip-flop has its clock, data, scan inputs and reset tied low, so it
    # is held in reset with Q low and stands in no scan chain. A fix that
    # uses it moves its clock to a leaf of the tree and its reset to the
    # block reset.
    if {$::spare_flop} { lappend kinds flop sg13g2_sdfrbpq_1 }
}

proc spares::create_inst {master_name name} {
    variable block
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} { error "spares: no master $master_name" }
    set inst [odb::dbInst_create $block $master $name]
    if {$inst eq "NULL"} { error "spares: $name already exists" }
    return $inst
}

proc spares::inputs {inst} {
    lmap iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# ----------------------------------------------------------------------------
# One group
# ----------------------------------------------------------------------------

# Creates the group at grid row and column, its inputs dealt to tie-low
# cells of at most tie_fanout loads each, and places it abutted in the free
# run nearest the point (um). Each tie cell stands before its loads.
proc spares::make_group {row column x y} {
    variable block
    variable kinds
    variable tie_fanout
    variable tie_master
    set prefix spare_${row}_${column}

    set order {}
    set ties 0
    set loads $tie_fanout
    foreach {kind master_name} $kinds {
        set inst [create_inst $master_name ${prefix}_$kind]
        set pins [inputs $inst]
        if {$loads + [llength $pins] > $tie_fanout} {
            set tie [create_inst $tie_master ${prefix}_tielo$ties]
            set net [odb::dbNet_create $block ${prefix}_tie$ties]
            if {$net eq "NULL"} { error "spares: net ${prefix}_tie$ties already exists" }
            [$tie findITerm L_LO] connect $net
            lappend order $tie
            incr ties
            set loads 0
        }
        foreach iterm $pins {
            $iterm connect $net
        }
        incr loads [llength $pins]
        lappend order $inst
    }

    free_space::place_abutted $order $x $y
    return $order
}

# Removes the cells and tie nets of a group that found no place.
proc spares::remove_group {row column} {
    variable block
    foreach inst [$block getInsts] {
        if {[string match "spare_${row}_${column}_*" [$inst getName]]} { odb::dbInst_destroy $inst }
    }
    foreach net [$block getNets] {
        if {[string match "spare_${row}_${column}_tie*" [$net getName]]} { odb::dbNet_destroy $net }
    }
}

# ----------------------------------------------------------------------------
# Grid of groups
# ----------------------------------------------------------------------------

# Points of a grid over the core, each {row column x y} in um, row 0 south.
proc spares::grid_points {rows columns} {
    variable block
    variable dbu
    set core [$block getCoreArea]
    set pitch_x [expr {[$core dx] / double($dbu) / $columns}]
    set pitch_y [expr {[$core dy] / double($dbu) / $rows}]
    set points {}
    for {set row 0} {$row < $rows} {incr row} {
        for {set column 0} {$column < $columns} {incr column} {
            lappend points [list $row $column \
                [expr {[$core xMin] / double($dbu) + ($column + 0.5) * $pitch_x}] \
                [expr {[$core yMin] / double($dbu) + ($row + 0.5) * $pitch_y}]]
        }
    }
    return $points
}

# The grid takes the proportions of the core, so that its cells are about
# square, with at least spare_groups points. A point in a macro takes the
# nearest free run within the search radius, which lies in the logic round
# the macro, and is skipped if there is none. Any other point whose group
# finds no free run within the search radius stops the ECO.
proc spares::place_groups {} {
    variable block
    variable dbu
    set core [$block getCoreArea]
    set core_w [expr {[$core dx] / double($dbu)}]
    set core_h [expr {[$core dy] / double($dbu)}]
    set columns [expr {max(1, round(sqrt($::spare_groups * $core_w / $core_h)))}]
    set rows    [expr {int(ceil($::spare_groups / double($columns)))}]

    set points [grid_points $rows $columns]

    set pitch_x [expr {$core_w / $columns}]
    set pitch_y [expr {$core_h / $rows}]
    if {$::spare_search_radius eq ""} {
        set ::spare_search_radius [expr {min($pitch_x, $pitch_y)}]
    }
    set free_space::search_radius $::spare_search_radius

    set free_before [free_space::free_area]
    set open_before [free_space::open_area]
    set placed {}
    set skipped {}
    set cells {}
    foreach point $points {
        lassign $point row column x y
        set zone [free_space::zone_at $x $y]
        set in_macro [expr {[lindex $zone 0] eq "macro"}]
        if {[catch {make_group $row $column $x $y} group]} {
            if {$in_macro && [string match "free_space: no *run of *" $group]} {
                remove_group $row $column
                lappend skipped [list {*}$point "macro [lindex $zone 1], no free run within radius"]
                continue
            }
            error "spares: group $row $column at ([format %.2f $x], [format %.2f $y]): $group"
        }
        set first [[lindex $group 0] getBBox]
        set last  [[lindex $group end] getBBox]
        set group_x [expr {[$first xMin] / double($dbu)}]
        set group_y [expr {[$first yMin] / double($dbu)}]
        set moved [expr {hypot(([$first xMin] + [$last xMax]) / 2.0 / $dbu - $x, \
            ([$first yMin] + [$first yMax]) / 2.0 / $dbu - $y)}]
        lappend placed [list $row $column $group_x $group_y [[lindex $group 0] getOrient] $moved [llength $group]]
        lappend cells {*}$group
    }
    if {![llength $placed]} { error "spares: no group could be placed" }

    # Supplies
    global_connect
    foreach inst $cells {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] ne $type} {
                error "spares: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
        }
    }

    write_report $rows $columns $pitch_x $pitch_y $placed $skipped $cells \
        $free_before $open_before [free_space::free_area] [free_space::open_area]
    return $cells
}

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

proc spares::write_report {rows columns pitch_x pitch_y placed skipped cells \
        free_before open_before free_after open_after} {
    variable block
    variable dbu
    set report [open $::spare_report w]

    puts $report [format "%-36s %d x %d, pitch %.2f x %.2f um" "grid, rows x columns" $rows $columns $pitch_x $pitch_y]
    puts $report [format "%-36s %.2f um" "search radius" $::spare_search_radius]
    puts $report [format "%-36s %d of %d" "groups placed" [llength $placed] [expr {$rows * $columns}]]
    puts $report [format "%-36s %s" "flip-flop in each group" [expr {$::spare_flop ? "yes" : "no"}]]
    puts $report [format "%-36s %d" "tied inputs per tie cell, at most" $spares::tie_fanout]

    set count_by [dict create]
    foreach inst $cells {
        dict incr count_by [[$inst getMaster] getName]
    }
    set placed_cells 0
    foreach inst [$block getInsts] {
        if {[$inst isPlaced] && ![[$inst getMaster] isBlock] && ![string match spare_* [$inst getName]]} {
            incr placed_cells
        }
    }

    puts $report "\ncells by master"
    puts $report [format "  %-24s %6s %10s" master cells area_um2]
    set total_area 0.0
    foreach name [lsort [dict keys $count_by]] {
        set master [[ord::get_db] findMaster $name]
        set area [expr {[dict get $count_by $name] * [$master getWidth] * [$master getHeight] / double($dbu) / $dbu}]
        set total_area [expr {$total_area + $area}]
        puts $report [format "  %-24s %6d %10.1f" $name [dict get $count_by $name] $area]
    }
    puts $report [format "  %-24s %6d %10.1f" total [llength $cells] $total_area]
    puts $report [format "\n%-36s %.2f" "share of the placed cells, %" [expr {100.0 * [llength $cells] / $placed_cells}]]
    puts $report [format "%-36s %.2f" "share of the free core area, %" [expr {100.0 * $total_area / $free_before}]]

    puts $report "\nfree core area, um2"
    puts $report [format "  %-34s %12s %12s" "" before after]
    puts $report [format "  %-34s %12.1f %12.1f" "all free sites" $free_before $free_after]
    puts $report [format "  %-34s %12.1f %12.1f" "outside the keep-outs" $open_before $open_after]

    puts $report "\ngroups"
    puts $report [format "  %-4s %-6s %10s %10s %-6s %12s %5s" row column x_um y_um orient moved_um cells]
    foreach group $placed {
        lassign $group row column x y orient distance count
        puts $report [format "  %-4d %-6d %10.2f %10.2f %-6s %12.1f %5d" $row $column $x $y $orient $distance $count]
    }

    puts $report "\ngrid points skipped"
    if {![llength $skipped]} { puts $report "  none" }
    foreach point $skipped {
        lassign $point row column x y reason
        puts $report [format "  %-4d %-6d %10.2f %10.2f  in %s" $row $column $x $y $reason]
    }

    puts $report "\nkeep-out zones"
    puts $report [format "  %-8s %-58s %9s %9s %10s  %s" kind name width_um height_um removed_um2 reason]
    foreach zone [free_space::zones] {
        lassign $zone kind name box reason area
        lassign $box x1 y1 x2 y2
        puts $report [format "  %-8s %-58s %9.2f %9.2f %10.1f  %s" $kind $name \
            [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}] $area $reason]
    }
    close $report

    puts [format "spares: %d groups, %d cells, %.1f um2, report %s" [llength $placed] [llength $cells] \
        $total_area $::spare_report]
}

spares::place_groups
