# ============================================================================
# power_estimate.tcl  Workload power of a placed database
# ============================================================================

set start_time [clock seconds]
set thread_count [expr {[info exists ::env(ESTIMATE_THREADS)] ? $::env(ESTIMATE_THREADS) : 4}]
set_thread_count $thread_count

# ----------------------------------------------------------------------------
# Typical corner
# ----------------------------------------------------------------------------

# Power is taken at the typical corner (1.20 V, 25 C), as sign-off takes
# it. The stage scripts load only the slow and fast corners, so the typical
# views are read here from the same folders.
set corner typ_1p20V_25C
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_liberty_dir $kit/sg13g2_stdcell/lib
if {[info exists ::env(CELL_LIBERTY_DIR)] && $::env(CELL_LIBERTY_DIR) ne ""} {
    set cell_liberty_dir $::env(CELL_LIBERTY_DIR)
}
set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
if {[info exists ::env(SRAM_MASTERS)] && $::env(SRAM_MASTERS) ne ""} {
    set sram_masters $::env(SRAM_MASTERS)
}

read_liberty $cell_liberty_dir/sg13g2_stdcell_$corner.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_$corner.lib
}

# ----------------------------------------------------------------------------
# Database, constraints and wires
# ----------------------------------------------------------------------------

set database $::env(ESTIMATE_DB)
read_db $database

# Functional mode holds scan enable and test mode low. Before the clock
# tree stage the clocks are ideal and no tree buffer exists yet.
set ::clock_tree_built $::env(ESTIMATE_CLOCK_TREE)
read_sdc $::env(ESTIMATE_SDC)

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(FLOW_GRADE_STEPS)] && $::env(FLOW_GRADE_STEPS) ne ""} {
    set wire_step [file join $::env(FLOW_GRADE_STEPS) after_wire_rc.tcl]
    if {[file exists $wire_step]} { source $wire_step }
}
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Activity names
# ----------------------------------------------------------------------------

# The dump names every bit by its RTL path, which is the netlist's name of
# a net where synthesis kept it. Register outputs are often renamed by
# buffering, so each register's Q pin is declared again under its instance,
# whose name is the RTL bit with a suffix after '$'. Pins of cells that the
# RTL places itself (clock gates, SRAM macros) are declared under their
# instance in the same way.
set registers [dict create]
foreach pin [all_registers -edge_triggered -output_pins] {
    set name [get_full_name $pin]
    set instance [string range $name 0 [string last / $name]-1]
    if {[get_name $pin] ne "Q" || [string first \$ $instance] < 0} continue
    dict lappend registers [lindex [split $instance \$] 0] $instance
}

set leaf_cells [dict create]
foreach cell [get_cells *] {
    dict set leaf_cells [get_full_name $cell] 1
}

set activity_in $::env(ESTIMATE_ACTIVITY)
set input [open $activity_in]
set header {}
while {[gets $input line] >= 0 && ![string match {$enddefinitions*} $line]} {
    lappend header $line
}
if {![string match {$enddefinitions*} $line]} { error "$activity_in: no \$enddefinitions" }

# The simulator leaves the bench's clk out of the dump after its first
# edges, so the clock ports and every name that shares their code are
# renamed out of reach. The clock definitions then give the free clocks.
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] { lappend clock_ports [get_full_name $source] }
}
set clock_codes {}
foreach line $header {
    if {[regexp {^\$var wire 1 (\S+) (\S+) \$end$} $line -> code name] && $name in $clock_ports} {
        lappend clock_codes $code
    }
}

set activity_file [file rootname $::env(ESTIMATE_REPORT)]_named_[pid].vcd
set output [open $activity_file w]
set instance_declarations {}
set named_registers 0
set named_cell_pins 0
set timescale ""
foreach line $header {
    if {[regexp {^\$timescale\s+(\S+)\s+\$end} $line -> timescale]} {
        puts $output $line
        continue
    }
    if {![regexp {^\$var wire 1 (\S+) \\?(\S+)(?: \[(\d+)\])? \$end$} $line -> code name index]} {
        puts $output $line
        continue
    }
    if {$code in $clock_codes} {
        puts $output "\$var wire 1 $code free_clock_[lsearch $clock_codes $code] \$end"
        continue
    }
    puts $output $line
    set bit [expr {$index eq "" ? $name : "$name\[$index\]"}]
    if {[dict exists $registers $bit]} {
        foreach instance [dict get $registers $bit] {
            lappend instance_declarations "\$scope module \\$instance \$end" "\$var wire 1 $code Q \$end" "\$upscope \$end"
            incr named_registers
        }
        continue
    }
    set split [string last . $name]
    set instance [string range $name 0 $split-1]
    if {$split > 0 && [dict exists $leaf_cells $instance]} {
        set port [string range $name $split+1 end]
        set reference [expr {$index eq "" ? $port : "$port \[$index\]"}]
        lappend instance_declarations "\$scope module \\$instance \$end" "\$var wire 1 $code $reference \$end" "\$upscope \$end"
        incr named_cell_pins
    }
}
if {$timescale eq ""} { error "$activity_in: no \$timescale before \$enddefinitions" }

# The declarations close the two scopes of the design, so the instance
# scopes are opened inside them again.
set scope_path [split $::env(ESTIMATE_SCOPE) /]
foreach level $scope_path { puts $output "\$scope module $level \$end" }
puts $output [join $instance_declarations \n]
foreach level $scope_path { puts $output "\$upscope \$end" }
puts $output "\$enddefinitions \$end"
fconfigure $input -translation binary
fconfigure $output -translation binary
fcopy $input $output
close $input
close $output

# ----------------------------------------------------------------------------
# Activity over the window
# ----------------------------------------------------------------------------

if {![regexp {^(1|10|100)(fs|ps|ns)$} $timescale -> scale unit]} { error "time scale $timescale is not understood" }
set unit_ns [expr {$scale * [dict get {fs 1e-6 ps 1e-3 ns 1.0} $unit]}]
set begin_ns $::env(ESTIMATE_BEGIN_NS)
set end_ns $::env(ESTIMATE_END_NS)
read_vcd -scope $::env(ESTIMATE_SCOPE) -nets \
    -begin_time [expr {round($begin_ns / $unit_ns)}] -end_time [expr {round($end_ns / $unit_ns)}] $activity_file
file delete $activity_file

# Register and SRAM outputs and ports that the dump misses would take the
# default activity, so the estimate stops below the floor. The clock ports
# must keep their clock definitions.
proc annotated {objects} {
    set count 0
    foreach object $objects {
        if {[lindex [get_property $object activity] 2] eq "vcd"} { incr count }
    }
    return $count
}

set register_outputs [all_registers -edge_triggered -output_pins]
set ports [lmap port [concat [all_inputs] [all_outputs]] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
}]
set register_count [llength $register_outputs]
set port_count [llength $ports]
set register_annotated [annotated $register_outputs]
set port_annotated [annotated $ports]
set fraction [expr {100.0 * ($register_annotated + $port_annotated) / max(1, $register_count + $port_count)}]
set floor $::env(ESTIMATE_FLOOR)

set clock_lines {}
foreach clock [all_clocks] {
    set period [get_property $clock period]
    foreach source [get_property $clock sources] {
        lassign [get_property $source activity] density duty origin
        set edges [expr {$density * $period * 1e-9}]
        lappend clock_lines [format "  %-22s %5.3f edges a period of %s, duty %5.3f, from the %s" \
            [get_full_name $source] $edges [get_name $clock] $duty $origin]
        if {$origin ne "clock" || abs($edges - 2.0) > 0.02} {
            lappend clock_faults "[get_full_name $source] has $edges edges a period of [get_name $clock] ($origin)"
        }
    }
}

# ----------------------------------------------------------------------------
# Power readings
# ----------------------------------------------------------------------------

proc watts {text key} {
    set pattern [format {"%s": \{[^\}]*"total": ([-0-9.e+]+)} $key]
    if {![regexp $pattern $text -> value]} { error "no $key in the power report" }
    return $value
}

proc instance_sum {cells} {
    if {![llength $cells]} { return 0.0 }
    with_output_to_variable text { report_power -instances $cells -format json -digits 6 }
    set sum 0.0
    foreach {- value} [regexp -all -inline {"total": ([-0-9.e+]+)} $text] { set sum [expr {$sum + $value}] }
    return $sum
}

# ----------------------------------------------------------------------------
# Zero-delay limit
# ----------------------------------------------------------------------------

# Without cell delays, as in the simulation that gave the register values,
# a gate output changes at most once a clk period. The propagation adds up
# the densities at the inputs of every XOR in the multipliers' trees and
# goes far beyond that, so each gate output above one transition a period
# is held there. Clock nets make two and are left out.
with_output_to_variable groups { report_power -format json -digits 6 }
set unlimited [watts $groups Total]

set fastest [tcl::mathfunc::min {*}[lmap clock [all_clocks] { get_property $clock period }]]
set limit [expr {1.0 / $fastest}]
set limited [dict create]
set limited_count 0
foreach pin [get_pins -filter "direction == output" *] {
    if {[llength [get_property $pin clocks]]} continue
    lassign [get_property $pin activity] density duty origin
    if {$origin eq "propagated" && $density * 1e-9 > $limit} {
        dict lappend limited [format %.2f $duty] $pin
        incr limited_count
    }
}
dict for {duty pins} $limited {
    set_power_activity -pins $pins -density $limit -duty $duty
}

# ----------------------------------------------------------------------------
# Power by group
# ----------------------------------------------------------------------------

with_output_to_variable groups { report_power -format json -digits 6 }
set total      [watts $groups Total]
set macros     [watts $groups Macro]
set clock_tree [watts $groups Clock]
set sequential [watts $groups Sequential]
set logic      [expr {[watts $groups Combinational] + [watts $groups Pad]}]

set gate_cells [get_cells -filter "ref_name =~ sg13g2_*lgcp*" *]
set gates [instance_sum $gate_cells]

set macro_cells [lsort -command {apply {{a b} { string compare [get_full_name $a] [get_full_name $b] }}} \
    [get_cells -filter "ref_name =~ RM_IHPSG13_*" *]]

# ----------------------------------------------------------------------------
# Report
# ----------------------------------------------------------------------------

set report [open $::env(ESTIMATE_REPORT) w]
puts $report "Workload power estimate"
puts $report ""
puts $report [format "%-22s %s" Database $database]
puts $report [format "%-22s %s" "Database SHA-256" [lindex [exec sha256sum $database] 0]]
puts $report [format "%-22s %s" "Activity" $activity_in]
puts $report [format "%-22s %.3f to %.3f ns (%.3f ns)" Window $begin_ns $end_ns [expr {$end_ns - $begin_ns}]]
puts $report [format "%-22s %s, %s" Corner $corner $cell_liberty_dir]
puts $report [format "%-22s %s" Parasitics "estimated from placement"]
puts $report [format "%-22s %s" Clocks [expr {$::clock_tree_built ? "propagated through the clock tree" : "ideal, no clock tree yet"}]]
puts $report ""
puts $report [format "%-36s %8s %8s %7s" "Pins annotated from the dump" Pins Of Percent]
puts $report [format "  %-34s %8d %8d %7.2f" "register and SRAM outputs" $register_annotated $register_count \
    [expr {100.0 * $register_annotated / max(1, $register_count)}]]
puts $report [format "  %-34s %8d %8d %7.2f" "ports" $port_annotated $port_count \
    [expr {100.0 * $port_annotated / max(1, $port_count)}]]
puts $report [format "  %-34s %8s %8s %7.2f  (floor %s)" "all of them" "" "" $fraction $floor]
puts $report [format "  %-34s %8d" "Q pins named under registers" $named_registers]
puts $report [format "  %-34s %8d" "pins named under RTL cells" $named_cell_pins]
puts $report ""
puts $report "Clock ports, which take their clock definitions"
puts $report [join $clock_lines \n]
puts $report ""
puts $report [format "%-36s %10s %8s" "Group" "mW" "Percent"]
foreach {label value} [list \
    "SRAM macros" $macros \
    "clock network" $clock_tree \
    "  clock gates" $gates \
    "  clock buffers" [expr {$clock_tree - $gates}] \
    "registers" $sequential \
    "other logic" $logic \
    "total" $total] {
    puts $report [format "  %-34s %10.3f %8.1f" $label [expr {$value * 1e3}] [expr {100.0 * $value / $total}]]
}
puts $report [format "  %-34s %10.3f" "total without the zero-delay limit" [expr {$unlimited * 1e3}]]
puts $report [format "  %-34s %10d" "gate outputs held at the limit" $limited_count]
puts $report ""
puts $report [format "%-36s %10s" "SRAM macro" "mW"]
foreach cell $macro_cells {
    puts $report [format "  %-34s %10.3f" [get_full_name $cell] [expr {[instance_sum $cell] * 1e3}]]
}
puts $report ""
puts $report [format "%-22s %d s on %d threads" "Run time" [expr {[clock seconds] - $start_time}] $thread_count]
close $report

set channel [open $::env(ESTIMATE_REPORT)]
puts [read $channel]
close $channel

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

if {[info exists clock_faults]} {
    puts "FAIL: [join $clock_faults {; }]"
    exit 1
}
if {$fraction < $floor} {
    puts [format "FAIL: %.2f%% of register, SRAM output and port pins are annotated, below the floor of %s%%" $fraction $floor]
    exit 1
}
puts [format "PASS: %.3f mW over the window, %.2f%% of register, SRAM output and port pins annotated" [expr {$total * 1e3}] $fraction]
