# ============================================================================
# detail_place.tcl  Repair and detailed placement before the clock tree
# ============================================================================

set stage_input $::env(FLOW_DIR)/05_scan_stitch.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set report_file $::env(FLOW_DIR)/06_detail_place.rpt
set report [open $report_file w]

proc slack_table {title} {
    puts $::report $title
    foreach corner {slow fast} {
        puts $::report [format "  %-5s setup WNS %7.3f TNS %9.2f   hold WNS %7.3f TNS %9.2f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
}

estimate_parasitics -placement
slack_table "after scan stitching"

# ----------------------------------------------------------------------------
# Ports and electrical repair
# ----------------------------------------------------------------------------

# Every port that switches gets a buffer of its own at the pin. The port
# buffers are kept through every later repair, which would otherwise take out
# a buffer in front of a reset synchronizer to gain setup.
buffer_ports -inputs -outputs
set port_buffers 0
foreach bterm [[ord::get_db_block] getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr port_buffers
        }
    }
}
puts $::report [format "%-36s %d" "port buffers kept" $port_buffers]

# A grade's own steps on the placed netlist, ahead of electrical repair
grade_step before_repair

# A tenth of each slew and load limit stays in hand for the routed wires.
repair_design -slew_margin 10 -cap_margin 10
global_connect
detailed_placement
estimate_parasitics -placement
slack_table "after repair_design"

# ----------------------------------------------------------------------------
# Setup repair
# ----------------------------------------------------------------------------

# Clocks are still ideal here and their uncertainty already holds the skew to
# come, so setup is repaired with a margin of 50 ps for the wires that the
# router will bend round the macros. Hold waits for the clock tree, which
# clocks the SRAMs about 0.8 ns early and so takes up most of their input
# hold on its own.
repair_timing -setup -setup_margin 0.05
global_connect
detailed_placement
check_placement -verbose
estimate_parasitics -placement
slack_table "after repair_timing"

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy]}]
set cell_area 0.0
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
    if {![$master isBlock]} { incr cells }
}
puts $report [format "\n%-28s %d" "standard cells" $cells]
puts $report [format "%-28s %.1f" "utilization, percent" [expr {100 * $cell_area / $core_area}]]

# scan_en reaches the test enable of every scan flip-flop and clock gate
# through a tree of buffers and inverters.
set test_enables 0
set other_loads 0
set widest 0
set levels 0
set frontier [list [[$block findBTerm scan_en] getNet]]
while {[llength $frontier]} {
    set next {}
    foreach net $frontier {
        set fanout 0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            incr fanout
            set inst [$iterm getInst]
            if {![regexp {^sg13g2_(buf|inv)} [[$inst getMaster] getName]]} {
                if {[[$iterm getMTerm] getName] eq "SCE"} { incr test_enables } else { incr other_loads }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} { lappend next [$output getNet] }
            }
        }
        set widest [expr {max($widest, $fanout)}]
    }
    set frontier $next
    incr levels
}
puts $report [format "%-28s %d test enables, %d other loads, %d levels, fanout at most %d" \
    "scan_en tree" $test_enables $other_loads $levels $widest]
close $report

report_checks -path_delay max -corner slow -group_path_count 10 -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 3 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file

write_db  $::env(FLOW_DIR)/06_detail_place.odb
write_def $::env(FLOW_DIR)/06_detail_place.def

# Functional mode as sign-off reads it, with test mode and scan enable held
# low, after the database is written.
set report [open $report_file a]
set_case_analysis 0 [get_ports {test_mode scan_en}]
slack_table "\nfunctional mode, test ports held low"

# Static drop of each rail at the slow corner, fed along the TopMetal1
# straps, with the timer's default activity and no clock tree yet.
puts $report "\nstatic drop estimate"
set_pdnsim_net_voltage -net VDD -voltage 1.08
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    with_output_to_variable drop_text { analyze_power_grid -net $net -corner slow -source_type STRAPS }
    foreach line [split $drop_text \n] {
        if {[regexp {Total power|Worstcase IR drop|Percentage drop} $line]} { puts $report "  $net $line" }
    }
}
close $report

# ----------------------------------------------------------------------------
# Congestion estimate
# ----------------------------------------------------------------------------

# A global route of the placed design, kept out of the database, with the
# same capacity cuts as the placer saw.
set_global_routing_layer_adjustment Metal2 0.50
set_global_routing_layer_adjustment Metal3 0.35
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
with_output_to_variable route_text { global_route -allow_congestion -verbose }
set report [open $report_file a]
puts $report "\nglobal route estimate"
set overflow "no overflow"
foreach line [split $route_text \n] {
    if {[regexp {GRT-9038} $line]} { set overflow $line }
    if {[regexp {GRT-9011|GRT-0018|^(Layer|Metal|Total|-)} $line]} { puts $report "  $line" }
}
puts $report "  last round: $overflow"
close $report
