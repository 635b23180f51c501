# ============================================================================
# clock_report.tcl  Clock skew, insertion delay and SRAM lead
# ============================================================================
#
# Sourced by a layout stage once its design, constraints and parasitics are
# loaded, with ::clock_report_file naming the report to append to. Run alone,
# it reads CLOCK_DB and, for a routed design, the SPEF files SPEF_SLOW and
# SPEF_FAST, and prints to stdout.

if {[info exists ::env(CLOCK_DB)] && ![info exists ::clock_report_file]} {
    set stage_input $::env(CLOCK_DB)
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

namespace eval clock_report {
    variable corners {slow fast}

    # Mean of the early and late arrival of the rising edge at a clock pin.
    proc arrival {pin corner} {
        with_output_to_variable text { report_arrival -scene $corner -digits 5 $pin }
        if {![regexp {\^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} { return "" }
        expr {($early + $late) / 2.0}
    }

    # Clock pins of the rising-edge registers of a clock, by instance name.
    # Macros are no registers here.
    proc registers {clock} {
        set found {}
        foreach pin [all_registers -clock $clock -rise_clock $clock -edge_triggered -clock_pins] {
            set cell [get_cells -of_objects $pin]
            if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
            dict set found [get_full_name $cell] $pin
        }
        return $found
    }

    # Registers that a port reaches, or that drive a port, through logic.
    # The clock, reset and test control ports carry no budget and are left out.
    proc port_registers {} {
        set registers {}
        foreach cell [all_registers -edge_triggered] { dict set registers [get_full_name $cell] 1 }
        set skip {clk aclk rst_n aresetn scan_en test_mode}
        set found {}
        foreach {direction ports onward} {input all_inputs output output all_outputs input} {
            set frontier {}
            foreach port [$ports] {
                if {[get_full_name $port] ni $skip} { lappend frontier [get_nets [get_full_name $port]] }
            }
            set seen {}
            for {set depth 0} {$depth < 40 && [llength $frontier]} {incr depth} {
                set next {}
                foreach net $frontier {
                    foreach pin [get_pins -of_objects $net -filter "direction == $direction"] {
                        set cell [get_cells -of_objects $pin]
                        set name [get_full_name $cell]
                        if {[dict exists $registers $name]} {
                            dict set found $name 1
                            continue
                        }
                        if {[dict exists $seen $name] || [[[sta::sta_to_db_inst $cell] getMaster] isBlock]} continue
                        dict set seen $name 1
                        foreach other [get_pins -of_objects $cell -filter "direction == $onward"] {
                            set other_net [get_nets -quiet -of_objects $other]
                            if {[llength $other_net]} { lappend next $other_net }
                        }
                    }
                }
                set frontier $next
            }
        }
        dict keys $found
    }

    proc macros {} {
        lmap cell [get_cells *] { expr {[[[sta::sta_to_db_inst $cell] getMaster] isBlock] ? $cell : [continue]} }
    }

    proc mean {values} { expr {[tcl::mathop::+ {*}$values] / double([llength $values])} }
}

# ----------------------------------------------------------------------------
# Registers
# ----------------------------------------------------------------------------

set clock_report_lines {}
lappend clock_report_lines "" [format "%-5s %-5s %9s %9s %9s %9s %9s %9s %11s" \
    clock corner registers min_ns mean_ns max_ns skew_ns port_regs port_off_ns]

set clock_report_ports [clock_report::port_registers]
set clock_report_mean {}
foreach clock_name {clk aclk} {
    set pins [clock_report::registers $clock_name]
    foreach corner $clock_report::corners {
        set times {}
        dict for {name pin} $pins {
            set time [clock_report::arrival $pin $corner]
            if {$time ne ""} { dict set times $name $time }
        }
        set values [dict values $times]
        set average [clock_report::mean $values]
        dict set clock_report_mean $clock_name $corner $average
        set port_count 0
        set port_offset 0.0
        foreach name $clock_report_ports {
            if {![dict exists $times $name]} continue
            incr port_count
            set port_offset [expr {max($port_offset, abs([dict get $times $name] - $average))}]
        }
        set low  [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        lappend clock_report_lines [format "%-5s %-5s %9d %9.3f %9.3f %9.3f %9.3f %9d %11.3f" \
            $clock_name $corner [llength $values] $low $average $high [expr {$high - $low}] \
            $port_count $port_offset]
    }
}

# ----------------------------------------------------------------------------
# SRAM lead
# ----------------------------------------------------------------------------

lappend clock_report_lines "" [format "%-48s %9s %9s %9s %9s" \
    "SRAM clock pin" slow_ns fast_ns lead_slow lead_fast]
set clock_report_leads {slow {} fast {}}
foreach pin [get_pins -of_objects [clock_report::macros]] {
    if {![get_property $pin is_clock] || [get_property $pin direction] ne "input"} continue
    set times [lmap corner $clock_report::corners { clock_report::arrival $pin $corner }]
    if {"" in $times} continue
    set leads [lmap corner $clock_report::corners time $times {
        expr {[dict get $clock_report_mean clk $corner] - $time}
    }]
    foreach corner $clock_report::corners lead $leads { dict lappend clock_report_leads $corner $lead }
    lappend clock_report_lines [format "%-48s %9.3f %9.3f %9.3f %9.3f" [get_full_name $pin] {*}$times {*}$leads]
}
foreach corner $clock_report::corners {
    set leads [dict get $clock_report_leads $corner]
    if {![llength $leads]} continue
    lappend clock_report_lines [format "SRAM lead at %-5s %6.3f to %6.3f ns, mean %6.3f ns" $corner \
        [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads] [clock_report::mean $leads]]
}

if {[info exists ::clock_report_file]} {
    set channel [open $::clock_report_file a]
    puts $channel [join $clock_report_lines \n]
    close $channel
} else {
    puts [join $clock_report_lines \n]
}
