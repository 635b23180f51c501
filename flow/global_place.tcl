# ============================================================================
# global_place.tcl  Timing and routability driven global placement
# ============================================================================

set stage_input $::env(FLOW_DIR)/03_pdn.odb
source [file join [file dirname [info script]] setup.tcl]

# ----------------------------------------------------------------------------
# Capture registers at the SRAM pins
# ----------------------------------------------------------------------------

# The read data of an SRAM leaves 6.6 ns after its clock at the slow corner,
# so the flip-flop that captures each read pin stands right at the pin: in
# the first two rows past the keep-out of the pin edge, even bits in the
# nearer row and odd bits in the next, centred on the pin. They stay fixed
# from here on, since repair would otherwise move them towards their loads.
set block [ord::get_db_block]
set core_y [[$block getCoreArea] yMin]
set row_h [[[lindex [$block getRows] 0] getSite] getHeight]
set halo_y $row_h

proc row_at {x y} {
    foreach row [$::block getRows] {
        set box [$row getBBox]
        if {[$box yMin] == $y && [$box xMin] <= $x && $x < [$box xMax]} { return $row }
    }
    return ""
}

set captured 0
foreach macro [$block getInsts] {
    if {![[$macro getMaster] isBlock]} continue
    set box [$macro getBBox]
    set read_pins [lmap iterm [$macro getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        set iterm
    }]
    if {![llength $read_pins]} continue
    set pin_y [[[lindex $read_pins 0] getBBox] yMin]
    if {$pin_y < ([$box yMin] + [$box yMax]) / 2} {
        set near [expr {$core_y + (([$box yMin] - $halo_y - $core_y) / $row_h - 1) * $row_h}]
        set rows [list $near [expr {$near - $row_h}]]
    } else {
        set near [expr {$core_y + (([$box yMax] + $halo_y - $core_y + $row_h - 1) / $row_h) * $row_h}]
        set rows [list $near [expr {$near + $row_h}]]
    }
    foreach iterm $read_pins {
        regexp {\[(\d+)\]} [[$iterm getMTerm] getName] -> bit
        foreach sink [[$iterm getNet] getITerms] {
            set flop [$sink getInst]
            if {$flop eq $macro || [$flop findITerm CLK] eq "NULL" || [[$sink getMTerm] getName] ne "D"} continue
            set pin_box [$iterm getBBox]
            set width [[$flop getMaster] getWidth]
            set y [lindex $rows [expr {$bit % 2}]]
            set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2 - $width / 2}]
            set row [row_at $x $y]
            if {$row eq ""} continue
            set site_w [[$row getSite] getWidth]
            set origin [[$row getBBox] xMin]
            $flop setOrient [$row getOrient]
            $flop setLocation [expr {$origin + (($x - $origin) / $site_w) * $site_w}] $y
            $flop setPlacementStatus FIRM
            incr captured
        }
    }
}
puts "capture registers fixed at SRAM pins: $captured"

# ----------------------------------------------------------------------------
# Routing estimate
# ----------------------------------------------------------------------------

# The congestion the placer sees keeps room for what the rough routes miss:
# most on Metal2, where every cell pin is reached, less on Metal3, and a
# little on Metal4 and Metal5 for the supply via stacks under TopMetal1.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

# The free core is about three times the cell area, so a local density of
# 0.6 keeps each unit compact near its macros and pins without crowding the
# channels. One site of padding on each side leaves room for pin access and
# the buffers that repair brings.
set_placement_padding -global -left 1 -right 1
global_placement -timing_driven -routability_driven -density 0.60 -pad_left 1 -pad_right 1

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

estimate_parasitics -placement
set report [open $::env(FLOW_DIR)/04_global_place.rpt w]
foreach corner {slow fast} {
    puts $report [format "%-6s setup WNS %8.3f TNS %10.3f  hold WNS %8.3f" $corner \
        [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
        [sta::worst_slack -min -corner $corner]]
}
close $report
report_checks -path_delay max -corner slow -group_path_count 5 -fields {fanout capacitance slew} \
    >> $::env(FLOW_DIR)/04_global_place.rpt

write_db  $::env(FLOW_DIR)/04_global_place.odb
write_def $::env(FLOW_DIR)/04_global_place.def
