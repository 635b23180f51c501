# ============================================================================
# finish.tcl  Final database, netlist, parasitics and timing reports
# ============================================================================
#
# Run once without FINISH_MODE to write the final views, then once for each
# mode with FINISH_MODE and FLOW_SDC naming that mode and its constraints.

set flow_dir $::env(FLOW_DIR)

proc slack_table {channel title} {
    puts $channel $title
    foreach corner {slow fast} {
        puts $channel [format "  %-5s setup WNS %7.3f TNS %9.2f   hold WNS %7.3f TNS %9.2f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    puts $channel [format "  limits: %d slew, %d capacitance, %d fanout" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
}

if {![info exists ::env(FINISH_MODE)]} {

    # ------------------------------------------------------------------------
    # Final views
    # ------------------------------------------------------------------------

    set stage_input $flow_dir/10_eco.odb
    source [file join [file dirname [info script]] setup.tcl]
    source [file join [file dirname [info script]] parasitics.tcl]

    # The database and DEF are written ahead of the extraction, which drops
    # the router's patches. Fill cells carry no logic and stay out of the
    # netlist.
    write_db      $flow_dir/final.odb
    write_def     $flow_dir/final.def
    write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $flow_dir/final.v

    extract_corners $flow_dir/final
    set ::clock_tree_built 1
    source $::env(FLOW_SDC)

    set report_file $flow_dir/final.rpt
    set report [open $report_file w]
    slack_table $report "flow constraints, extracted"

    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set dbu  [$block getDbUnitsPerMicron]
    set cell_area 0.0
    set macro_area 0.0
    set cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
        if {[$master isBlock]} {
            set macro_area [expr {$macro_area + $area}]
        } elseif {![string match sg13g2_fill_* [$master getName]]} {
            set cell_area [expr {$cell_area + $area}]
            incr cells
        }
    }
    set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
    puts $report [format "\n%-28s %d" "standard cells, no fill" $cells]
    puts $report [format "%-28s %.0f" "cell area, um2" $cell_area]
    puts $report [format "%-28s %.1f" "utilization, percent" [expr {100 * ($cell_area + $macro_area) / $core_area}]]
    close $report

    set ::clock_report_file $report_file
    source [file join [file dirname [info script]] .. scripts clock_report.tcl]
    source [file join [file dirname [info script]] .. scripts sram_hold.tcl]

} else {

    # ------------------------------------------------------------------------
    # Timing of one mode at both corners
    # ------------------------------------------------------------------------

    set mode $::env(FINISH_MODE)
    set stage_input $flow_dir/final.odb
    source [file join [file dirname [info script]] setup.tcl]

    read_spef -corner slow $flow_dir/final_slow.spef
    read_spef -corner fast $flow_dir/final_fast.spef
    set ::clock_tree_built 1
    source $::env(FLOW_SDC)

    # The constraints as the timer resolved them on this layout, for the
    # chip's own timing of the block.
    write_sdc $flow_dir/final_$mode.sdc

    set report_file $flow_dir/final_$mode.rpt
    set report [open $report_file w]
    slack_table $report "mode $mode, extracted"
    close $report

    foreach corner {slow fast} {
        set report [open $report_file a]
        puts $report "\n$corner corner"
        close $report
        foreach side {max min} {
            report_checks -path_delay $side -corner $corner -group_path_count 10 -format end >> $report_file
        }
        report_checks -path_delay max -corner $corner -group_path_count 1 \
            -fields {fanout capacitance slew} >> $report_file
        report_checks -path_delay min -corner $corner -group_path_count 1 \
            -fields {fanout capacitance slew} >> $report_file
        report_check_types -corner $corner -max_slew -max_capacitance -max_fanout -violators >> $report_file
    }
}
