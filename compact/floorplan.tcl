# ============================================================================
# floorplan.tcl  Die, macros, pins and channels of the compact derivative
# ============================================================================

source [file join [file dirname [info script]] .. flow setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_DIR)/01_floorplan.rpt w]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }

# ----------------------------------------------------------------------------
# Macros by function
# ----------------------------------------------------------------------------

proc macros_of {pattern} {
    lsort [lmap inst [$::block getInsts] {
        if {![string match $pattern [[$inst getMaster] getName]]} continue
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
                    if {[string match RM_IHPSG13_2P_* [[$inst getMaster] getName]]} { return $inst }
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
set road_map [lindex [macros_of RM_IHPSG13_1P_512x32_*] 0]
set bank_a ""
set bank_b ""
foreach inst [macros_of RM_IHPSG13_1P_512x64_*] {
    if {[regexp {(?i)(const|bank)_?a\M} [$inst getName]]} { set bank_a $inst }
    if {[regexp {(?i)(const|bank)_?b\M} [$inst getName]]} { set bank_b $inst }
}
if {[llength [lsort -unique $stores]] != 5 || $road_map eq "" || $bank_a eq "" || $bank_b eq ""} {
    error "the eight SRAM macros were not all found"
}

# The edge of the unrotated master that holds most of its signal pins.
proc pin_edge {master} {
    set width  [$master getWidth]
    set height [$master getHeight]
    set count [dict create bottom 0 top 0 left 0 right 0]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {SIGNAL CLOCK}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
                set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
                set gaps [dict create bottom $y top [expr {$height - $y}] left $x right [expr {$width - $x}]]
                dict incr count [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
            }
        }
    }
    lindex [lsort -integer -decreasing -stride 2 -index 1 $count] 0
}

# Orientation that turns the pin edge of a macro towards south or north.
proc facing {inst side} {
    set edge [pin_edge [$inst getMaster]]
    if {$edge ni {bottom top}} { error "[$inst getName]: pins on the $edge edge do not suit a horizontal strip" }
    expr {($edge eq "bottom") == ($side eq "south") ? "R0" : "MX"}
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

# Each flip-flop counts at its scan twin's area and each tie load with its
# own tie cell, as the later stages will have them. The units of the east
# column are summed for its width.
set cell_area 0.0
set macro_area 0.0
set east_area 0.0
set lane_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regsub {^sg13g2_dfrbp} [$master getName] sg13g2_sdfrbp twin_name]} {
        set twin [$db findMaster $twin_name]
        set area [expr {[um [$twin getWidth]] * [um [$twin getHeight]]}]
    }
    if {[string match sg13g2_tie* [$master getName]]} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set area [expr {$area * max(1, [llength [[$iterm getNet] getITerms]] - 1)}]
            }
        }
    }
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^u_(road_warrior|track_output)\.} [$inst getName]]} {
        set east_area [expr {$east_area + $area}]
    }
    set lane [lane_of $inst]
    if {$lane ne ""} {
        dict incr lane_cells $lane
        set lane_area($lane) [expr {[info exists lane_area($lane)] ? $lane_area($lane) + $area : $area}]
    }
}

set store_w [um [[[lindex $stores 0] getMaster] getWidth]]
set store_h [um [[[lindex $stores 0] getMaster] getHeight]]
set bank_w  [um [[$bank_a getMaster] getWidth]]
set bank_h  [um [[$bank_a getMaster] getHeight]]
set map_h   [um [[$road_map getMaster] getHeight]]
set site_w 0.48
set row_h 3.78

# ----------------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------------

# The core stands 3.84 um inside the die at the sides and one row at top
# and bottom, so that the pins and their first wires clear the rows. The die
# is a 3:2 rectangle whose core holds the cells, at their scan area, and the
# macros at 53 percent.
set margin_x 3.84
set margin_y $row_h
proc die_height_for {core_area} {
    set b [expr {1.5 * 2 * $::margin_y + 2 * $::margin_x}]
    set c [expr {4 * $::margin_x * $::margin_y - $core_area}]
    expr {($b + sqrt($b ** 2 - 6.0 * $c)) / 3.0}
}
set derived_h [die_height_for [expr {($cell_area + $macro_area) / 0.53}]]

# The outline was frozen with the derivative's RTL (specification, section
# 18.2). A netlist that would need more than 56 percent of this core stops
# the flow.
set die_h 1364.75
set die_w [expr {1.5 * $die_h}]
if {[die_height_for [expr {($cell_area + $macro_area) / 0.56}]] > $die_h} {
    error "the netlist needs a die of [format %.2f $derived_h] um height at 53 percent, over the frozen $die_h um"
}

set core_llx $margin_x
set core_lly $margin_y
set core_urx [expr {$core_llx + floor(($die_w - 2 * $margin_x) / $site_w) * $site_w}]
set core_ury [expr {$core_lly + floor(($die_h - 2 * $margin_y) / $row_h) * $row_h}]
set core_w [expr {$core_urx - $core_llx}]
set core_h [expr {$core_ury - $core_lly}]

# ----------------------------------------------------------------------------
# Arrangement and its fit
# ----------------------------------------------------------------------------

# The 512x16 stores are 402.61 um wide, so a column of five with three pin
# channels of 80 um would need more height than this core has. They stand in
# two columns and three rows instead, every store facing south into a channel
# of its own row: H0 and H1 over channel A, H2 and H3 over channel B, H4 over
# channel C. Each channel carries the pins of two stores only, where those of
# release 1.1 carried four 32-bit ones. The two columns stand 20 um apart, so
# that wires can pass between the rows, and the slot east of H4 is logic.
set channel_min 80.0
set column_gap 20.0
set store_block_w [expr {2 * $store_w + $column_gap}]

# The fitter's six lanes sit between the two banks in two rows of three, each
# under the quarter of its bank that holds its constants, at 60 percent.
set lane_density 0.60
set lane_largest [tcl::mathfunc::max {*}[lmap lane [dict keys $lane_cells] { set lane_area($lane) }]]
set fitter_gap [expr {max(150.0, 2 * $lane_largest / ($bank_w / 4 * $lane_density) + 2 * $row_h)}]

# The east column holds the road warrior and the track output at half
# density over the core height. The generator column between the stores and
# the banks takes the rest of the width, at least 120 um, since the read data
# of all five stores and the road map's pass it.
set gap_min 60.0
set generator_min 120.0
set east_density 0.50

# Shortfalls of the arrangement in a core of the given size, or nothing.
proc shortfalls {width height} {
    set faults {}
    set needed_h [expr {max(3 * $::store_h + 3 * $::channel_min, \
        $::map_h + 2 * $::bank_h + $::fitter_gap + 2 * $::gap_min)}]
    if {$height < $needed_h} { lappend faults [format "height %.2f um, %.2f needed" $height $needed_h] }
    set east_w [expr {$::east_area / ($::east_density * $height)}]
    set needed_w [expr {$::store_block_w + $::generator_min + $::bank_w + $east_w}]
    if {$width < $needed_w} { lappend faults [format "width %.2f um, %.2f needed" $width $needed_w] }
    return $faults
}

# The arrangement must fit this core and the cores at both edges of the
# specification's die area band. FLOORPLAN_AREA_BAND replaces the band,
# to see the check fail.
set band {2770000 2826000}
if {[info exists ::env(FLOORPLAN_AREA_BAND)] && $::env(FLOORPLAN_AREA_BAND) ne ""} { set band $::env(FLOORPLAN_AREA_BAND) }
puts $report [format "%-24s %10s %10s %10s  %s" outline die_um2 core_w core_h fit]
set misfits 0
foreach {name area} [list frozen [expr {$die_w * $die_h}] "band low" [lindex $band 0] "band high" [lindex $band 1]] {
    set height [expr {sqrt($area / 1.5)}]
    set width  [expr {1.5 * $height - 2 * $margin_x}]
    set height [expr {$height - 2 * $margin_y}]
    set faults [shortfalls $width $height]
    puts $report [format "%-24s %10.0f %10.2f %10.2f  %s" $name $area $width $height \
        [expr {[llength $faults] ? [join $faults "; "] : "fits"}]]
    incr misfits [llength $faults]
}
if {$misfits} {
    close $report
    error "the store arrangement does not fit: see $::env(FLOW_DIR)/01_floorplan.rpt"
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
# Hit stores, west
# ----------------------------------------------------------------------------

proc place_sram {inst x y side} {
    set x [snap $x 0.01]
    set y [snap $y 0.01]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [facing $inst $side] -exact
    $inst setPlacementStatus LOCKED
    puts $::report [format "%-48s %-32s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

puts $report ""
puts $report [format "%-48s %-32s %9s %9s %s" instance master x_um y_um orientation]

# The whole spare height goes to the three channels.
set channel [expr {($core_h - 3 * $store_h) / 3}]
set west_x $core_llx
set east_x [expr {$core_llx + $store_w + $column_gap}]
set row_y [lmap row {1 2 3} { expr {$core_ury - $row * $store_h - ($row - 1) * $channel} }]
foreach inst $stores x [list $west_x $east_x $west_x $east_x $west_x] row {0 0 1 1 2} {
    place_sram $inst $x [lindex $row_y $row] south
}

# ----------------------------------------------------------------------------
# Road map and constant banks, middle column
# ----------------------------------------------------------------------------

# Bank A faces south and bank B north, so the read pins of both face the
# fitter between them and lane k lies under bits 16k to 16k+15 of its bank.
# The height left over is shared between the generator under the road map
# and the AXI4-Lite domain under bank B.
set east_w [expr {$east_area / ($east_density * $core_h)}]
set bank_x [snap [expr {$core_urx - $east_w - $bank_w}] $site_w]
set generator_w [expr {$bank_x - $core_llx - $store_block_w}]
set spare  [expr {$core_h - $map_h - 2 * $bank_h - $fitter_gap}]
set axi_gap [expr {floor($spare / 2 / $row_h) * $row_h}]
set bank_b_y [expr {$core_lly + $axi_gap}]
set bank_a_y [snap [expr {$bank_b_y + $bank_h + $fitter_gap}] $row_h]
place_sram $bank_b $bank_x $bank_b_y north
place_sram $bank_a $bank_x $bank_a_y south

# The road map sits at the north edge over the generator, its pins facing
# south, at the west end of the column next to the road input.
place_sram $road_map $bank_x [expr {$core_ury - $map_h}] south

# ----------------------------------------------------------------------------
# Rows and keep-outs
# ----------------------------------------------------------------------------

# Rows are cut 10 um from the sides of each macro, so that wires can turn
# round its corners, and one row from its top and bottom. The pin edge needs
# no more: the read data capture flip-flops belong at the pins.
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

proc read_pin_x {bank bit} {
    set box [[$bank findITerm "A_DOUT\[$bit\]"] getBBox]
    um [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Lanes 0 to 2 fill the upper half of the fitter gap under bank A, lanes 3
# to 5 the lower half over bank B, each between the midpoints to the slices
# of its neighbours. The regions let other cells in.
set middle_y [expr {($bank_b_y + $bank_h + $bank_a_y) / 2}]
set edges [list $bank_x]
foreach slice {0 1 2} {
    set last_bit [expr {16 * $slice + 15}]
    lappend edges [expr {([read_pin_x $bank_a $last_bit] + [read_pin_x $bank_a [expr {$last_bit + 1}]]) / 2}]
}
puts $report ""
puts $report [format "%-8s %7s %9s  %s" lane cells area_um2 "region x1 y1 x2 y2, um"]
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
    puts $report [format "%-8d %7d %9.0f  %.2f %.2f %.2f %.2f" $lane [dict get $lane_cells $lane] \
        $lane_area($lane) $x1 $y1 $x2 $y2]
}

# ----------------------------------------------------------------------------
# Pin order and layers of release 1.1
# ----------------------------------------------------------------------------

# The derivative's pins keep the edge, the order along it and the layer of
# each pin of release 1.1, whose abstract FLOW_PIN_REFERENCE names, so that
# the chip's wiring to the block keeps its order. Only the positions are
# this outline's.
set channel_file [open $::env(FLOW_PIN_REFERENCE)]
set reference_lines [split [read $channel_file] \n]
close $channel_file

set reference_pins {}
set pin ""
set layer ""
foreach line $reference_lines {
    set words [string map {; ""} $line]
    switch -- [lindex $words 0] {
        SIZE  { if {$pin eq ""} { lassign [list [lindex $words 1] [lindex $words 3]] reference_w reference_h } }
        PIN   { set pin [lindex $words 1]; set layer "" }
        USE   { if {[lindex $words 1] ni {SIGNAL CLOCK}} { set pin "" } }
        LAYER { set layer [lindex $words 1] }
        RECT {
            if {$pin eq "" || $layer eq ""} continue
            lassign [lrange $words 1 4] x1 y1 x2 y2
            set x [expr {($x1 + $x2) / 2.0}]
            set y [expr {($y1 + $y2) / 2.0}]
            set gaps [list west $x east [expr {$reference_w - $x}] south $y north [expr {$reference_h - $y}]]
            set edge [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
            dict set reference_pins $pin [list $edge [expr {$edge in {west east} ? $y : $x}] $layer]
            set pin ""
        }
    }
}
set signal_pins [llength [lmap bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set bterm
}]]
if {[dict size $reference_pins] != $signal_pins} {
    error "pin reference: [dict size $reference_pins] signal pins, $signal_pins expected"
}

# The pins of one edge in release 1.1's order, south to north or west to east.
proc edge_order {edge} {
    set pins {}
    dict for {name entry} $::reference_pins {
        if {[lindex $entry 0] eq $edge} { lappend pins [list $name [lindex $entry 1]] }
    }
    lmap pair [lsort -real -index 1 $pins] { lindex $pair 0 }
}

# Places one run of an edge, from its first pin to its last in the reference
# order, evenly between two points of that edge. Pins land on the die edge.
set placed {}
proc pin_run {edge first last low high} {
    set order [edge_order $edge]
    set start [lsearch -exact $order $first]
    set stop  [lsearch -exact $order $last]
    if {$start < 0 || $stop < $start} { error "pins: no run from $first to $last on the $edge edge" }
    set names [lrange $order $start $stop]
    set step [expr {($high - $low) / [llength $names]}]
    set index 0
    foreach name $names {
        set along [expr {$low + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $::die_w $along] }
            south { set location [list $along 0] }
            north { set location [list $along $::die_h] }
        }
        set layer [lindex [dict get $::reference_pins $name] 2]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        puts $::report [format "%-20s %-6s %-7s %9.2f" $name $edge $layer $along]
        if {[dict exists $::placed $name]} { error "pins: $name placed twice" }
        dict set ::placed $name $along
        incr index
    }
}

puts $report ""
puts $report [format "%-20s %-6s %-7s %9s" port edge layer at_um]

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Each hit stream enters the west edge in its store's channel, streams 0 and
# 2 in the upper half of channels A and B and streams 1 and 3 in the lower
# half, so that the input and write registers stay in the channel.
foreach layer {0 1 2 3 4} row {0 0 1 1 2} part {upper lower upper lower whole} {
    set top [lindex $row_y $row]
    set bottom [expr {$top - $channel}]
    switch $part {
        upper { set bottom [expr {$top - $channel / 2}] }
        lower { set top [expr {$top - $channel / 2}] }
    }
    pin_run west hit${layer}_valid hit${layer}_word\[22\] [expr {$bottom + 4}] [expr {$top - 4}]
}

# The road port enters the north edge over the road input registers, in the
# generator column west of the road map, since it has under 3 ns from pin to
# register.
pin_run north road_valid road_id\[8\] [expr {$bank_x - 80}] [expr {$bank_x - 20}]

# The track port leaves the east edge level with the fitter, whose results
# pass the road warrior on their way east.
pin_run east track_valid track_data\[63\] [expr {$bank_b_y + $bank_h}] $bank_a_y

# Chains 0 to 6 run up and down seven strips of the die from west to east,
# and chain 7 holds the AXI registers. The ports of a chain sit at the foot
# of its strip. Clocks, resets and test controls stand together at the foot
# between strips 3 and 4, where both clock trees start, and the AXI4-Lite
# pins east of them up to the east end of bank B. Chains 4 and 5 have their
# ports among the AXI pins, where release 1.1 has them.
set strip [expr {$die_w / 7}]
foreach chain {0 1 2 3 6} {
    set foot [expr {($chain + 0.5) * $strip}]
    pin_run south scan_in\[$chain\] scan_out\[$chain\] [expr {$foot - 5}] [expr {$foot + 5}]
}
set root [expr {4 * $strip}]
pin_run south scan_in\[7\] scan_out\[7\] [expr {$root - 30}] [expr {$root - 20}]
pin_run south rst_n scan_en [expr {$root - 12}] [expr {$root + 12}]
pin_run south axi_awaddr\[0\] axi_rvalid [expr {$root + 30}] [expr {$bank_x + $bank_w}]

# Every signal pin must have its place, in release 1.1's order on its edge.
foreach edge {west north east south} {
    set order [edge_order $edge]
    set along [lmap name $order {
        if {![dict exists $placed $name]} { error "pins: $name has no place" }
        dict get $placed $name
    }]
    if {$along ne [lsort -real $along]} { error "pins: the $edge edge is out of release 1.1's order" }
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

puts $report ""
puts $report [format "%-32s %12.1f" "cell area, scan and ties, um2" $cell_area]
puts $report [format "%-32s %12.1f" "east column area, um2" $east_area]
puts $report [format "%-32s %12.1f" "macro area, um2" $macro_area]
puts $report [format "%-32s %12.2f" "derived die height, um" $derived_h]
puts $report [format "%-32s %12.2f x %.2f" "die, um" $die_w $die_h]
puts $report [format "%-32s %12.0f" "die area, um2" [expr {$die_w * $die_h}]]
puts $report [format "%-32s %12.2f x %.2f" "core, um" $core_w $core_h]
puts $report [format "%-32s %12.2f" "pin channel, um" $channel]
puts $report [format "%-32s %12.2f" "generator column, um" $generator_w]
puts $report [format "%-32s %12.2f" "east column, um" [expr {$core_urx - $bank_x - $bank_w}]]
puts $report [format "%-32s %12.2f" "fitter gap, um" $fitter_gap]
puts $report [format "%-32s %12.1f" "utilization, percent" [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
close $report

write_db  $::env(FLOW_DIR)/01_floorplan.odb
write_def $::env(FLOW_DIR)/01_floorplan.def
