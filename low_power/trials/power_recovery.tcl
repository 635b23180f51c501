# ============================================================================
# power_recovery.tcl  Trial of release 1.5: sizing given back, not taken
# ============================================================================

# The step that make low-power-recovery-trial sources in place of
# low_power/steps/before_antennas.tcl, once timing is repaired on the global
# routes. It gives cells with setup slack to spare their smallest size,
# repairs the design again, and then runs the committed step. Run 31 judged
# it and left it out: 0.011 mW less while fitting for 0.27 ns of setup.

# ----------------------------------------------------------------------------
# Power recovery
# ----------------------------------------------------------------------------

# Cells above the smallest size go down to it where their output has
# setup slack to spare on the global routes. The bound keeps 0.8 ns over
# the 0.55 ns aim, because a per-cell check misses paths through several
# swapped cells: swapping at 0.3 ns over it left 0.263 ns of setup.
set recovery_aim   0.55
set recovery_bound [expr {$recovery_aim + 0.80}]
set masters_before [dict create {*}[concat {*}[lmap inst [$block getInsts] {
    list [$inst getName] [[$inst getMaster] getName]
}]]]

set candidates 0
set downsized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match clkbuf* $name] || [string match spare_* $name] || [$inst isDoNotTouch]} continue
    if {[string match sg13g2_slgcp* $master] || ![regexp {^(sg13g2_\w+)_(\d+)$} $master -> base drive]} continue
    set smallest [$db findMaster ${base}_1]
    if {$drive == 1 || $smallest eq "NULL"} continue
    set on_clock 0
    set slack 1e9
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        if {[$net getSigType] eq "CLOCK"} { set on_clock 1 }
        if {[$iterm isOutputSignal]} {
            set slack [tcl::mathfunc::min $slack [get_property [get_pins $name/[[$iterm getMTerm] getName]] slack_max]]
        }
    }
    if {$on_clock} continue
    incr candidates
    if {$slack < $recovery_bound} continue
    $inst swapMaster $smallest
    incr downsized
}

global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
if {[sta::worst_slack -max -corner slow] < $recovery_aim} {
    repair_timing -setup -setup_margin $recovery_aim
}
if {[sta::worst_slack -min -corner fast] < 0.095 || [sta::worst_slack -min -corner slow] < 0.095} {
    repair_timing -hold -hold_margin 0.10
}
global_connect
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

set resized 0
set added 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $masters_before $name]} {
        incr added
    } elseif {[dict get $masters_before $name] ne [[$inst getMaster] getName]} {
        incr resized
    }
}
puts $::report [format "\n%-36s %d of %d" "cells made smallest" $downsized $candidates]
puts $::report [format "%-36s %d resized, %d added" "power recovery" $resized $added]
slack_table "after power recovery"

source low_power/steps/before_antennas.tcl
