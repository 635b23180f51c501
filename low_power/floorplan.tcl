# ============================================================================
# floorplan.tcl  Release 1.5 in the outline and macro places of release 1.1
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_DIR)/01_floorplan.rpt w]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

# ----------------------------------------------------------------------------
# Layout of release 1.1
# ----------------------------------------------------------------------------

# The die, the rows, the tracks and the macro places are read from the
# routed 1.1 layout (FLOW_LAYOUT_REFERENCE). Only the head of the DEF and its
# components are read.
set reference_def $::env(FLOW_LAYOUT_REFERENCE)

# The ROW and TRACKS lines of a DEF, without the row names, sorted.
proc grid_lines {path} {
    set channel [open $path]
    set lines {}
    while {[gets $channel line] >= 0} {
        if {[regexp {^ROW \S+ (.*)$} $line -> rest]} { lappend lines "ROW $rest" }
        if {[string match "TRACKS *" $line]} { lappend lines $line }
        if {[string match "COMPONENTS *" $line]} break
    }
    close $channel
    lsort $lines
}

set reference_places {}
set channel [open $reference_def]
while {[gets $channel line] >= 0} {
    if {[regexp {^DIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $line -> die_x die_y]} {
        set die_w [um $die_x]
        set die_h [um $die_y]
    }
    if {[regexp {^ROW \S+ CoreSite (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;} $line -> x y count step]} {
        lappend reference_rows [list $x $y [expr {$x + $count * $step}]]
    }
    if {[regexp {^\s+- (\S+) (RM_IHPSG13_\S+) \+ FIXED \( (\d+) (\d+) \) (\S+) ;} $line -> name master x y orient]} {
        dict set reference_places $name [list $master [um $x] [um $y] $orient]
    }
    if {[string match "END COMPONENTS*" $line]} break
}
close $channel
if {![info exists die_w] || ![info exists reference_rows] || [dict size $reference_places] != 8} {
    error "release 1.1 layout $reference_def: die, rows or the eight macros not found"
}

# ----------------------------------------------------------------------------
# Macros by function
# ----------------------------------------------------------------------------

proc macros_of {master_name} {
    lsort [lmap inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ne $master_name} continue
        set inst
    }]
}

# The hit store of layer L is the two-port macro that hit bit 0 of stream L
# reaches first, through its input and write data registers.
proc store_fed_by {port_name} {
    set frontier [list [[$::block findBTerm $port_name] getNet]]
    set seen {}
    for {set depth 0} {$depth < 8 && [llength $frontier]} {incr depth} {
        set next {}
        foreach net $frontier {
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                if {[[$inst getMaster] isBlock]} {
                    if {[[$inst getMaster] getName] eq "RM_IHPSG13_2P_512x32_c2_bm_bist"} { return $inst }
                    continue
                }
                if {[dict exists $seen [$inst getName]]} continue
                dict set seen [$inst getName] 1
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
                }
            }
        }
        set frontier $next
    }
    error "no hit store is reached from $port_name"
}

set stores [lmap layer {0 1 2 3 4} { store_fed_by hit${layer}_word\[0\] }]
set road_map [lindex [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] 0]
set bank_a ""
set bank_b ""
foreach inst [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
    if {[regexp {(?i)(const|bank)_?a\M} [$inst getName]]} { set bank_a $inst }
    if {[regexp {(?i)(const|bank)_?b\M} [$inst getName]]} { set bank_b $inst }
}
if {[llength [lsort -unique $stores]] != 5 || $road_map eq "" || $bank_a eq "" || $bank_b eq ""} {
    error "the eight SRAM macros were not all found"
}

# ----------------------------------------------------------------------------
# Cell area
# ----------------------------------------------------------------------------

# The lane of a cell of the fitter's lanes[k], or nothing.
proc lane_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set prefix $::env(FITTER_PREFIX)
    if {[string first $prefix $name] != 0} { return "" }
    if {[regexp {^lanes\[(\d)\]\.} [string range $name [string length $prefix] end] -> lane]} { return $lane }
    return ""
}

# Each flip-flop counts at its scan twin's size and each tie load with its
# own tie cell, as the later stages will have them. A lane's padded area
# adds the placer's padding of one site either side of each cell.
set site_w 0.48
set row_h 3.78
set padding [expr {2 * $site_w}]
set cell_area 0.0
set macro_area 0.0
set fitter_area 0.0
set lane_cells {}
set lane_area {}
set lane_padded {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + [um [$master getWidth]] * [um [$master getHeight]]}]
        continue
    }
    if {[regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin_name]} {
        set master [$db findMaster $twin_name]
    }
    set copies 1
    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set copies [expr {max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
            }
        }
    }
    set width [um [$master getWidth]]
    set area [expr {$copies * $width * [um [$master getHeight]]}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match "$::env(FITTER_PREFIX)*" [$inst getName]]} {
        set fitter_area [expr {$fitter_area + $area}]
    }
    set lane [lane_of $inst]
    if {$lane ne ""} {
        if {![dict exists $lane_cells $lane]} {
            dict set lane_area $lane 0.0
            dict set lane_padded $lane 0.0
        }
        dict incr lane_cells $lane
        dict set lane_area $lane [expr {[dict get $lane_area $lane] + $area}]
        dict set lane_padded $lane [expr {[dict get $lane_padded $lane] + $copies * ($width + $padding) * $row_h}]
    }
}

set store_h [um [[[lindex $stores 0] getMaster] getHeight]]
set bank_w  [um [[$bank_a getMaster] getWidth]]
set bank_h  [um [[$bank_a getMaster] getHeight]]

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# Die and core are release 1.1's: the core is the span of its rows. A
# netlist that would need more than 56 percent of this core stops the flow,
# as in release 1.1.
set core_llx [um [tcl::mathfunc::min {*}[lmap row $reference_rows { lindex $row 0 }]]]
set core_lly [um [tcl::mathfunc::min {*}[lmap row $reference_rows { lindex $row 1 }]]]
set core_urx [um [tcl::mathfunc::max {*}[lmap row $reference_rows { lindex $row 2 }]]]
set core_ury [expr {[um [tcl::mathfunc::max {*}[lmap row $reference_rows { lindex $row 1 }]]] + $row_h}]
set core_w [expr {$core_urx - $core_llx}]
set core_h [expr {$core_ury - $core_lly}]
set utilization [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]
if {$utilization > 56.0} {
    error "the netlist needs [format %.1f $utilization] percent of the 1.1 core, over 56"
}

initialize_floorplan -die_area [list 0 0 $die_w $die_h] \
    -core_area [list $core_llx $core_lly $core_urx $core_ury] -site CoreSite

# ----------------------------------------------------------------------------
# Tracks
# ----------------------------------------------------------------------------

# Every routing layer gets the cells' own grid, 0.48 um across and 0.42 um up,
# so pins and tracks line up. TopMetal1 and TopMetal2 keep the LEF's pitch.
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    make_tracks $layer -x_pitch 0.48 -y_pitch 0.42 -x_offset 0 -y_offset 0
}
make_tracks TopMetal1
make_tracks TopMetal2
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5

# ----------------------------------------------------------------------------
# Macros at their 1.1 places
# ----------------------------------------------------------------------------

set orientations {N R0 S R180 FN MY FS MX}

proc place_sram {inst} {
    set name [$inst getName]
    if {![dict exists $::reference_places $name]} { error "$name has no place in release 1.1" }
    lassign [dict get $::reference_places $name] master x y orient
    if {$master ne [[$inst getMaster] getName]} { error "$name is a $master in release 1.1" }
    place_macro -macro_name $name -location [list $x $y] -orientation [dict get $::orientations $orient] -exact
    $inst setPlacementStatus LOCKED
    puts $::report [format "%-48s %-32s %9.2f %9.2f %s" $name $master $x $y [$inst getOrient]]
}

puts $report [format "%-48s %-32s %9s %9s %s" instance master x_um y_um orientation]
foreach inst [list {*}$stores $bank_b $bank_a $road_map] {
    place_sram $inst
}
set store_y [lmap inst $stores { um [[$inst getBBox] yMin] }]
set bank_x   [um [[$bank_a getBBox] xMin]]
set bank_a_y [um [[$bank_a getBBox] yMin]]
set bank_b_y [um [[$bank_b getBBox] yMin]]

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

# The keep-outs of release 1.1: rows cut 10 um from the sides of each macro
# and one row from its top and bottom.
set halo_x 10.0
set halo_y $row_h
cut_rows -halo_width_x $halo_x -halo_width_y $halo_y

grade_step before_tie_fanout

# Each load of a tie cell gets its own, next to the macro pin that it holds.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Lane regions
# ----------------------------------------------------------------------------

# The lanes of release 1.1 stand between the banks in two rows of three,
# lanes 0 to 2 in the upper half of the fitter gap under bank A and lanes 3
# to 5 in the lower half over bank B, each under the slice of its bank that
# holds its constants, about a quarter of the bank wide. The held constant
# words add about 40 percent to each lane, and lanes 0 and 3 would need more
# than their 1.1 regions hold. The lanes therefore take the whole width of
# the gap, the east quarter included, a third each, so that each region
# begins within its lane's slice and all stay within the 1.1 gap.
# FLOORPLAN_LANE_SHARE narrows them, to see the fit check fail.
set lane_share 1.0
if {[info exists ::env(FLOORPLAN_LANE_SHARE)] && $::env(FLOORPLAN_LANE_SHARE) ne ""} {
    set lane_share $::env(FLOORPLAN_LANE_SHARE)
}
set lane_w [expr {floor($lane_share * $bank_w / 3 / $site_w) * $site_w}]
set edges [lmap slice {0 1 2 3} { expr {$bank_x + $slice * $lane_w} }]
set middle_y [expr {($bank_b_y + $bank_h + $bank_a_y) / 2}]

# A lane whose cells, padded, need more than its region's rows hold cannot
# be legalized in it, which stops the flow.
set lane_density 0.60
puts $report ""
puts $report [format "%-6s %6s %9s %9s %7s %7s  %s" lane cells area_um2 region_um2 percent padded \
    "region x1 y1 x2 y2, um"]
set misfits {}
set region_total 0.0
foreach lane {0 1 2 3 4 5} {
    set slice [expr {$lane % 3}]
    set x1 [lindex $edges $slice]
    set x2 [lindex $edges [expr {$slice + 1}]]
    if {$lane < 3} {
        set y1 $middle_y
        set y2 [expr {$bank_a_y - $halo_y}]
    } else {
        set y1 [expr {$bank_b_y + $bank_h + $halo_y}]
        set y2 $middle_y
    }
    set region [odb::dbRegion_create $block lane_$lane]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region [dbu $x1] [dbu $y1] [dbu $x2] [dbu $y2]
    set group [odb::dbGroup_create $region lane_$lane]
    foreach inst [$block getInsts] {
        if {[lane_of $inst] eq $lane} { $group addInst $inst }
    }
    set region_area [expr {($x2 - $x1) * floor(($y2 - $y1) / $row_h) * $row_h}]
    set region_total [expr {$region_total + $region_area}]
    set share [expr {100 * [dict get $lane_area $lane] / $region_area}]
    set padded_share [expr {100 * [dict get $lane_padded $lane] / $region_area}]
    puts $report [format "%-6d %6d %9.0f %9.0f %7.1f %7.1f  %.2f %.2f %.2f %.2f" $lane [dict get $lane_cells $lane] \
        [dict get $lane_area $lane] $region_area $share $padded_share $x1 $y1 $x2 $y2]
    if {$padded_share > 100.0} { lappend misfits "lane $lane needs [format %.1f $padded_share] percent of its region" }
}
set lanes_area [tcl::mathop::+ {*}[dict values $lane_area]]
set gap_area [expr {$bank_w * ($bank_a_y - $bank_b_y - $bank_h - 2 * $halo_y)}]
puts $report [format "%-6s %6d %9.0f %9.0f %7.1f %7s  planned %.0f percent" lanes \
    [tcl::mathop::+ {*}[dict values $lane_cells]] $lanes_area $region_total \
    [expr {100 * $lanes_area / $region_total}] "" [expr {100 * $lane_density}]]
puts $report [format "%-6s %6s %9.0f %9.0f %7.1f %7s  fitter cells over the gap between the banks" fitter "" \
    $fitter_area $gap_area [expr {100 * $fitter_area / $gap_area}] ""]

# ----------------------------------------------------------------------------
# Pins of release 1.1
# ----------------------------------------------------------------------------

puts $report ""
grade_step after_pins

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

puts $report ""
puts $report [format "%-32s %12.1f" "cell area, scan and ties, um2" $cell_area]
puts $report [format "%-32s %12.1f" "fitter area, um2" $fitter_area]
puts $report [format "%-32s %12.1f" "macro area, um2" $macro_area]
puts $report [format "%-32s %12.2f x %.2f" "die, um" $die_w $die_h]
puts $report [format "%-32s %12.2f x %.2f" "core, um" $core_w $core_h]
puts $report [format "%-32s %12.2f" "fitter gap, um" [expr {$bank_a_y - $bank_b_y - $bank_h}]]
puts $report [format "%-32s %12.1f" "utilization, percent" $utilization]

# The rows and tracks must be those of the 1.1 layout, and every lane must
# fit its region. The database is written only then, so that make runs the
# stage again.
write_def $::env(FLOW_DIR)/01_floorplan.def
set grid_faults {}
if {[grid_lines $::env(FLOW_DIR)/01_floorplan.def] ne [grid_lines $reference_def]} {
    lappend grid_faults "rows or tracks differ from release 1.1's"
}
puts $report [format "%-32s %12s" "rows and tracks as in 1.1" [expr {[llength $grid_faults] ? "no" : "yes"}]]
close $report
if {[llength $misfits] || [llength $grid_faults]} {
    error "floorplan: [join [concat $misfits $grid_faults] {; }]; see $::env(FLOW_DIR)/01_floorplan.rpt"
}

write_db $::env(FLOW_DIR)/01_floorplan.odb
