# ============================================================================
# new_paths.tcl  Timing and wiring of the nets that release 1.4 changed
# ============================================================================
#
# Environment: FLOW_DIR (final database, its SPEF and used_spares.txt),
# FLOW_SDC (the mode's constraints), PATHS_MODE and PATHS_REPORT.

set flow_dir $::env(FLOW_DIR)
set stage_input $flow_dir/final.odb
source [file join [file dirname [info script]] .. flow setup.tcl]
read_spef -corner slow $flow_dir/final_slow.spef
read_spef -corner fast $flow_dir/final_fast.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set mode  $::env(PATHS_MODE)

# Pins whose paths are reported: the output of every used spare, and the
# data and scan inputs of the used flip-flop
set pins {}
set channel [open $flow_dir/used_spares.txt]
foreach line [split [read $channel] \n] {
    if {[string match "#*" $line] || [string trim $line] eq ""} continue
    set inst [$block findInst [lindex $line 0]]
    if {$inst eq "NULL"} { error "new_paths: no cell [lindex $line 0]" }
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal] || ([lindex $line 1] eq "sg13g2_sdfrbpq_1" && $pin in {D SCD})} {
            lappend pins [list [$inst getName] $pin [lrange $line 2 end]]
        }
    }
}
close $channel

proc slack_through {pin side corner} {
    set paths [find_timing_paths -through [get_pins $pin] -path_delay $side -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} { return [list "" "" ""] }
    set path [lindex $paths 0]
    list [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]]
}

set report [open $::env(PATHS_REPORT) w]
puts $report "mode $mode, extracted"
puts $report [format "%-22s %-4s %-8s %8s %8s %8s %8s  %s" "cell" "pin" "role" "setup" "setup" "hold" "hold" "worst setup path"]
puts $report [format "%-22s %-4s %-8s %8s %8s %8s %8s" "" "" "" "slow" "fast" "slow" "fast"]
foreach item $pins {
    lassign $item name pin role
    set full [string map {\[ \\\[ \] \\\]} $name]/$pin
    set row {}
    foreach {side corner} {max slow max fast min slow min fast} {
        lassign [slack_through $full $side $corner] slack start end
        lappend row $slack
        if {$side eq "max" && $corner eq "slow"} { set worst "$start -> $end" }
    }
    puts $report [format "%-22s %-4s %-8s %8s %8s %8s %8s  %s" $name $pin [lindex $role 0] {*}$row $worst]
}

# Wire of each net on a used spare
puts $report "\nnet wire lengths, um"
set nets {}
foreach item $pins {
    set inst [$block findInst [lindex $item 0]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set nets [$net getName] $net }
    }
}
set total 0.0
foreach name [lsort [dict keys $nets]] {
    set wire [[dict get $nets $name] getWire]
    set length [expr {$wire eq "NULL" ? 0.0 : [$wire getLength] / double($dbu)}]
    set total [expr {$total + $length}]
    puts $report [format "  %-48s %8.1f" $name $length]
}
puts $report [format "  %-48s %8.1f" "total" $total]
close $report
