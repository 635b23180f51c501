# ============================================================================
# detail_route.tcl  Fillers, detailed routing and routed checks
# ============================================================================

set stage_input $::env(FLOW_DIR)/08_global_route.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set block [ord::get_db_block]
set report_file $::env(FLOW_DIR)/09_detail_route.rpt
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

# ----------------------------------------------------------------------------
# Fillers
# ----------------------------------------------------------------------------

# Plain fill cells only. The kit's decap cells break the Metal1 spacing rule
# M1.b next to some cells. Fillers go in before routing, so the router sees
# their rails.
filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set drc_file $::env(FLOW_DIR)/09_route_drc.rpt
detailed_route -output_drc $drc_file -verbose 1

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Each violation in the router's report starts with its type.
set violations 0
if {[file exists $drc_file]} {
    set channel [open $drc_file]
    set violations [regexp -all -line {^\s*violation type:} [read $channel]]
    close $channel
}
set antennas [check_antennas -report_file $::env(FLOW_DIR)/09_antenna.rpt]
puts $report [format "%-36s %d" "routing violations" $violations]
puts $report [format "%-36s %d" "antenna violations" $antennas]

write_db  $::env(FLOW_DIR)/09_detail_route.odb
write_def $::env(FLOW_DIR)/09_detail_route.def

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

extract_corners $::env(FLOW_DIR)/09_detail_route
set ::clock_tree_built 1
source $::env(FLOW_SDC)
slack_table "\nextracted"
close $report

set ::clock_report_file $report_file
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
source [file join [file dirname [info script]] .. scripts sram_hold.tcl]

report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -corner slow -group_path_count 2 -fields {fanout capacitance slew} >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner slow -group_path_count 5 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
