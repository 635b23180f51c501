# ============================================================================
# check_flow.tcl  Constraint, macro and supply checks of a placed database
# ============================================================================
#
# Environment: CHECK_DATABASE (placed database), CHECK_SDC (constraints),
# CHECK_REPORT (file of findings).

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set findings 0
set report [open $::env(CHECK_REPORT) w]

proc finding {kind text} {
    puts $::report [format "%-14s %s" $kind $text]
    incr ::findings
}

# ----------------------------------------------------------------------------
# Design and libraries
# ----------------------------------------------------------------------------

read_db $::env(CHECK_DATABASE)
set block [ord::get_db_block]

read_liberty $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch $masters [$master getName]] < 0} {
        lappend masters [$master getName]
        read_liberty $kit/sg13g2_sram/lib/[$master getName]_slow_1p08V_125C.lib
    }
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# A name that matches nothing is only a warning of the timer, so every
# warning or error printed while the file is read counts.
with_output_to_variable sdc_messages { read_sdc $::env(CHECK_SDC) }
foreach line [split $sdc_messages \n] {
    if {[regexp {^\[(WARNING|ERROR) } $line]} { finding constraint $line }
}

with_output_to_variable setup_text { check_setup -unconstrained_endpoints -verbose }
set listed 0
foreach line [split $setup_text \n] {
    if {[regexp {^\s+(\S+)$} $line -> endpoint]} {
        finding unconstrained $endpoint
        incr listed
    }
}
if {!$listed && [regexp {There (is|are) (\d+) unconstrained} $setup_text -> verb count]} {
    finding unconstrained "$count endpoints"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed_boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {[$inst getPlacementStatus] in {NONE UNPLACED}} {
        finding macro "$name is not placed"
        continue
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        finding macro "$name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        finding macro "$name at ($x, $y) is off the manufacturing grid of $grid"
    }
    foreach {other other_box} $placed_boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            finding macro "$name overlaps $other"
        }
    }
    lappend placed_boxes $name $box
}
if {[llength $masters] == 0} { finding macro "the database holds no macro" }

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

# The pins are read as stored, without a global connect, so a cell made by a
# script after the grid shows here if its pins were never joined.
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set want [expr {$type eq "POWER" ? "VDD" : "VSS"}]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            finding supply "[$inst getName]/[[$iterm getMTerm] getName] is open"
        } elseif {[$net getName] ne $want || [$net getSigType] ne $type} {
            finding supply "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], not $want"
        }
    }
}

# Cells of a global placement stand off the rails, so the grid is checked
# as at the floorplan, for its own shapes and the macro pins.
foreach net_name {VDD VSS} {
    with_output_to_variable grid_text {
        set failed [catch { check_power_grid -net $net_name -floorplanning } message]
    }
    if {$failed} {
        set lines [lsearch -all -inline -regexp [split $grid_text \n] {ERROR|WARNING}]
        finding grid "$net_name: [expr {[llength $lines] ? [lindex $lines end] : $message}]"
    }
}

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts $report "check_flow: $findings findings in [file tail $::env(CHECK_DATABASE)] with [file tail $::env(CHECK_SDC)]"
close $report
if {$findings} { exit 1 }
