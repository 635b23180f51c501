# ============================================================================
# global_route.tcl  Global routing, antenna and timing repair
# ============================================================================

set stage_input $::env(FLOW_DIR)/07_cts.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set report_file $::env(FLOW_DIR)/08_global_route.rpt
set report [open $report_file w]

proc slack_table {title} {
    puts $::report $title
    foreach corner {slow fast} {
        puts $::report [format "  %-5s setup WNS %7.3f TNS %9.2f   hold WNS %7.3f TNS %9.2f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    flush $::report
}

# A full route, with its final congestion table and tightest area kept for
# the report. The table's last column is the overflow in tracks.
proc route {args} {
    with_output_to_variable text { global_route -verbose {*}$args }
    puts $text
    set ::route_lines {}
    set ::overflow -1
    set table 0
    foreach line [split $text \n] {
        if {[regexp {GRT-0096} $line]} { set table 1 }
        if {$table || [regexp {GRT-9011|GRT-0018} $line]} { lappend ::route_lines $line }
        if {$table && [regexp {^Total\s.*/\s*(\d+)\s*$} $line -> ::overflow]} { set table 0 }
    }
}

estimate_parasitics -placement
set ::clock_tree_built 1
source $::env(FLOW_SDC)
slack_table "before global route"

# ----------------------------------------------------------------------------
# Diodes at the inputs
# ----------------------------------------------------------------------------

# A long wire at the chip level can charge the gate behind an input pin,
# which the block's own antenna check never sees. Each input gets a diode
# beside the pin, so the chip needs no repair at the block's edge.
set diode_master [$db findMaster sg13g2_antennanp]
set diodes 0
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] in {POWER GROUND}} continue
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set box [$bterm getBBox]
    set name "[string map {[ _ ] {}} [$bterm getName]]_diode"
    set diode [odb::dbInst_create $block $diode_master $name]
    $diode setLocation [$box xMin] [$box yMin]
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr diodes
}
global_connect
detailed_placement
puts $report [format "\n%-36s %d" "input diodes" $diodes]

# ----------------------------------------------------------------------------
# Layers and capacity
# ----------------------------------------------------------------------------

# Signals route on Metal2 to Metal5, and Metal1 is left to the cell pins.
# Metal2 reaches every pin and is cut most, so that detailed routing finds
# room there. Metal4 and Metal5 keep some for the supply stacks under the
# TopMetal1 straps and over the SRAMs.
set metal2_cut 0.60
set metal3_cut 0.45
set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
set_global_routing_layer_adjustment Metal2 $metal2_cut
set_global_routing_layer_adjustment Metal3 $metal3_cut
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

set congestion_file $::env(FLOW_DIR)/08_congestion.rpt
route -allow_congestion -congestion_report_file $congestion_file
puts $report "\nfirst route"
puts $report "  [join $route_lines "\n  "]"
estimate_parasitics -global_routing
slack_table "\nafter global route"

# ----------------------------------------------------------------------------
# Timing repair on global routes
# ----------------------------------------------------------------------------

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.10
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
slack_table "after repair_timing"

# A grade's own steps once timing is repaired, ahead of the antenna repair
# and the last route
grade_step before_antennas

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------

# Diodes keep 10 percent below the ratios, because detailed routing moves
# wires between layers.
repair_antennas sg13g2_antennanp -ratio_margin 10
global_connect
set antenna_count [check_antennas -report_file $::env(FLOW_DIR)/08_antenna.rpt]
puts $report [format "\n%-36s %d" "antenna violations left" $antenna_count]

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

# The incremental routes report no congestion, so the design is routed once
# more from the start for the guides and the overflow that detailed routing
# gets. A last route that still overflows is repeated with the cuts on
# Metal2 and Metal3 eased by 0.05 at a time, down to 0.40 and 0.25. After
# the repairs, single tracks of overflow were seen at macro corners and, once
# the stores stood apart, in a pin channel where a clock leaf crosses the
# write path, each on an edge that still had free tracks.
route -allow_congestion -congestion_report_file $congestion_file
while {$overflow != 0 && $metal2_cut > 0.405} {
    set metal2_cut [expr {$metal2_cut - 0.05}]
    set metal3_cut [expr {$metal3_cut - 0.05}]
    set_global_routing_layer_adjustment Metal2 $metal2_cut
    set_global_routing_layer_adjustment Metal3 $metal3_cut
    route -allow_congestion -congestion_report_file $congestion_file
}
puts $report [format "\n%-36s %.2f, %.2f" "cuts on Metal2 and Metal3" $metal2_cut $metal3_cut]
estimate_parasitics -global_routing
slack_table "\nafter antenna repair and the last route"
puts $report "\nlast route"
puts $report "  [join $route_lines "\n  "]"
puts $report [format "%-36s %d" "overflow, tracks" $overflow]
check_placement -verbose

close $report
set ::clock_report_file $report_file
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
source [file join [file dirname [info script]] .. scripts sram_hold.tcl]

report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner slow -group_path_count 5 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

# A route that ends with overflow stops the flow before detailed routing.
if {$overflow != 0} {
    error "global route ends with an overflow of $overflow tracks; see $congestion_file"
}

write_db  $::env(FLOW_DIR)/08_global_route.odb
write_def $::env(FLOW_DIR)/08_global_route.def
