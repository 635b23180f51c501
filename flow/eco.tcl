# ============================================================================
# eco.tcl  Timing ECO on the routed database
# ============================================================================

set stage_input $::env(FLOW_DIR)/09_detail_route.odb
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] parasitics.tcl]

set block [ord::get_db_block]
set report_file $::env(FLOW_DIR)/10_eco.rpt
set report [open $report_file w]
set scratch $::env(FLOW_DIR)/eco
file mkdir $scratch

proc slack_table {title} {
    puts $::report $title
    foreach corner {slow fast} {
        puts $::report [format "  %-5s setup WNS %7.3f TNS %9.2f   hold WNS %7.3f TNS %9.2f" $corner \
            [sta::worst_slack -max -corner $corner] [sta::total_negative_slack -max -corner $corner] \
            [sta::worst_slack -min -corner $corner] [sta::total_negative_slack -min -corner $corner]]
    }
    puts $::report [format "  limits: %d slew, %d capacitance, %d fanout" \
        [sta::max_slew_violation_count] [sta::max_capacitance_violation_count] [sta::max_fanout_violation_count]]
    flush $::report
}

# The block leaves the chip 50 ps of hold at each corner, for the flat
# timing at the top, whose wires and clock pins differ from the block's own.
set hold_target 0.05

proc misses {} {
    set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
        + [sta::max_fanout_violation_count]}]
    foreach corner {slow fast} {
        if {[sta::worst_slack -max -corner $corner] < 0} { incr count }
        if {[sta::worst_slack -min -corner $corner] < $::hold_target} { incr count }
    }
    return $count
}

# Net of every cell pin, and master and place of every cell.
proc connections {} {
    set found {}
    foreach inst [$::block getInsts] {
        set box [$inst getBBox]
        dict set found [$inst getName] [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL"} { dict set found "[$inst getName]/[[$iterm getMTerm] getName]" [$net getName] }
        }
    }
    return $found
}

extract_corners $scratch/before
set ::clock_tree_built 1
source $::env(FLOW_SDC)
slack_table "routed"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# A routed design without misses passes through unchanged.
if {[misses] == 0} {
    puts $report "\nnothing to repair"
} else {
    set before [connections]
    remove_fillers
    global_route -start_incremental

    # The parasitics are extracted as sign-off extracts them, so the hold
    # margin above the target covers only what the new wires add.
    repair_design -slew_margin 5 -cap_margin 5
    repair_timing -setup -setup_margin 0.0
    repair_timing -hold -hold_margin [expr {$hold_target + 0.03}]
    global_connect

    # Cells that kept their master and place are locked while the new and
    # resized ones are legalized, so that their wires stay.
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $before [$inst getName]]} continue
        set box [$inst getBBox]
        if {[dict get $before [$inst getName]] eq [list [[$inst getMaster] getName] [$box xMin] [$box yMin]]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }

    # Every net with a pin that changed net, master or place loses its wires
    # and is routed anew.
    set after [connections]
    set touched {}
    dict for {key value} $after {
        if {[dict exists $before $key] && [dict get $before $key] eq $value} continue
        if {[string first / $key] >= 0} {
            dict set touched $value 1
            if {[dict exists $before $key]} { dict set touched [dict get $before $key] 1 }
        } else {
            foreach iterm [[$block findInst $key] getITerms] {
                if {[$iterm getNet] ne "NULL"} { dict set touched [[$iterm getNet] getName] 1 }
            }
        }
    }
    set rewired 0
    foreach name [dict keys $touched] {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net isSpecial]} continue
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
            incr rewired
        }
    }
    puts $report [format "\n%-36s %d" "nets routed anew" $rewired]

    global_route -end_incremental
    detailed_route -output_drc $::env(FLOW_DIR)/10_route_drc.rpt -verbose 1
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose

    set violations 0
    if {[file exists $::env(FLOW_DIR)/10_route_drc.rpt]} {
        set channel [open $::env(FLOW_DIR)/10_route_drc.rpt]
        set violations [regexp -all -line {^\s*violation type:} [read $channel]]
        close $channel
    }
    puts $report [format "%-36s %d" "routing violations" $violations]
    puts $report [format "%-36s %d" "antenna violations" \
        [check_antennas -report_file $::env(FLOW_DIR)/10_antenna.rpt]]
}

write_db  $::env(FLOW_DIR)/10_eco.odb
write_def $::env(FLOW_DIR)/10_eco.def

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

extract_corners $scratch/after
slack_table "\nafter the ECO"
close $report

set ::clock_report_file $report_file
source [file join [file dirname [info script]] .. scripts clock_report.tcl]
source [file join [file dirname [info script]] .. scripts sram_hold.tcl]

report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner slow -group_path_count 5 -format end >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
