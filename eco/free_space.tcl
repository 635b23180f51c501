# ============================================================================
# free_space.tcl  Free row space and routing keep-outs for ECO cells
# ============================================================================

namespace eval free_space {
    variable block [ord::get_db_block]
    variable dbu   [$block getDbUnitsPerMicron]

    # Search distance from the point asked for, um
    variable search_radius 100.0

    # Keep-out sizes, um
    variable macro_ring    20.0
    variable port_margin   10.0
    variable port_break    40.0
    variable clock_margin  20.0

    # Keep-out depths, rows
    variable pin_rows      10
    variable port_rows     5
}

proc free_space::um {value} {
    variable dbu
    expr {$value / double($dbu)}
}

proc free_space::dbu {value} {
    variable dbu
    expr {round($value * $dbu)}
}

# Site ranges {first end} less the sites from first to end, end excluded.
proc free_space::subtract {ranges first end} {
    set left {}
    foreach range $ranges {
        lassign $range low high
        if {$high <= $first || $low >= $end} {
            lappend left $range
            continue
        }
        if {$low < $first} { lappend left [list $low $first] }
        if {$high > $end} { lappend left [list $end $high] }
    }
    return $left
}

# Rows whose height overlaps y1 to y2 (dbu).
proc free_space::rows_between {y1 y2} {
    variable rows_at
    variable row_h
    variable row_base
    set found {}
    set first [expr {int(floor(($y1 - $row_base) / double($row_h)))}]
    set last  [expr {int(ceil(($y2 - $row_base) / double($row_h)))}]
    for {set step $first} {$step <= $last} {incr step} {
        set y [expr {$row_base + $step * $row_h}]
        if {$y >= $y2 || $y + $row_h <= $y1 || ![dict exists $rows_at $y]} continue
        lappend found {*}[dict get $rows_at $y]
    }
    return $found
}

# Site range of one row that x1 to x2 (dbu) touches, or nothing.
proc free_space::sites_between {row x1 x2} {
    variable row_x
    variable row_sites
    variable site_w
    set first [expr {max(0, ($x1 - $row_x($row)) / $site_w)}]
    set end   [expr {min($row_sites($row), ($x2 - $row_x($row) + $site_w - 1) / $site_w)}]
    if {$end <= $first} { return {} }
    list $first $end
}

proc free_space::sum_sites {ranges} {
    set count 0
    foreach range $ranges {
        incr count [expr {[lindex $range 1] - [lindex $range 0]}]
    }
    return $count
}

# ----------------------------------------------------------------------------
# Occupancy map
# ----------------------------------------------------------------------------

# Every placed instance takes its sites, macros with their halos, and every
# placement blockage takes the sites under it. Fill cells count as free.
proc free_space::build_map {} {
    variable block
    variable rows_at [dict create]
    variable row_x
    variable row_y
    variable row_sites
    variable row_orient
    variable free
    variable open
    variable site_w
    variable row_h
    variable row_base

    array unset row_x
    array unset free
    array unset open

    # Rows
    set row_base {}
    set index 0
    foreach row [$block getRows] {
        set site [$row getSite]
        set site_w [$site getWidth]
        set row_h  [$site getHeight]
        lassign [$row getOrigin] x y
        set row_x($index)      $x
        set row_y($index)      $y
        set row_sites($index)  [$row getSiteCount]
        set row_orient($index) [$row getOrient]
        dict lappend rows_at $y $index
        if {$row_base eq "" || $y < $row_base} { set row_base $y }
        incr index
    }
    if {$index == 0} { error "free_space: the block has no rows" }

    # Placed cells, macros with halos, blockages
    set boxes {}
    foreach inst [$block getInsts] {
        if {![$inst isPlaced] || [string match sg13g2_fill_* [[$inst getMaster] getName]]} continue
        set box [$inst getBBox]
        set halo [$inst getHalo]
        if {$halo eq "NULL"} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        } else {
            lappend boxes [list [expr {[$box xMin] - [$halo xMin]}] [expr {[$box yMin] - [$halo yMin]}] \
                [expr {[$box xMax] + [$halo xMax]}] [expr {[$box yMax] + [$halo yMax]}]]
        }
    }
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }

    # Free site ranges of each row
    array set taken {}
    foreach box $boxes {
        lassign $box x1 y1 x2 y2
        foreach row [rows_between $y1 $y2] {
            set range [sites_between $row $x1 $x2]
            if {[llength $range]} { lappend taken($row) $range }
        }
    }

    foreach row [array names row_x] {
        set ranges [list [list 0 $row_sites($row)]]
        if {[info exists taken($row)]} {
            foreach range [lsort -integer -index 0 $taken($row)] {
                set ranges [subtract $ranges {*}$range]
            }
        }
        set free($row) $ranges
        set open($row) $ranges
    }
}

# ----------------------------------------------------------------------------
# Keep-out zones
# ----------------------------------------------------------------------------

# Takes the rows under a box (um) out of the open space, under a name and a
# reason for the report. The ECO may add its own zones the same way.
proc free_space::keep_out {kind name reason x1 y1 x2 y2} {
    variable open
    variable zones
    variable site_w
    variable row_h
    set box [list [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]]
    set removed 0
    foreach row [rows_between [lindex $box 1] [lindex $box 3]] {
        set range [sites_between $row [lindex $box 0] [lindex $box 2]]
        if {![llength $range]} continue
        set before [sum_sites $open($row)]
        set open($row) [subtract $open($row) {*}$range]
        incr removed [expr {$before - [sum_sites $open($row)]}]
    }
    set area [expr {$removed * [um $site_w] * [um $row_h]}]
    lappend zones [list $kind $name $box $reason $area]
}

# The edge of a placed macro that most of its signal pins are nearest to.
proc free_space::pin_edge {inst} {
    set box [$inst getBBox]
    set count [dict create south 0 north 0 west 0 east 0]
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {SIGNAL CLOCK}} continue
        set pin [$iterm getBBox]
        set x [expr {([$pin xMin] + [$pin xMax]) / 2.0}]
        set y [expr {([$pin yMin] + [$pin yMax]) / 2.0}]
        set gaps [dict create south [expr {$y - [$box yMin]}] north [expr {[$box yMax] - $y}] \
            west [expr {$x - [$box xMin]}] east [expr {[$box xMax] - $x}]]
        dict incr count [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0
}

# Distance (um) from one edge of a macro to the next macro or core edge in
# front of it, and that obstacle's coordinate.
proc free_space::gap_in_front {inst edge macros core} {
    set box [$inst getBBox]
    lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    switch $edge {
        south { set limit [$core yMin] }
        north { set limit [$core yMax] }
        west  { set limit [$core xMin] }
        east  { set limit [$core xMax] }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set next [$other getBBox]
        set across_x [expr {[$next xMax] > $x1 && [$next xMin] < $x2}]
        set across_y [expr {[$next yMax] > $y1 && [$next yMin] < $y2}]
        switch $edge {
            south { if {$across_x && [$next yMax] <= $y1} { set limit [expr {max($limit, [$next yMax])}] } }
            north { if {$across_x && [$next yMin] >= $y2} { set limit [expr {min($limit, [$next yMin])}] } }
            west  { if {$across_y && [$next xMax] <= $x1} { set limit [expr {max($limit, [$next xMax])}] } }
            east  { if {$across_y && [$next xMin] >= $x2} { set limit [expr {min($limit, [$next xMin])}] } }
        }
    }
    switch $edge {
        south { set gap [expr {$y1 - $limit}] }
        north { set gap [expr {$limit - $y2}] }
        west  { set gap [expr {$x1 - $limit}] }
        east  { set gap [expr {$limit - $x2}] }
    }
    list [um $gap] [um $limit]
}

proc free_space::add_macro_zones {} {
    variable block
    variable macro_ring
    variable pin_rows
    variable row_h
    set core [$block getCoreArea]
    set macros [lmap inst [$block getInsts] {
        if {![[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set inst
    }]

    # Wires that leave a channel or a pin edge turn along the macro sides,
    # so every macro keeps 20 um round it, twice the row cut of the floorplan.
    foreach inst $macros {
        set box [$inst getBBox]
        keep_out macro [$inst getName] "wires turn round the macro sides and corners" \
            [expr {[um [$box xMin]] - $macro_ring}] [expr {[um [$box yMin]] - $macro_ring}] \
            [expr {[um [$box xMax]] + $macro_ring}] [expr {[um [$box yMax]] + $macro_ring}]
    }

    # Ten rows in front of every pin edge are kept for the read data capture
    # registers and the pin wires, in a narrow channel between macros too.
    # The rest of a channel holds logic as the open core does.
    foreach inst $macros {
        set box [$inst getBBox]
        lassign [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] x1 y1 x2 y2
        set edge [pin_edge $inst]
        lassign [gap_in_front $inst $edge $macros $core] gap limit
        if {$gap <= 0} continue
        set depth [expr {min($pin_rows * [um $row_h], $gap)}]
        switch $edge {
            south { set zone [list $x1 [expr {$y1 - $depth}] $x2 $y1] }
            north { set zone [list $x1 $y2 $x2 [expr {$y2 + $depth}]] }
            west  { set zone [list [expr {$x1 - $depth}] $y1 $x1 $y2] }
            east  { set zone [list $x2 $y1 [expr {$x2 + $depth}] $y2] }
        }
        keep_out pins "$edge pin edge of [$inst getName]" \
            "capture registers and pin wires of the macro" {*}$zone
    }
}

# Port buffers and antenna diodes stand in the first rows behind the pins,
# and every port wire crosses them, so five rows behind each group of pins
# are kept free, 10 um past its first and last pin. Pins more than 40 um
# apart start a new group.
proc free_space::add_port_zones {} {
    variable block
    variable port_rows
    variable port_margin
    variable port_break
    variable row_h
    set die  [$block getDieArea]
    set core [$block getCoreArea]
    set depth [expr {$port_rows * [um $row_h]}]

    # Pins by edge
    set along [dict create west {} east {} south {} north {}]
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set box [$bterm getBBox]
        if {[$box xMin] <= [$die xMin]} {
            dict lappend along west [list [um [$box yMin]] [um [$box yMax]] [$bterm getName]]
        } elseif {[$box xMax] >= [$die xMax]} {
            dict lappend along east [list [um [$box yMin]] [um [$box yMax]] [$bterm getName]]
        } elseif {[$box yMin] <= [$die yMin]} {
            dict lappend along south [list [um [$box xMin]] [um [$box xMax]] [$bterm getName]]
        } elseif {[$box yMax] >= [$die yMax]} {
            dict lappend along north [list [um [$box xMin]] [um [$box xMax]] [$bterm getName]]
        }
    }

    # Groups along each edge
    dict for {edge pins} $along {
        set groups {}
        foreach pin [lsort -real -index 0 $pins] {
            lassign $pin low high name
            if {[llength $groups] && $low - [lindex $groups end 1] <= $port_break} {
                lset groups end 1 [expr {max([lindex $groups end 1], $high)}]
                lset groups end 3 $name
            } else {
                lappend groups [list $low $high $name $name]
            }
        }
        foreach group $groups {
            lassign $group low high first last
            set low  [expr {$low - $port_margin}]
            set high [expr {$high + $port_margin}]
            switch $edge {
                west  { set zone [list [um [$core xMin]] $low [expr {[um [$core xMin]] + $depth}] $high] }
                east  { set zone [list [expr {[um [$core xMax]] - $depth}] $low [um [$core xMax]] $high] }
                south { set zone [list $low [um [$core yMin]] $high [expr {[um [$core yMin]] + $depth}]] }
                north { set zone [list $low [expr {[um [$core yMax]] - $depth}] $high [um [$core yMax]]] }
            }
            keep_out ports "$edge pins $first to $last" "port buffers, diodes and port wires" {*}$zone
        }
    }
}

# An ECO that adds clock sinks may have to resize or double a root buffer,
# so every cell from a clock port to the first branch of its tree keeps
# 20 um of free rows round it.
proc free_space::add_clock_zones {} {
    variable block
    variable clock_margin
    set roots {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} continue
            set nets [list [$bterm getNet]]
            while {[llength $nets]} {
                set next {}
                foreach net $nets {
                    foreach iterm [$net getITerms] {
                        if {[$iterm isOutputSignal]} continue
                        set inst [$iterm getInst]
                        if {![regexp {^sg13g2_(buf|inv|dly|clkbuf|clkinv)} [[$inst getMaster] getName]]} continue
                        if {$inst in $roots} continue
                        lappend roots $inst
                        foreach output [$inst getITerms] {
                            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
                            set loads [lmap load [[$output getNet] getITerms] {
                                if {[$load isOutputSignal]} continue
                                if {[string match *antenna* [[[$load getInst] getMaster] getName]]} continue
                                set load
                            }]
                            if {[llength $loads] == 1} { lappend next [$output getNet] }
                        }
                    }
                }
                set nets $next
            }
        }
    }
    if {![llength $roots]} { error "free_space: no clock port drives a buffer, or the constraints are not read" }
    foreach inst $roots {
        set box [$inst getBBox]
        keep_out clock [$inst getName] "clock root buffer, room to resize" \
            [expr {[um [$box xMin]] - $clock_margin}] [expr {[um [$box yMin]] - $clock_margin}] \
            [expr {[um [$box xMax]] + $clock_margin}] [expr {[um [$box yMax]] + $clock_margin}]
    }
}

proc free_space::build {} {
    variable zones {}
    build_map
    add_macro_zones
    add_port_zones
    add_clock_zones
    if {[open_area] <= 0} { error "free_space: the keep-outs leave no room in the core" }
}

# ----------------------------------------------------------------------------
# Queries
# ----------------------------------------------------------------------------

# Free area, um2
proc free_space::free_area {} {
    variable free
    variable site_w
    variable row_h
    set sites 0
    foreach row [array names free] { incr sites [sum_sites $free($row)] }
    expr {$sites * [um $site_w] * [um $row_h]}
}

proc free_space::open_area {} {
    variable open
    variable site_w
    variable row_h
    set sites 0
    foreach row [array names open] { incr sites [sum_sites $open($row)] }
    expr {$sites * [um $site_w] * [um $row_h]}
}

# Kind and name of every zone that overlaps a box (dbu), a point if the box
# has no size.
proc free_space::zones_over {x1 y1 x2 y2} {
    variable zones
    set found {}
    foreach zone $zones {
        lassign $zone kind name box
        lassign $box zone_x1 zone_y1 zone_x2 zone_y2
        if {$x1 < $zone_x2 && $x2 >= $zone_x1 && $y1 < $zone_y2 && $y2 >= $zone_y1} {
            lappend found [list $kind $name]
        }
    }
    return $found
}

proc free_space::zone_at {x_um y_um} {
    lindex [zones_over [dbu $x_um] [dbu $y_um] [dbu $x_um] [dbu $y_um]] 0
}

proc free_space::zones {} {
    variable zones
    return $zones
}

# Nearest run of whole sites in one row, with its centre within the search
# radius of the point, in ranges of the array named by map.
proc free_space::nearest {map x y sites} {
    upvar #0 $map ranges
    variable row_x
    variable row_y
    variable site_w
    variable row_h
    variable search_radius
    set reach [dbu $search_radius]
    set best {}
    set best_distance [expr {double($reach)}]
    foreach row [rows_between [expr {$y - $reach - $row_h}] [expr {$y + $reach + $row_h}]] {
        set dy [expr {$row_y($row) + $row_h / 2.0 - $y}]
        if {abs($dy) > $reach} continue
        set wanted [expr {round(($x - $row_x($row)) / double($site_w) - $sites / 2.0)}]
        foreach range $ranges($row) {
            lassign $range low high
            if {$high - $low < $sites} continue
            set first [expr {min(max($wanted, $low), $high - $sites)}]
            set dx [expr {$row_x($row) + ($first + $sites / 2.0) * $site_w - $x}]
            set distance [expr {hypot($dx, $dy)}]
            if {$distance <= $best_distance} {
                set best_distance $distance
                set best [list $row $first]
            }
        }
    }
    return $best
}

# Finds the nearest free run outside the keep-outs for a width (um) at a
# point (um), marks it used and returns its x, y (dbu) and row orientation.
proc free_space::find_run {x_um y_um width_um} {
    variable free
    variable open
    variable row_x
    variable row_y
    variable row_orient
    variable site_w
    variable row_h
    variable search_radius
    set x [dbu $x_um]
    set y [dbu $y_um]
    set sites [expr {int(ceil([dbu $width_um] / double($site_w)))}]

    # Nearest run, or why there is none
    set found [nearest [namespace current]::open $x $y $sites]
    if {![llength $found]} {
        set where [format "%d sites within %.1f um of (%.2f, %.2f)" $sites $search_radius $x_um $y_um]
        set blocked [nearest [namespace current]::free $x $y $sites]
        if {[llength $blocked]} {
            lassign $blocked row first
            set x1 [expr {$row_x($row) + $first * $site_w}]
            set names [lmap zone [zones_over $x1 $row_y($row) [expr {$x1 + $sites * $site_w}] \
                [expr {$row_y($row) + $row_h}]] { lindex $zone 1 }]
            error "free_space: no run of $where outside the keep-outs, the nearest lies in [join $names {, }]"
        }
        error "free_space: no free run of $where"
    }

    # Mark used
    lassign $found row first
    set end [expr {$first + $sites}]
    set free($row) [subtract $free($row) $first $end]
    set open($row) [subtract $open($row) $first $end]
    list [expr {$row_x($row) + $first * $site_w}] $row_y($row) $row_orient($row)
}

# Places instances, given as objects or names, side by side in one run near
# a point (um), in the order given, PLACED and then LOCKED. The caller
# unlocks them after detailed placement.
proc free_space::place_abutted {insts x_um y_um} {
    variable block
    set insts [lmap inst $insts {
        if {![string match *_p_odb__dbInst $inst]} {
            set name $inst
            set inst [$block findInst $name]
            if {$inst eq "NULL"} { error "free_space: no instance $name" }
        }
        set inst
    }]
    set width 0
    foreach inst $insts {
        incr width [[$inst getMaster] getWidth]
    }
    lassign [find_run $x_um $y_um [um $width]] x y orient
    set names {}
    foreach inst $insts {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        if {[$box xMin] != $x || [$box yMin] != $y} {
            error "free_space: [$inst getName] landed at ([$box xMin], [$box yMin]), not ($x, $y)"
        }
        incr x [[$inst getMaster] getWidth]
        lappend names [$inst getName]
    }
    return $names
}

free_space::build
