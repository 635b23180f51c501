# ============================================================================
# trace_chains.tcl  Scan chains of a layout database, in shift order
# ============================================================================
#
# Environment: CHAINS_DATABASE (database), CHAINS_LIST (one line a flip-flop:
# chain index and instance, as the scan stitch writes them).

read_db $::env(CHAINS_DATABASE)
set block [ord::get_db_block]

# Scan inputs of the loads of a net, through buffers, inverters and hold
# delay cells
proc scan_loads {net} {
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master - kind]} {
            set next [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            if {$next ne "NULL"} { lappend found {*}[scan_loads $next] }
        } elseif {[[$iterm getMTerm] getName] eq "SCD"} {
            lappend found $inst
        }
    }
    return $found
}

proc reaches_port {net port} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getName] eq $port} { return 1 }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} [[$inst getMaster] getName] - kind]} {
            set next [[$inst findITerm [expr {$kind eq "inv" ? "Y" : "X"}]] getNet]
            if {$next ne "NULL" && [reaches_port $next $port]} { return 1 }
        }
    }
    return 0
}

set list [open $::env(CHAINS_LIST) w]
for {set chain 0} {$chain < 8} {incr chain} {
    set port [$block findBTerm "scan_in\[$chain\]"]
    if {$port eq "NULL"} { error "trace_chains: no port scan_in\[$chain\]" }
    set net [$port getNet]
    set seen {}
    set length 0
    while {1} {
        set next [scan_loads $net]
        if {[llength $next] == 0} break
        if {[llength $next] > 1} { error "trace_chains: chain $chain forks after $length flip-flops" }
        set flop [lindex $next 0]
        if {[dict exists $seen [$flop getName]]} { error "trace_chains: chain $chain loops at [$flop getName]" }
        dict set seen [$flop getName] 1
        puts $list "$chain [$flop getName]"
        incr length
        set net [[$flop findITerm Q] getNet]
        if {$net eq "NULL"} { error "trace_chains: [$flop getName] drives nothing" }
    }
    if {![reaches_port $net "scan_out\[$chain\]"]} {
        error "trace_chains: chain $chain ends after $length flip-flops away from scan_out\[$chain\]"
    }
    puts "trace_chains: chain $chain, $length flip-flops"
}
close $list
