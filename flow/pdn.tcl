# ============================================================================
# pdn.tcl  Power grid of the zaratite block
# ============================================================================

set stage_input $::env(FLOW_DIR)/02_scan_replace.odb
source [file join [file dirname [info script]] setup.tcl]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Supply connections
# ----------------------------------------------------------------------------

# The SRAMs bring their periphery (VDD!) and array (VDDARRAY!) supplies out
# apart. Both join the one VDD of the block.
add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

# Metal1 rails along the rows, joined by via stacks straight to TopMetal1
# straps, which are the supply pins of the block. The estimated drop is far
# below a millivolt, so width and pitch are set by the Metal2 and Metal4
# tracks that the stacks take: two 3.2 um straps in 100 um, about 6 percent.
# TopMetal2 stays free for the chip.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1 -starts_with POWER
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 3.2 -pitch 100.0 -offset 25.0 \
    -spacing 46.8 -extend_to_boundary
add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ----------------------------------------------------------------------------
# SRAM grid
# ----------------------------------------------------------------------------

# The SRAM supply pins run upright on Metal4 over the whole macro, the
# periphery part of VDD! in its lowest 40 to 50 um. Metal5 straps cross them
# every 10 um, so each part meets at least one strap of each net, and rise to
# the TopMetal1 straps above.
define_pdn_grid -name sram -macro -cells {RM_IHPSG13_.*} -voltage_domains CORE \
    -grid_over_boundary -halo 2.0 -starts_with POWER
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -pitch 20.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

pdngen

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

set report [open $::env(FLOW_DIR)/03_pdn.rpt w]
foreach net {VDD VSS} {
    set status [catch {check_power_grid -net $net -floorplanning} message]
    puts $report [format "%-4s %s" $net [expr {$status ? "FAIL $message" : "connected"}]]
    if {$status} { error "grid of $net: $message" }
}

# Every SRAM supply pin must sit on its net.
set open_pins 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts $report "open supply pin [$inst getName]/[[$iterm getMTerm] getName]"
            incr open_pins
        }
    }
}
puts $report [format "%-28s %d" "open macro supply pins" $open_pins]
close $report
if {$open_pins} { error "$open_pins macro supply pins are open" }

write_db  $::env(FLOW_DIR)/03_pdn.odb
write_def $::env(FLOW_DIR)/03_pdn.def
