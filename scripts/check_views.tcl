# ============================================================================
# check_views.tcl  Hand-off abstract and Liberty read back as cells
# ============================================================================

set corner   $::env(VIEWS_CORNER)
set lef_file $::env(VIEWS_LEF)
set lib_file $::env(VIEWS_LIB)
set work_dir $::env(VIEWS_WORK)
file mkdir $work_dir
set report [open $work_dir/check_$corner.rpt w]
set findings {}

proc finding {kind text} {
    lappend ::findings [format "%-10s FAIL  %s" $kind $text]
}

# ----------------------------------------------------------------------------
# Ports and edges as specified
# ----------------------------------------------------------------------------

# Lines of one numbered section of a document, up to the next heading
proc section_lines {path title} {
    set channel [open $path]
    set lines [split [read $channel] \n]
    close $channel
    set start [lsearch -regexp $lines "^\[0-9.\]+ $title\$"]
    if {$start < 0} { return {} }
    set found {}
    foreach line [lrange $lines [expr {$start + 2}] end] {
        if {[regexp {^[0-9]+(\.[0-9]+)* [A-Z]} $line]} break
        lappend found $line
    }
    return $found
}

# The interface's port table names every port. L in a name stands for the
# five hit streams.
set expected {}
foreach line [section_lines doc/interface.rst Ports] {
    if {![regexp {^``(\w+?)(?:\[(\d+):(\d+)\])?``\s+(in|out)\s+(\d+)\s} $line -> name msb lsb direction width]} continue
    if {($msb eq "" && $width != 1) || ($msb ne "" && $width != $msb - $lsb + 1)} {
        finding ports "$name has width $width in the port table"
    }
    set streams [expr {[string match *L_* $name] ? {0 1 2 3 4} : {""}}]
    foreach stream $streams {
        set base [string map [list L_ ${stream}_] $name]
        if {$msb eq ""} {
            dict set expected $base $direction
        } else {
            for {set bit $lsb} {$bit <= $msb} {incr bit} { dict set expected $base\[$bit\] $direction }
        }
    }
}
if {[dict size $expected] == 0} { finding ports "no port read from the port table of doc/interface.rst" }

# The specification's placement section gives the pin count of each edge.
set edge_count {}
foreach line [section_lines doc/specification.rst Placement] {
    if {[regexp {^(West|North|East|South)\s.*\s(\d+)\s*$} $line -> edge count]} {
        if {[dict exists $edge_count [string tolower $edge]]} { finding pins "two pin counts for the $edge edge" }
        dict set edge_count [string tolower $edge] $count
    }
}
if {[dict size $edge_count] != 4} {
    finding pins "the pin table of doc/specification.rst has [dict size $edge_count] edges, not 4"
} elseif {[tcl::mathop::+ {*}[dict values $edge_count]] != [dict size $expected]} {
    finding pins "the edges hold [tcl::mathop::+ {*}[dict values $edge_count]] pins and the port table [dict size $expected]"
}

proc wanted_edge {name} {
    foreach {pattern edge} {hit* west road_* north track_* east} {
        if {[string match $pattern $name]} { return $edge }
    }
    return south
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
read_lef $lef_file

set master [[ord::get_db] findMaster zaratite]
if {$master eq "NULL"} {
    finding abstract "$lef_file holds no macro zaratite"
    puts $report [join $findings \n]
    close $report
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
set width  [$master getWidth]
set height [$master getHeight]
set signal_layers {Metal2 Metal3 Metal4 Metal5}

set lef_pins {}
set found_count {west 0 north 0 east 0 south 0}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set type [$mterm getSigType]
    set shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] ne "NULL"} { lappend shapes [[$box getTechLayer] getName] $box }
        }
    }
    if {$type in {POWER GROUND}} {
        foreach {layer box} $shapes {
            if {$layer ne "TopMetal1"} { finding layer "supply pin $name has a shape on $layer" }
        }
        continue
    }
    dict set lef_pins $name [dict get {INPUT in OUTPUT out INOUT inout} [$mterm getIoType]]
    if {![llength $shapes]} {
        finding pin "$name has no shape"
        continue
    }

    # Each shape must touch the outline on its pin's edge, on a signal layer.
    set edges {}
    foreach {layer box} $shapes {
        set gaps [dict create \
            west  [$box xMin] east  [expr {$width - [$box xMax]}] \
            south [$box yMin] north [expr {$height - [$box yMax]}]]
        set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
        if {[dict get $gaps $edge] != 0} {
            finding edge "$name lies [expr {double([dict get $gaps $edge]) / $dbu}] um inside the $edge edge"
        }
        if {$layer ni $signal_layers} { finding layer "$name is on $layer" }
        lappend edges $edge
        lappend layers_of($name) $layer
    }
    set edge [lindex $edges 0]
    set edge_of($name) $edge
    if {[llength [lsort -unique $edges]] > 1} {
        finding edge "$name has shapes on the [join [lsort -unique $edges] { and }] edges"
    } elseif {$edge ne [wanted_edge $name]} {
        finding edge "$name is on the $edge edge, not [wanted_edge $name]"
    }
    dict incr found_count $edge
}

# Pins of the abstract against the port table and the edge counts
dict for {name direction} $expected {
    if {![dict exists $lef_pins $name]} {
        finding pin "$name of the port table is missing from the abstract"
    } elseif {[dict get $lef_pins $name] ne $direction} {
        finding pin "$name is [dict get $lef_pins $name] in the abstract, $direction in the port table"
    }
}
dict for {name direction} $lef_pins {
    if {![dict exists $expected $name]} { finding pin "$name of the abstract is not in the port table" }
}
puts $report "Pins of [file tail $lef_file] by edge and layer"
foreach edge {west north east south} {
    set layers {}
    dict for {name direction} $lef_pins {
        if {[info exists edge_of($name)] && $edge_of($name) eq $edge} {
            foreach layer [lsort -unique $layers_of($name)] { dict incr layers $layer }
        }
    }
    set wanted [expr {[dict exists $edge_count $edge] ? [dict get $edge_count $edge] : "?"}]
    puts $report [format "  %-6s %4d pins, %4s specified   %s" $edge [dict get $found_count $edge] $wanted \
        [join [lmap {layer count} [lsort -stride 2 $layers] { string cat "$layer $count" }] {, }]]
    if {[dict get $found_count $edge] != $wanted} {
        finding edge "[dict get $found_count $edge] pins on the $edge edge, $wanted specified"
    }
}

# ----------------------------------------------------------------------------
# Timing model
# ----------------------------------------------------------------------------

set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set cell_liberty_dir $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib
if {[info exists ::env(CELL_LIBERTY_DIR)] && $::env(CELL_LIBERTY_DIR) ne ""} { set cell_liberty_dir $::env(CELL_LIBERTY_DIR) }
read_liberty $cell_liberty_dir/sg13g2_stdcell_$suffix.lib
read_liberty $lib_file

set lib_directions {}
foreach pin [get_lib_pins -quiet */zaratite/*] {
    dict set lib_directions [get_name $pin] [dict get {input in output out inout inout} [get_property $pin direction]]
}
set lib_pins [dict keys $lib_directions]
if {![llength $lib_pins]} {
    finding liberty "$lib_file holds no cell zaratite"
} else {
    dict for {name direction} $lef_pins {
        if {$name ni $lib_pins} {
            finding liberty "$name of the abstract is missing from [file tail $lib_file]"
        } elseif {[dict get $lib_directions $name] ne $direction} {
            finding liberty "$name is [dict get $lib_directions $name] in [file tail $lib_file], $direction in the abstract"
        }
    }
    foreach name $lib_pins {
        if {![dict exists $lef_pins $name]} { finding liberty "$name of [file tail $lib_file] is not in the abstract" }
    }
}

# The wrapper instantiates the block with a port of the same name for each
# pin that both views hold, so the functional constraints apply unchanged.
set buses {}
foreach name [lsort -dictionary [dict keys $lef_pins]] {
    if {$name ni $lib_pins} continue
    set direction [dict get $lef_pins $name]
    if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
        if {![dict exists $buses $base] || $bit > [lindex [dict get $buses $base] 1]} {
            dict set buses $base [list $direction $bit]
        }
    } else {
        dict set buses $name [list $direction ""]
    }
}
set wrapper $work_dir/zaratite_wrapper.v
set channel [open $wrapper w]
puts $channel "// Generated by scripts/check_views.tcl from [file tail $lef_file]"
puts $channel "module zaratite_wrapper ("
puts $channel [join [lmap {base entry} $buses {
    lassign $entry direction msb
    string cat "  " [expr {$direction eq "in" ? "input " : "output"}] [expr {$msb eq "" ? "" : " \[$msb:0\]"}] " $base"
}] ",\n"]
puts $channel ");"
puts $channel "  zaratite u_zaratite ("
puts $channel [join [lmap base [dict keys $buses] { string cat "    ." $base "(" $base ")" }] ",\n"]
puts $channel "  );"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design zaratite_wrapper

# ----------------------------------------------------------------------------
# Constraints outside the block
# ----------------------------------------------------------------------------

# With VIEWS_REFERENCE, the budgets count from the register that the
# constraints take as the mean clock arrival, as on the layout. The folder
# holds the view agreement's timing of the layout at each corner, whose
# header gives that register's early and late arrival. Every port delay that
# the constraints give from at_mean_arrival moves, a -max delay by the late
# arrival and a -min delay by the early one, the timer's own rule for a
# reference pin. The block's clock pin gets the model's clock tree paths back
# as latency, so that it sits at the chip's clock edge.
set reference {}
if {[info exists ::env(VIEWS_REFERENCE)] && $::env(VIEWS_REFERENCE) ne ""} {
    set reference_file $::env(VIEWS_REFERENCE)/flat_$corner.tsv
    if {![file isfile $reference_file]} {
        finding reference "no reference arrivals in $reference_file"
    } else {
        set channel [open $reference_file]
        foreach line [split [read $channel] \n] {
            if {[regexp {^# corner\t(\S+)$} $line -> found] && $found ne $corner} {
                finding reference "$reference_file is the $found corner's"
            }
            if {[regexp {^# reference_(\w+)\t(.*)$} $line -> clock value]} {
                lassign $value register early late
                if {![string is double -strict $early] || ![string is double -strict $late]} {
                    finding reference "unreadable reference arrival of $clock in $reference_file"
                    continue
                }
                dict set reference $clock [list $early $late $register]
            }
        }
        close $channel
    }
    foreach clock {clk aclk} {
        if {![dict exists $reference $clock]} { finding reference "no reference arrival of $clock for the $corner corner" }
    }
    if {[llength [lsearch -all $findings "reference *"]]} {
        foreach line $findings { puts $report $line }
        puts $report "check_views: [llength $findings] findings at the $corner corner, the budgets have no reference"
        close $report
        exit 1
    }

    # Only the delays that the constraints give from at_mean_arrival count
    # from the reference register. Its result is marked here, once the
    # constraints have sourced it, so that the resets' plain clock delays
    # stay where they are.
    proc shifted_delay {command sign arguments} {
        set marked [lsearch -exact $arguments -from_mean_arrival]
        if {$marked < 0} {
            $command {*}$arguments
            return
        }
        set arguments [lreplace $arguments $marked $marked]
        set clock ""
        set sides {}
        set words {}
        set position -1
        for {set index 0} {$index < [llength $arguments]} {incr index} {
            set word [lindex $arguments $index]
            if {$word eq "-clock"} {
                set clock [lindex $arguments [incr index]]
                lappend words $word $clock
            } elseif {$word in {-min -max}} {
                lappend sides [string range $word 1 end]
            } else {
                if {$position < 0 && [string is double -strict $word]} { set position [llength $words] }
                lappend words $word
            }
        }
        if {![dict exists $::reference $clock] || $position < 0} { error "check_views: cannot move the port delay '$arguments'" }
        if {![llength $sides]} { set sides {min max} }
        foreach side $sides {
            set arrival [lindex [dict get $::reference $clock] [expr {$side eq "min" ? 0 : 1}]]
            set moved [expr {[lindex $words $position] + $sign * $arrival}]
            $command {*}[lreplace $words $position $position $moved] -$side
            dict incr ::moved_delays $clock
        }
    }
    proc marking_source {args} {
        set result [uplevel 1 [list ::plain_source {*}$args]]
        if {[info commands ::at_mean_arrival] ne "" && [info commands ::unmarked_at_mean_arrival] eq ""} {
            rename ::at_mean_arrival ::unmarked_at_mean_arrival
            proc ::at_mean_arrival {clock} { concat [::unmarked_at_mean_arrival $clock] -from_mean_arrival }
        }
        return $result
    }
    set moved_delays {}
    rename ::source ::plain_source
    rename ::marking_source ::source
    rename ::set_input_delay ::functional_input_delay
    rename ::set_output_delay ::functional_output_delay
    proc ::set_input_delay {args} { shifted_delay ::functional_input_delay 1 $args }
    proc ::set_output_delay {args} { shifted_delay ::functional_output_delay -1 $args }
    source $::env(VIEWS_SDC)
    rename ::set_input_delay {}
    rename ::set_output_delay {}
    rename ::functional_input_delay ::set_input_delay
    rename ::functional_output_delay ::set_output_delay
    rename ::source {}
    rename ::plain_source ::source
    foreach clock {clk aclk} {
        if {![dict exists $moved_delays $clock]} {
            finding reference "no port delay of $clock counts from at_mean_arrival in $::env(VIEWS_SDC)"
        }
    }
} else {
    source $::env(VIEWS_SDC)
}

# Without a reference the budgets count from the clock at the block's
# registers as a clock tree builder would balance them, by the model's
# maximum clock tree path, so the block's clock pins are placed that far
# ahead of the chip's registers. With ideal clocks the timer takes the
# minimum path off at the pin for early arrivals and the maximum for late
# ones, so early arrivals get the difference back as pin latency. Each path
# is checked to meet the pin there.
proc tree_path {lib_text clock bound} {
    set start [string first "pin(\"$clock\")" $lib_text]
    set type [string first "timing_type : ${bound}_clock_tree_path" $lib_text $start]
    set next [string first "pin(" $lib_text [expr {$start + 1}]]
    if {$start < 0 || $type < 0 || ($next >= 0 && $type > $next)
        || ![regexp -start $type {cell_rise\([^)]*\)\s*\{\s*values\s*\(\s*"\s*([-0-9.e]+)} $lib_text -> value]} {
        return ""
    }
    return $value
}
set channel [open $lib_file]
set lib_text [read $channel]
close $channel
set insertion {}
set pin_clock {}
foreach clock {clk aclk} {
    set early [tree_path $lib_text $clock min]
    set late  [tree_path $lib_text $clock max]
    if {$early eq "" || $late eq ""} {
        finding liberty "no clock tree path at $clock"
        continue
    }
    dict set insertion $clock [list $early $late]
    if {[dict size $reference]} {
        set_clock_latency -min $early [get_pins u_zaratite/$clock]
        set_clock_latency -max $late [get_pins u_zaratite/$clock]
        dict set pin_clock $clock 0.0
    } else {
        set_clock_latency -min [expr {$early - $late}] [get_pins u_zaratite/$clock]
        set_clock_latency -max 0.0 [get_pins u_zaratite/$clock]
        dict set pin_clock $clock [expr {-$late}]
    }
}

# ----------------------------------------------------------------------------
# Port checks
# ----------------------------------------------------------------------------

# Ports without an arc, each for the reason given
set no_arc {
    test_mode          "static, 0 in functional and 1 in shift mode"
    scan_en            "held at 0 in functional mode, timed in shift mode"
    axi_awaddr\[0\]    "address bits 1:0 are ignored"
    axi_awaddr\[1\]    "address bits 1:0 are ignored"
    axi_araddr\[0\]    "address bits 1:0 are ignored"
    axi_araddr\[1\]    "address bits 1:0 are ignored"
    track_data\[60\]   "track word bits 63:60 are constant 0"
    track_data\[61\]   "track word bits 63:60 are constant 0"
    track_data\[62\]   "track word bits 63:60 are constant 0"
    track_data\[63\]   "track word bits 63:60 are constant 0"
}

proc port_group {name} {
    foreach {pattern group} {hit* hit road_* road track_* track axi_* axi scan_* scan rst_n reset aresetn reset} {
        if {[string match $pattern $name]} { return $group }
    }
    return other
}

# Slack, arc and block clock of a port's worst path, empty without a path
proc port_path {name direction delay} {
    set side [expr {$direction eq "in" ? "-from" : "-to"}]
    with_output_to_variable text {
        report_checks $side [get_ports $name] -path_delay $delay -format full -digits 4
    }
    set figures {}
    if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} { return {} }
    dict set figures slack $slack
    set clocks {}
    foreach line [split $text \n] {
        set words [regexp -all -inline {\S+} $line]
        if {[string match "*clock network delay*" $line]} {
            lappend clocks [lindex $words 0]
        } elseif {[regexp {library (setup|hold) time} $line -> check]} {
            set value [lindex $words 0]
            dict set figures arc [expr {$check eq "setup" ? -$value : $value}]
        } elseif {$direction eq "out" && [lindex $words end-1] eq "u_zaratite/$name"} {
            dict set figures arc [lindex $words 0]
        }
    }
    set block_side [expr {$direction eq "in" ? "Endpoint" : "Startpoint"}]
    if {[llength $clocks] && [regexp "$block_side: u_zaratite \\(\[^)\]* clocked by (\\w+)\\)" $text -> clock]} {
        dict set figures clock $clock
        dict set figures clock_delay [lindex $clocks [expr {$direction eq "in" ? 1 : 0}]]
    }
    return $figures
}

set worst {}
set table [open $work_dir/figures_$corner.tsv w]
puts $table "# port\tgroup\tdirection\tcheck\tarc\tslack"
dict for {name direction} $lef_pins {
    if {$name ni $lib_pins || $name in {clk aclk}} continue
    set group [port_group $name]
    foreach {delay check} {max setup min hold} {
        set figures [port_path $name $direction $delay]
        if {![dict size $figures]} {
            if {$check eq "hold" && $group eq "reset"} continue
            if {[dict exists $no_arc $name]} {
                if {$check eq "setup"} { puts $table [join [list $name $group $direction none [dict get $no_arc $name] ""] \t] }
                continue
            }
            finding arc "$name has no $check path through the model"
            continue
        }
        if {[dict exists $figures clock] && [dict exists $pin_clock [dict get $figures clock]]} {
            set wanted [dict get $pin_clock [dict get $figures clock]]
            if {abs([dict get $figures clock_delay] - $wanted) > 0.001} {
                finding clock "$name $check path has the block's [dict get $figures clock] at [dict get $figures clock_delay] ns, not $wanted ns"
            }
        }
        set arc [expr {[dict exists $figures arc] ? [dict get $figures arc] : ""}]
        puts $table [join [list $name $group $direction $check $arc [dict get $figures slack]] \t]
        if {![dict exists $worst $group $check] || [dict get $figures slack] < [dict get $worst $group $check]} {
            dict set worst $group $check [dict get $figures slack]
        }
        if {[dict get $figures slack] < 0} {
            finding budget "$name misses its $check budget by [expr {-[dict get $figures slack]}] ns"
        }
    }
}
dict for {clock bounds} $insertion {
    puts $table [join [list $clock clock in insertion [join $bounds { }] ""] \t]
}
dict for {clock arrivals} $reference {
    puts $table [join [list $clock clock in reference [join [lrange $arrivals 0 1] { }] ""] \t]
}
close $table

# ----------------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------------

puts $report "Worst slack by port group at the $corner corner (ns)"
dict for {group checks} $worst {
    puts $report [format "  %-6s setup %8s   hold %8s" $group \
        [expr {[dict exists $checks setup] ? [dict get $checks setup] : "none"}] \
        [expr {[dict exists $checks hold] ? [dict get $checks hold] : "none"}]]
}
foreach line $findings { puts $report $line }
puts $report "check_views: [llength $findings] findings at the $corner corner in [file tail $lef_file] and [file tail $lib_file]"
close $report
if {[llength $findings]} { exit 1 }
