# ============================================================================
# fanout_tree.tcl  Placed, buffered trees for the resets and scan enable
# ============================================================================
#
# Synthesis and repair buffer a net of many loads for the fanout limit alone,
# in the order of the netlist, not of the layout. In release 1.1 the core
# reset reached its 1,888 flip-flops through 17 levels after synthesis, and
# the repairs of the flow stretched the worst branch to 30 cells, a chain of
# single buffers across the block (runs/13_fast_baseline.rst); scan enable
# reached its 6,908 loads through 19 to 21 levels. This script replaces those
# buffers with a tree built from the placement: the loads are split by
# position into groups of at most eight, each group gets a buffer at its
# centre, and the buffers are grouped the same way, level by level, up to one
# buffer near the centre of the loads. A driver beside the source takes the
# signal to that buffer, an inverter where the old buffers inverted. The
# cells and nets of the tree are kept from repair.
#
# fanout_tree::reset SYNCHRONIZER rebuilds the tree behind the test bypass
# multiplexer of the synchronizer whose second stage is the instance
# SYNCHRONIZER; fanout_tree::port PORT the tree behind the buffer of an input
# port. Each returns a line for the report.

namespace eval fanout_tree {
    variable block  [ord::get_db_block]
    variable dbu    [$block getDbUnitsPerMicron]
    # The kit's Liberty allows a fanout of 8 on every pin.
    variable fanout 8
    # Cells by level: the leaves drive up to eight reset pins close by; the
    # levels above drive buffers up to a few hundred micrometres apart.
    variable leaf_master   sg13g2_buf_4
    variable branch_master sg13g2_buf_8
    variable root_master   sg13g2_buf_16
    variable invert_master sg13g2_inv_8
    variable buffering {^sg13g2_(buf|inv)_}
}

proc fanout_tree::master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} { error "fanout tree: no master $name" }
    return $master
}

proc fanout_tree::output_net {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getNet] }
    }
    return NULL
}

# The loads of a net, signal inputs only
proc fanout_tree::loads {net} {
    lmap iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set iterm
    }
}

# Centre of a pin's instance, dbu
proc fanout_tree::centre {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits items {iterm x y} into groups of at most fanout, by halving along the
# wider side of their spread with the group count shared in proportion.
proc fanout_tree::split {items groups} {
    if {$groups <= 1} { return [list $items] }
    set xs [lmap item $items { lindex $item 1 }]
    set ys [lmap item $items { lindex $item 2 }]
    set wide_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set wide_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$wide_x >= $wide_y ? 1 : 2}] $items]
    set first_groups [expr {$groups / 2}]
    set first_count [expr {round([llength $items] * double($first_groups) / $groups)}]
    concat [split [lrange $sorted 0 [expr {$first_count - 1}]] $first_groups] \
           [split [lrange $sorted $first_count end] [expr {$groups - $first_groups}]]
}

# A buffer at the centre of a group, driving the group's pins, legalized later
proc fanout_tree::add_buffer {master_name name group} {
    variable block
    set inst [odb::dbInst_create $block [master $master_name] $name]
    set net  [odb::dbNet_create $block ${name}_net]
    if {$inst eq "NULL" || $net eq "NULL"} { error "fanout tree: $name already exists" }
    set x 0
    set y 0
    foreach item $group {
        lassign $item iterm item_x item_y
        incr x $item_x
        incr y $item_y
        $iterm disconnect
        $iterm connect $net
    }
    set count [llength $group]
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    $inst setLocation [expr {$x / $count - $width / 2}] [expr {$y / $count - $height / 2}]
    $inst setPlacementStatus PLACED
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $net }
    }
    return [list [$inst findITerm A] {*}[centre [$inst findITerm A]]]
}

# The synchronizer's bypass multiplexer: the first mux2 behind the second
# stage, through buffers and inverters only. Its output is the root.
proc fanout_tree::reset {synchronizer} {
    variable block
    variable buffering
    set stage [$block findInst $synchronizer]
    if {$stage eq "NULL"} { error "fanout tree: no instance $synchronizer" }
    set bypass ""
    set nets [list [[$stage findITerm Q] getNet]]
    for {set step 0} {$step < 4 && $bypass eq ""} {incr step} {
        set next {}
        foreach net $nets {
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                set name [[$inst getMaster] getName]
                if {[string match sg13g2_mux2_* $name]} { set bypass $inst; break }
                if {[regexp $buffering $name]} { lappend next [output_net $inst] }
            }
            if {$bypass ne ""} break
        }
        set nets $next
    }
    if {$bypass eq ""} { error "fanout tree: no bypass multiplexer behind $synchronizer" }
    rebuild $synchronizer [output_net $bypass] $bypass
}

# The port's buffer, which the flow keeps at the pin. Its output is the root.
proc fanout_tree::port {port} {
    variable block
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} { error "fanout tree: no port $port" }
    set loads [loads [$bterm getNet]]
    if {[llength $loads] != 1 || ![[[lindex $loads 0] getInst] isDoNotTouch]} {
        error "fanout tree: $port drives no kept port buffer alone"
    }
    set buffer [[lindex $loads 0] getInst]
    rebuild $port [output_net $buffer] $buffer
}

proc fanout_tree::rebuild {name root_net source} {
    variable block
    variable fanout
    variable buffering

    # Old buffers and inverters, and the loads behind them with the number of
    # inversions on the way
    set old_cells {}
    set sinks {}
    set frontier [list $root_net 0]
    while {[llength $frontier]} {
        set next {}
        foreach {net parity} $frontier {
            foreach iterm [loads $net] {
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp $buffering $master] && ![$inst isDoNotTouch]} {
                    lappend old_cells $inst
                    lappend next [output_net $inst] [expr {$parity ^ [string match sg13g2_inv_* $master]}]
                } else {
                    lappend sinks [list $iterm $parity]
                }
            }
        }
        set frontier $next
    }
    set parities [lsort -unique [lmap sink $sinks { lindex $sink 1 }]]
    if {[llength $parities] != 1} { error "fanout tree: the loads of $name take both polarities" }
    if {[llength $sinks] <= $fanout} {
        return [format "%-36s %d loads, left as they are" $name [llength $sinks]]
    }

    # The loads leave the old cells, which go.
    set items [lmap sink $sinks {
        set iterm [lindex $sink 0]
        list $iterm {*}[centre $iterm]
    }]
    foreach item $items { [lindex $item 0] disconnect }
    set old_nets {}
    foreach inst $old_cells {
        set net [output_net $inst]
        if {$net ne "NULL"} { lappend old_nets $net }
        odb::dbInst_destroy $inst
    }
    foreach net [lsort -unique $old_nets] {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }

    # Levels, from the loads up to a single buffer
    set prefix "fanout_tree_[string map {. _ $ _ [ _ ] _} $name]"
    set level 0
    set buffers 0
    while {[llength $items] > 1} {
        set groups [expr {([llength $items] + $fanout - 1) / $fanout}]
        set master_name [expr {$level == 0 ? $::fanout_tree::leaf_master : $::fanout_tree::branch_master}]
        if {$groups == 1} { set master_name $::fanout_tree::root_master }
        set index 0
        set items [lmap group [split $items $groups] {
            incr buffers
            add_buffer $master_name ${prefix}_${level}_[incr index] $group
        }]
        incr level
    }

    # A driver beside the source takes the signal to the top buffer: an
    # inverter if the old cells inverted, else a buffer.
    set driver_master [expr {[lindex $parities 0] ? $::fanout_tree::invert_master : $::fanout_tree::branch_master}]
    set driver [add_buffer $driver_master ${prefix}_driver [list [lindex $items 0]]]
    set driver_inst [[lindex $driver 0] getInst]
    set box [$source getBBox]
    $driver_inst setLocation [$box xMax] [$box yMin]
    [lindex $driver 0] connect $root_net
    incr buffers

    # The tree is kept as built: repair would otherwise buffer its nets again
    # one by one, as it did in release 1.1. Every cell drives far below its
    # Liberty limit of 1.2 pF (buf_4) to 4.8 pF (buf_16).
    set kept 0
    foreach inst [$block getInsts] {
        if {![string match ${prefix}_* [$inst getName]]} continue
        $inst setDoNotTouch 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal]} { [$iterm getNet] setDoNotTouch 1 }
        }
        incr kept
    }
    if {$kept != $buffers} { error "fanout tree: $buffers cells built but $kept found" }
    return [format "%-36s %d loads, %d levels, %d cells replaced by %d" \
        $name [llength $sinks] $level [llength $old_cells] $buffers]
}
