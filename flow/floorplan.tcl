# ============================================================================
# floorplan.tcl  Die, macros, pins and channels of the zaratite block
# ============================================================================

source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report [open $::env(FLOW_DIR)/01_floorplan.rpt w]

proc um {value} { expr {$value / double($::dbu)} }
proc dbu {value} { expr {round($value * $::dbu)} }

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

set stores {}
foreach layer {0 1 2 3 4} {
    lappend stores [store_fed_by hit${layer}_word\[0\]]
}
set road_map [lindex [macros_of RM_IHPSG13_1P_512x32_c2_bm_bist] 0]

# The constant banks are told apart by their wrapper's name.
set bank_a ""
set bank_b ""
foreach inst [macros_of RM_IHPSG13_1P_512x64_c2_bm_bist] {
    if {[regexp {(?i)(const|bank)_?a\M} [$inst getName]]} { set bank_a $inst }
    if {[regexp {(?i)(const|bank)_?b\M} [$inst getName]]} { set bank_b $inst }
}
if {[llength $stores] != 5 || $road_map eq "" || $bank_a eq "" || $bank_b eq ""} {
    error "the eight SRAM macros were not all found"
}

# ----------------------------------------------------------------------------
# Orientation from the pins of each master
# ----------------------------------------------------------------------------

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
                set nearest [lindex [lsort -real -stride 2 -index 1 $gaps] 0]
                dict incr count $nearest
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
# Die size
# ----------------------------------------------------------------------------

# The lane of a cell of the fitter's lanes[k], or nothing.
proc lane_of {inst} {
    set name [string map {\\ {}} [$inst getName]]
    set prefix $::env(FITTER_PREFIX)
    if {[string first $prefix $name] != 0} { return "" }
    if {[regexp {^lanes\[(\d)\]\.} [string range $name [string length $prefix] end] -> lane]} { return $lane }
    return ""
}

# Cell area counts each flip-flop at its scan twin's area and each tie load
# with its own tie cell, as the later stages will have them.
set cell_area 0.0
set macro_area 0.0
set fitter_area 0.0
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
    if {[string match "$::env(FITTER_PREFIX)*" [$inst getName]]} {
        set fitter_area [expr {$fitter_area + $area}]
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

# The fitter's six lanes sit between the two banks in two rows of three,
# each under the slice of its bank that holds its constants, which is about
# a quarter of the bank wide. The gap between the banks holds two lanes at
# 60 percent, with a row of keep-out under each bank.
set lane_density 0.60
set lane_largest [tcl::mathfunc::max {*}[lmap lane [dict keys $lane_cells] { set lane_area($lane) }]]
set fitter_gap [expr {max(150.0, 2 * $lane_largest / ($bank_w / 4 * $lane_density) + 2 * $row_h)}]

# Smallest core that holds the arrangement: five stores and three pin
# channels of 80 um in the west column, the map, both banks, the fitter gap
# and room for the generator and the AXI registers in the middle column, and
# columns of at least 200 um on either side of the banks.
set channel_min 80.0
set gap_min 60.0
set side_min 200.0
# Back-to-back stores keep two rows apart, because their Metal2 and n-well
# edges break the spacing rules where they touch.
set back_gap [expr {2 * $row_h}]
set core_h_min [expr {max(5 * $store_h + 3 * $channel_min + 2 * $back_gap, $map_h + 2 * $bank_h + $fitter_gap + 2 * $gap_min)}]
set core_w_min [expr {$store_w + $bank_w + 2 * $side_min}]
set core_h_min [expr {max($core_h_min, $core_w_min / 1.5)}]

# The outline was frozen with the RTL: a 3:2 die whose core holds the frozen
# netlist's cells, at their scan area, and the macros at 53 percent. The
# core stands a row inside the die, so that the pins and their first wires
# clear the rows. A netlist that would need more than 56 percent of this
# core, or an arrangement that no longer fits, stops the flow.
set core_margin 3.84
set die_h 1510.74
set die_w [expr {1.5 * $die_h}]
set needed_area [expr {($cell_area + $macro_area) / 0.56}]
set needed_h [expr {(5 * $core_margin + sqrt($core_margin ** 2 + 6 * $needed_area)) / 3}]
if {$needed_h > $die_h || $core_h_min + 2 * $core_margin + $row_h > $die_h} {
    error "the netlist needs a die of [format %.2f $needed_h] um height, over the frozen $die_h um"
}

set core_llx $core_margin
set core_lly [expr {$row_h}]
set core_urx [expr {$core_llx + floor(($die_w - 2 * $core_margin) / $site_w) * $site_w}]
set core_ury [expr {$core_lly + floor(($die_h - 2 * $row_h) / $row_h) * $row_h}]
set core_w [expr {$core_urx - $core_llx}]
set core_h [expr {$core_ury - $core_lly}]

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
# Hit store column, west
# ----------------------------------------------------------------------------

proc snap {value step} { expr {round($value / $step) * $step} }

proc place_sram {inst x y side} {
    set x [snap $x 0.01]
    set y [snap $y 0.01]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation [facing $inst $side] -exact
    $inst setPlacementStatus LOCKED
    puts $::report [format "%-48s %-32s %9.2f %9.2f %s" [$inst getName] [[$inst getMaster] getName] $x $y [$inst getOrient]]
}

puts $report [format "%-48s %-32s %9s %9s %s" instance master x_um y_um orientation]

# Stores pair up around three pin channels (A, B and C from the north), the
# upper store of a pair facing south and the lower one north. The fifth
# store faces the channel at the south edge. Stores 1 and 2, and 3 and 4,
# stand back to back. The whole spare height goes to the channels.
set channel [expr {($core_h - 5 * $store_h - 2 * $back_gap) / 3}]
set store_x $core_llx
set store_y [list \
    [expr {$core_ury - $store_h}] \
    [expr {$core_lly + 2 * $channel + 3 * $store_h + 2 * $back_gap}] \
    [expr {$core_lly + 2 * $channel + 2 * $store_h + $back_gap}] \
    [expr {$core_lly + $channel + $store_h + $back_gap}] \
    [expr {$core_lly + $channel}]]
foreach inst $stores y $store_y side {south north south north south} {
    place_sram $inst $store_x $y $side
}

# ----------------------------------------------------------------------------
# Road map and constant banks, middle column
# ----------------------------------------------------------------------------

# The bank column stands midway between the store column and the east edge.
# Bank A faces south and bank B north, so the read pins of both face the
# fitter between them and lane k lies under bits 16k to 16k+15 of its bank.
set bank_x [snap [expr {$core_llx + $store_w + ($core_w - $store_w - $bank_w) / 2}] $site_w]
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

# A grade's own steps ahead of the tie repair
grade_step before_tie_fanout

# Each load of a tie cell gets its own, next to the macro pin that it holds.
repair_tie_fanout -separation 2 sg13g2_tielo/L_LO
repair_tie_fanout -separation 2 sg13g2_tiehi/L_HI

# ----------------------------------------------------------------------------
# Lane regions
# ----------------------------------------------------------------------------

# The x of a placed read data pin of a bank.
proc read_pin_x {bank bit} {
    set box [[$bank findITerm "A_DOUT\[$bit\]"] getBBox]
    um [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Lane k of a bank reaches from halfway to the slice before its own to
# halfway to the slice after it, the first lane from the bank's west edge.
# Lanes 0 to 2 fill the upper half of the fitter gap under bank A, lanes 3
# to 5 the lower half over bank B. The regions hold the lanes' own cells and
# let other cells in.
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
# Pins
# ----------------------------------------------------------------------------

proc ports {patterns} {
    set names {}
    foreach pattern $patterns {
        set matches {}
        foreach bterm [$::block getBTerms] {
            if {[string match $pattern [$bterm getName]]} { lappend matches [$bterm getName] }
        }
        lappend names {*}[lsort -dictionary $matches]
    }
    return $names
}

# Spreads the pins evenly between two points of one edge, in the order given,
# taking the layers in turn. Pins land on the die edge and on a free track.
proc pin_row {names edge low high layers} {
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
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        puts $::report [format "%-20s %-6s %-7s %9.2f" $name $edge $layer $along]
        incr index
    }
}

puts $report ""
puts $report [format "%-20s %-6s %-7s %9s" port edge layer at_um]

# Pins stand on Metal3 on the west and east edges, and on Metal2 and Metal4
# in turn on the north and south edges. Metal5 and the top metals belong to
# the grid.
set across_layers {Metal3}
set upright_layers {Metal2 Metal4}

# Each hit stream enters the west edge in the half of its store's channel
# next to that store, so that its input registers and write path stay in
# the channel.
set half [expr {$channel / 2}]
set stream_spans [list \
    [expr {[lindex $store_y 0] - $half}]    [lindex $store_y 0] \
    [expr {[lindex $store_y 1] + $store_h}] [expr {[lindex $store_y 0] - $half}] \
    [expr {[lindex $store_y 2] - $half}]    [lindex $store_y 2] \
    [expr {[lindex $store_y 3] + $store_h}] [expr {[lindex $store_y 2] - $half}] \
    $core_lly                               [lindex $store_y 4]]
foreach layer {0 1 2 3 4} {low high} $stream_spans {
    pin_row [ports [list hit${layer}_valid hit${layer}_ready hit${layer}_word*]] west \
        [expr {$low + 4}] [expr {$high - 4}] $across_layers
}

# The road port enters the north edge over the road input registers, in the
# column west of the road map, since it has under 3 ns from pin to register.
pin_row [ports {road_valid road_end road_ready road_id*}] north \
    [expr {$bank_x - 80}] [expr {$bank_x - 20}] $upright_layers

# The track port leaves the east edge level with the fitter, whose results
# pass the road warrior on their way east.
pin_row [ports {track_valid track_ready track_data*}] east \
    [expr {$bank_b_y + $bank_h}] $bank_a_y $across_layers

# Chains 0 to 6 run up and down seven strips of the die from west to east,
# so each pair of their scan ports sits at the foot of its strip.
set strip [expr {$die_w / 7}]
foreach chain {0 1 2 3 4 5 6} {
    set foot [expr {($chain + 0.5) * $strip}]
    pin_row [list scan_in\[$chain\] scan_out\[$chain\]] south \
        [expr {$foot - 5}] [expr {$foot + 5}] $upright_layers
}

# Clocks, resets and test controls stand together on the south edge between
# the feet of strips 3 and 4, where both clock trees start. Chain 7 of the
# AXI registers comes next to them, and AXI4-Lite to the east, under the AXI
# registers.
set root [expr {4 * $strip}]
pin_row [ports {rst_n clk aclk aresetn test_mode scan_en}] south \
    [expr {$root - 12}] [expr {$root + 12}] $upright_layers
pin_row {scan_in[7] scan_out[7]} south [expr {$root - 30}] [expr {$root - 20}] $upright_layers
pin_row [ports {axi_aw* axi_w* axi_b* axi_ar* axi_r*}] south \
    [expr {$root + 30}] [expr {$bank_x + $bank_w}] $upright_layers

# A grade's own steps once the pins stand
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
puts $report [format "%-32s %12.2f" "pin channel, um" $channel]
puts $report [format "%-32s %12.2f" "fitter gap, um" $fitter_gap]
puts $report [format "%-32s %12.1f" "utilization, percent" [expr {100 * ($cell_area + $macro_area) / ($core_w * $core_h)}]]
close $report

write_db  $::env(FLOW_DIR)/01_floorplan.odb
write_def $::env(FLOW_DIR)/01_floorplan.def
