# ============================================================================
# sram_hold.tcl  Hold slack on the SRAM input pins
# ============================================================================
#
# Sourced by a layout stage once its design, constraints and parasitics are
# loaded, with ::clock_report_file naming the report to append to. Run alone,
# it reads SRAM_DB and, for a routed design, the SPEF files SPEF_SLOW and
# SPEF_FAST, and prints to stdout.

if {[info exists ::env(SRAM_DB)] && ![info exists ::clock_report_file]} {
    set stage_input $::env(SRAM_DB)
    source [file join [file dirname [info script]] .. flow setup.tcl]
    if {[info exists ::env(SPEF_SLOW)]} {
        read_spef -corner slow $::env(SPEF_SLOW)
        read_spef -corner fast $::env(SPEF_FAST)
    } else {
        estimate_parasitics -placement
    }
    set ::clock_tree_built 1
    source $::env(FLOW_SDC)
}

# Hold slacks of the timed input pins of one macro at one corner, worst first.
proc sram_hold_slacks {cell corner} {
    set inputs [lmap pin [get_pins -of_objects $cell] {
        expr {[get_property $pin direction] eq "input" && ![get_property $pin is_clock] ? $pin : [continue]}
    }]
    with_output_to_variable text {
        report_checks -path_delay min -scenes $corner -to $inputs -format end \
            -group_path_count 10000 -endpoint_path_count 1 -digits 4
    }
    set slacks {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+/\S+)\s.*\s(-?[0-9.]+)\s+\((MET|VIOLATED)\)} $line -> pin slack]} {
            lappend slacks [list $slack $pin]
        }
    }
    lsort -real -index 0 $slacks
}

set sram_hold_lines [list "" [format "%-36s %-5s %6s %10s %8s  %s" \
    "SRAM" corner pins worst_ns failing "worst pin"]]
set sram_hold_worst {slow 1e9 fast 1e9}
set sram_cells [lmap cell [get_cells *] {
    expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? $cell : [continue]}
}]
foreach cell $sram_cells {
    foreach corner {slow fast} {
        set slacks [sram_hold_slacks $cell $corner]
        if {![llength $slacks]} continue
        set failing [llength [lmap entry $slacks { expr {[lindex $entry 0] < 0 ? 1 : [continue]} }]]
        lassign [lindex $slacks 0] worst pin
        dict set sram_hold_worst $corner [expr {min([dict get $sram_hold_worst $corner], $worst)}]
        lappend sram_hold_lines [format "%-36s %-5s %6d %10.3f %8d  %s" [get_full_name $cell] $corner \
            [llength $slacks] $worst $failing [lindex [split $pin /] end]]
    }
}
foreach corner {slow fast} {
    lappend sram_hold_lines [format "SRAM input hold, worst at %-5s %7.3f ns" $corner [dict get $sram_hold_worst $corner]]
}

if {[info exists ::clock_report_file]} {
    set channel [open $::clock_report_file a]
    puts $channel [join $sram_hold_lines \n]
    close $channel
} else {
    puts [join $sram_hold_lines \n]
}
