# ============================================================================
# scan_replace.tcl  Scan flip-flops in place of plain ones
# ============================================================================

set stage_input $::env(FLOW_DIR)/01_floorplan.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set report [open $::env(FLOW_DIR)/02_scan_replace.rpt w]

# ----------------------------------------------------------------------------
# Scan twins from the Liberty
# ----------------------------------------------------------------------------

# Each plain flip-flop in use maps to the scan cell of the same name with an
# s in front. The twin must have every pin of the plain cell in the same
# direction, and a scan data input SCD and scan enable SCE besides.
proc lib_pins {cell_name} {
    set pins {}
    foreach pin [get_lib_pins -of_objects [lindex [get_lib_cells */$cell_name] 0]] {
        dict set pins [get_property $pin name] [get_property $pin direction]
    }
    return $pins
}

set twins {}
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^sg13g2_dfrbpq?_\d$} $name] || [dict exists $twins $name]} continue
    set twin_name [regsub {^sg13g2_} $name sg13g2_s]
    set plain [lib_pins $name]
    set scan  [lib_pins $twin_name]
    dict for {pin direction} $plain {
        if {![dict exists $scan $pin] || [dict get $scan $pin] ne $direction} {
            error "$twin_name lacks $direction pin $pin of $name"
        }
    }
    foreach {pin direction} {SCD input SCE input} {
        if {![dict exists $scan $pin] || [dict get $scan $pin] ne $direction} {
            error "$twin_name has no scan $direction $pin"
        }
    }
    dict set twins $name [$db findMaster $twin_name]
    puts $report "$name -> $twin_name"
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------

# The database cannot swap masters with more pins, so each flip-flop is made
# anew under its own name, joined to the same nets, and the old one removed.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![dict exists $twins $name]} continue

    set inst_name [$inst getName]
    $inst rename "${inst_name}_plain"
    set scan_flop [odb::dbInst_create $block [dict get $twins $name] $inst_name]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$scan_flop findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    if {[$inst getGroup] ne "NULL"} { [$inst getGroup] addInst $scan_flop }
    odb::dbInst_destroy $inst

    # The scan data input stays open until the chains are stitched.
    [$scan_flop findITerm SCE] connect $scan_enable
    incr swapped
}

# ----------------------------------------------------------------------------
# Clock gate test enables
# ----------------------------------------------------------------------------

# Inferred gates come with the test enable tied low. Every gate opens under
# scan_en, so the registers behind it shift.
set gates [lmap inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
    set inst
}]
set ties {}
foreach gate $gates {
    set test_enable [$gate findITerm SCE]
    set tie_net [$test_enable getNet]
    if {$tie_net eq $scan_enable} continue
    $test_enable disconnect
    $test_enable connect $scan_enable
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie [[lindex [$tie_net getITerms] 0] getInst]
        if {[string match sg13g2_tie* [[$tie getMaster] getName]]} { lappend ties $tie $tie_net }
    }
}
foreach {tie tie_net} $ties {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
}

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

set plain_left [llength [lmap inst [$block getInsts] {
    if {![regexp {^sg13g2_dfrbp} [[$inst getMaster] getName]]} continue
    set inst
}]]
puts $report [format "%-36s %6d" "flip-flops swapped" $swapped]
puts $report [format "%-36s %6d" "plain flip-flops left" $plain_left]
puts $report [format "%-36s %6d" "clock gates on scan_en" [llength $gates]]
puts $report [format "%-36s %6d" "tie cells freed" [expr {[llength $ties] / 2}]]
close $report
if {$plain_left} { error "$plain_left plain flip-flops are left" }

write_db  $::env(FLOW_DIR)/02_scan_replace.odb
write_def $::env(FLOW_DIR)/02_scan_replace.def
