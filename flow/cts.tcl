# ============================================================================
# cts.tcl  Clock trees, SRAM clock branch and timing repair
# ============================================================================

set stage_input $::env(FLOW_DIR)/06_detail_place.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set report_file $::env(FLOW_DIR)/07_cts.rpt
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

# Mean of the early and late arrival of the rising clock edge at a pin.
proc arrival {pin corner} {
    with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
    if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no clock arrives at [get_full_name $pin]"
    }
    expr {($early + $late) / 2.0}
}

proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }

# ----------------------------------------------------------------------------
# Lane regions
# ----------------------------------------------------------------------------

# The lane regions have placed the fitter's lanes and are dropped here. With
# them in force, the tree builder and the repairs kept every cell outside
# the lane groups out of them, so leaf buffers of lane registers landed
# 200 um away across a constant bank and the skew rose to 0.6 ns.
foreach region [$block getRegions] {
    foreach group [$region getGroups] {
        odb::dbGroup_destroy $group
    }
    odb::dbRegion_destroy $region
}

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The SRAM clock pins leave the core clock net before the tree is built, so
# that the tree builder balances the registers alone. They return on a
# branch of their own near the root.
set clock_port_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clock_port_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins $iterm
    }
}
foreach iterm $sram_clock_pins {
    $iterm disconnect
}
puts $report [format "%-36s %d" "SRAM clock pins" [llength $sram_clock_pins]]

# ----------------------------------------------------------------------------
# Register trees
# ----------------------------------------------------------------------------

# The kit's Liberty allows a fanout of 8, on clock nets too, so no cell of the
# tree drives more than 8 pins. The root gets no buffer distance. With one of
# 100 or 200 um the trunk became a chain of over twenty cells and the latency
# doubled to 3.3 ns.
set tree_cells {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set_cts_config -buf_list $tree_cells -root_buf sg13g2_buf_16 -sink_clustering_size 8
clock_tree_synthesis
set ::clock_tree_built 1
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM branch
# ----------------------------------------------------------------------------

# A root buffer at the clock pin drives the SRAM clock pins through a small
# tree of their own.
set port_box [[$block findBTerm clk] getBBox]
set sram_root [odb::dbInst_create $block [$db findMaster sg13g2_buf_16] clk_sram_root]
$sram_root setLocation [$port_box xMin] [expr {[$port_box yMax] + round(8 * $dbu)}]
$sram_root setPlacementStatus PLACED
set sram_net [odb::dbNet_create $block clk_sram]
$sram_net setSigType CLOCK
[$sram_root findITerm A] connect $clock_port_net
[$sram_root findITerm X] connect $sram_net
foreach iterm $sram_clock_pins {
    $iterm connect $sram_net
}
global_connect
detailed_placement

clock_tree_synthesis -clk_nets clk_sram
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# SRAM lead
# ----------------------------------------------------------------------------

# The SRAMs need 0.89 to 1.06 ns of input hold at the slow corner, against
# about 0.35 ns of flip-flop clock-to-output. Their clock therefore arrives
# 0.8 ns ahead of the mean register arrival there. The lead is set with
# delay cells behind the root of whichever side arrives too early.
set sram_lead      0.80
set lead_tolerance 0.08
set sram_pins [lmap iterm $sram_clock_pins {
    get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}]

proc lead {corner} {
    set sram [mean [lmap pin $::sram_pins { arrival $pin $corner }]]
    expr {[mean_clock_arrival clk $corner] - $sram}
}

# Delay cells go in one at a time ahead of a root pin, each of the size that
# leaves the smallest shortfall without passing the aim by more than half
# the tolerance, until the shortfall is within it. The shortfall is measured
# at the registers and SRAMs, since a delay cell also slows the edge into the
# root buffer behind it.
proc delay_root {root_pin shortfall} {
    set count 0
    while {$count < 16 && [eval $shortfall] > $::lead_tolerance / 2} {
        set name [get_full_name [get_cells -of_objects $root_pin]]_delay
        set added [sta::sta_to_db_inst [insert_buffer -buffer_cell sg13g2_dlygate4sd3_1 \
            -load_pins [list $root_pin] -buffer_name $name -net_name ${name}_net]]
        set best {}
        foreach cell {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd1_1 sg13g2_buf_2} {
            $added swapMaster [$::db findMaster $cell]
            estimate_parasitics -placement
            set left [eval $shortfall]
            set score [expr {abs($left) + ($left < -$::lead_tolerance / 2 ? 10 : 0)}]
            if {![llength $best] || $score < [lindex $best 0]} { set best [list $score $cell] }
        }
        $added swapMaster [$::db findMaster [lindex $best 1]]
        estimate_parasitics -placement
        puts [format "delay cell %s %s, shortfall left %.3f ns" [$added getName] [lindex $best 1] [eval $shortfall]]
        incr count
    }
    return $count
}

set lead_before [lead slow]
foreach iterm [$clock_port_net getITerms] {
    if {[$iterm getInst] ne $sram_root} {
        set register_root [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
}
if {$lead_before > $sram_lead + $lead_tolerance} {
    set added [delay_root [get_pins clk_sram_root/A] { expr {[lead slow] - $::sram_lead} }]
    puts $report [format "%-36s %d" "delay cells ahead of the SRAM branch" $added]
} elseif {$lead_before < $sram_lead - $lead_tolerance} {
    set added [delay_root $register_root { expr {$::sram_lead - [lead slow]} }]
    puts $report [format "%-36s %d" "delay cells ahead of the register tree" $added]
}
detailed_placement
estimate_parasitics -placement
puts $report [format "%-36s %6.3f ns before, %6.3f ns after" "SRAM lead, slow corner" $lead_before [lead slow]]

# ----------------------------------------------------------------------------
# aclk aligned with clk
# ----------------------------------------------------------------------------

# aclk and clk rise together at the pins and are timed as one synchronous
# pair. The smaller aclk tree is delayed at its root to the mean arrival of
# clk, so that the crossings see no skew from the trees.
set aclk_root_iterm [lindex [[[$block findBTerm aclk] getNet] getITerms] 0]
set aclk_root [get_pins "[[$aclk_root_iterm getInst] getName]/[[$aclk_root_iterm getMTerm] getName]"]
set aclk_gap { expr {[mean_clock_arrival clk slow] - [mean_clock_arrival aclk slow]} }
if {[eval $aclk_gap] > $lead_tolerance} {
    set added [delay_root $aclk_root $aclk_gap]
    puts $report [format "%-36s %d" "delay cells ahead of the aclk tree" $added]
}
detailed_placement
estimate_parasitics -placement
foreach corner {slow fast} {
    puts $report [format "%-36s %6.3f ns, aclk %6.3f ns" "mean arrival $corner, clk" \
        [mean_clock_arrival clk $corner] [mean_clock_arrival aclk $corner]]
}

# ----------------------------------------------------------------------------
# Constraints behind the tree
# ----------------------------------------------------------------------------

# Port budgets count from the mean register arrival, so the SDC is read
# again once the tree stands.
source $::env(FLOW_SDC)
estimate_parasitics -placement
slack_table "\nafter the clock trees"

# A grade's own steps on the built tree, ahead of timing repair
grade_step before_timing_repair

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------

# Setup keeps 0.1 ns for the routes to come. Hold is repaired at both
# corners with 0.1 ns in hand, which the SRAM inputs need after routing.
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0.10
repair_timing -hold -hold_margin 0.10
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_table "after repair_timing"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

close $report
set ::clock_report_file $report_file
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
source [file join [file dirname [info script]] .. scripts sram_hold.tcl]

report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner slow -group_path_count 5 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

write_db  $::env(FLOW_DIR)/07_cts.odb
write_def $::env(FLOW_DIR)/07_cts.def
