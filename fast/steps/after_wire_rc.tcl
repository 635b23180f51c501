# ============================================================================
# after_wire_rc.tcl  Faster grade: the technology LEF's via resistances
# ============================================================================

# Sourced by flow/setup.tcl after the platform's wire settings, which leave
# each via 0.002 ohm in the database. Extraction then reads 4 times less
# resistance over the block than sign-off's, which takes the technology LEF's
# 2.2 to 22 ohm a cut, and the views and the flow's slack miss sign-off's by
# up to 0.1 ns on the clock tree (specification, section 16.3). Every cut
# layer gets its LEF resistance back.
set lef_file [open $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef]
set lef_lines [split [read $lef_file] \n]
close $lef_file

set cut_layers 0
set layer ""
foreach line $lef_lines {
    if {[regexp {^\s*LAYER\s+(\S+)\s*$} $line -> name]} {
        set layer $name
        set cut 0
    } elseif {$layer ne "" && [regexp {^\s*TYPE\s+CUT\s*;} $line]} {
        set cut 1
    } elseif {$layer ne "" && $cut && [regexp {^\s*RESISTANCE\s+([0-9.]+)\s*;} $line -> ohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance $ohms
        incr cut_layers
        set layer ""
    } elseif {[regexp {^\s*END\s+(\S+)} $line -> name] && $name eq $layer} {
        set layer ""
    }
}
if {$cut_layers < 6} { error "via resistance: $cut_layers cut layers found in the technology LEF" }
puts "via resistance: $cut_layers cut layers set from the technology LEF"
