# ============================================================================
# view_agreement.tcl  Liberty views' port slacks against the routed layout
# ============================================================================

set result_dir $::env(AGREEMENT_DIR)
file mkdir $result_dir

proc need_file {path} {
    if {![file isfile $path]} { error "view agreement: missing file $path" }
    return $path
}

proc read_text {path} {
    set channel [open [need_file $path]]
    set text [read $channel]
    close $channel
    return $text
}

# The timer's with_output_to_variable drops the errors of its script, so
# output is caught here instead.
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $script } result options]
    set text [sta::redirect_string_end]
    if {$failed} { return -options $options $result }
    return $text
}

proc port_group {name} {
    foreach {pattern group} {hit* hit road_* road track_* track axi_* axi scan_* scan test_mode scan rst_n reset aresetn reset} {
        if {[string match $pattern $name]} { return $group }
    }
    return ""
}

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
set reset_hold "asynchronous at the pins, with no hold check"
set reset_setup "reset bound ignores clock latency"

if {[info exists ::env(AGREEMENT_LOWER_PIN)]} {

    # ------------------------------------------------------------------------
    # Copy of a view with one pin's setup lowered
    # ------------------------------------------------------------------------

    set pin    $::env(AGREEMENT_LOWER_PIN)
    set amount $::env(AGREEMENT_LOWER_NS)
    set lines [split [read_text $::env(AGREEMENT_LIB)] \n]
    set inside 0
    set in_setup 0
    set changed 0
    set copy {}
    foreach line $lines {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> name]} {
            set inside [expr {$name eq $pin}]
            set in_setup 0
        } elseif {$inside && [regexp {timing_type\s*:\s*(\S+)\s*;} $line -> type]} {
            set in_setup [string match setup_* $type]
        }
        if {$inside && $in_setup && [regexp {^(\s*(?:values\()?")([^"]*)(".*)$} $line -> head numbers tail]} {
            set numbers [join [lmap value [split $numbers ,] { format %.5f [expr {$value - $amount}] }] ,]
            set line $head$numbers$tail
            incr changed
        }
        lappend copy $line
    }
    if {!$changed} { error "view agreement: $pin has no setup constraint in $::env(AGREEMENT_LIB)" }
    set channel [open $::env(AGREEMENT_LOWER_OUT) w]
    puts -nonewline $channel [join $copy \n]
    close $channel
    puts "view agreement: $changed rows of setup constraint of $pin lowered by $amount ns in $::env(AGREEMENT_LOWER_OUT)"

} elseif {[info exists ::env(AGREEMENT_SIDE)]} {

    # ------------------------------------------------------------------------
    # Libraries and design of one side and one corner
    # ------------------------------------------------------------------------

    set side   $::env(AGREEMENT_SIDE)
    set corner $::env(AGREEMENT_CORNER)
    set delay  [dict get {slow max fast min} $corner]
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set sdc    [need_file $::env(AGREEMENT_SDC)]
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set output $result_dir/${side}_$corner.tsv
    file delete $output

    read_lef [need_file $platform/lef/sg13g2_tech.lef]
    read_lef [need_file $platform/lef/sg13g2_stdcell.lef]

    # Both sides take the cells, and with them the input drivers of the
    # constraints, from the Liberty that sign-off times with.
    set cell_liberty [need_file $platform/lib/sg13g2_stdcell_$suffix.lib]
    read_liberty $cell_liberty
    set revision unknown
    regexp {\$Revision:\s*(\S+)\s*\$} [string range [read_text $cell_liberty] 0 4000] -> revision
    set header [dict create side $side corner $corner sdc $sdc cell_liberty "$cell_liberty ($revision)"]

    if {$side eq "flat"} {

        # --------------------------------------------------------------------
        # Routed layout with sign-off's parasitics
        # --------------------------------------------------------------------

        set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
    if {[info exists ::env(SRAM_MASTERS)] && $::env(SRAM_MASTERS) ne ""} { set sram_masters $::env(SRAM_MASTERS) }
        foreach master $sram_masters {
            read_lef [need_file $kit/sg13g2_sram/lef/$master.lef]
            read_liberty [need_file $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $suffix].lib]
        }

        # The sign-off run must have extracted this very layout, so its report
        # must give the DEF the checksum of the one read here. The checksum is
        # taken again after reading, because a layout run may rewrite the DEF
        # in the meantime.
        set layout [need_file $::env(AGREEMENT_FLOW)/final.def]
        set signoff_dir $::env(AGREEMENT_SIGNOFF)
        set report [read_text $signoff_dir/report.json]
        set key [string first "\"$layout\":" $report]
        if {$key < 0 || ![regexp -start $key {:\s*"([0-9a-f]{64})"} $report -> recorded]} {
            error "view agreement: $signoff_dir/report.json records no checksum of $layout"
        }
        if {[lindex [exec sha256sum $layout] 0] ne $recorded} {
            error "view agreement: $layout is not the layout that the sign-off run in $signoff_dir extracted"
        }
        read_def $layout
        if {[lindex [exec sha256sum $layout] 0] ne $recorded} {
            error "view agreement: $layout changed while it was read"
        }
        set spef [need_file $signoff_dir/parasitics/$suffix.spef]
        read_spef $spef
        dict set header layout $layout
        dict set header parasitics $spef

        # Only a driver whose net has no load may go without parasitics.
        set annotation [capture { report_parasitic_annotation -report_unannotated }]
        if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
            || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
            error "view agreement: cannot read the parasitic annotation report\n$annotation"
        }
        if {$partial > 0} { error "view agreement: $partial drivers are partly annotated by $spef" }
        set block [ord::get_db_block]
        set listed 0
        foreach line [split $annotation \n] {
            if {[regexp {^Found \d+ partially} $line]} break
            set pin [string trim $line]
            if {$pin eq "" || [string match "Found *" $pin]} continue
            incr listed
            if {[regexp {^(.+)/([^/]+)$} $pin -> instance_name pin_name]} {
                set instance [$block findInst $instance_name]
                set term [expr {$instance eq "NULL" ? "NULL" : [$instance findITerm [string map {\\ {}} $pin_name]]}]
            } else {
                set term [$block findBTerm $pin]
            }
            if {$term eq "NULL"} { error "view agreement: unannotated driver $pin is not in the database" }
            set net [$term getNet]
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                error "view agreement: net [$net getName] of $pin has loads but no parasitics in $spef"
            }
        }
        if {$listed != $unannotated} {
            error "view agreement: the annotation report counts $unannotated unannotated drivers but lists $listed"
        }

        set ::clock_tree_built 1
        set sdc_messages [capture { source $sdc }]

    } else {

        # --------------------------------------------------------------------
        # Timing model in a wrapper
        # --------------------------------------------------------------------

        set lef_file [need_file $::env(AGREEMENT_VIEWS)/zaratite.lef]
        set lib_file [need_file $::env(AGREEMENT_LIB)]
        read_lef $lef_file
        read_liberty $lib_file
        dict set header view $lib_file

        # One wrapper port of the same name for each pin of the model, so
        # the functional constraints apply unchanged
        set buses {}
        foreach pin [get_lib_pins -quiet */zaratite/*] {
            set name [get_name $pin]
            set direction [get_property $pin direction]
            if {$direction ni {input output}} { error "view agreement: $name is $direction in [file tail $lib_file]" }
            if {[regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
                if {![dict exists $buses $base] || $bit > [lindex [dict get $buses $base] 1]} {
                    dict set buses $base [list $direction $bit]
                }
            } else {
                dict set buses $name [list $direction ""]
            }
        }
        if {![dict size $buses]} { error "view agreement: $lib_file holds no cell zaratite" }
        set wrapper $result_dir/wrapper_$corner.v
        set channel [open $wrapper w]
        puts $channel "// Generated by scripts/view_agreement.tcl from [file tail $lib_file]"
        puts $channel "module zaratite_wrapper ("
        puts $channel [join [lmap {base entry} $buses {
            lassign $entry direction msb
            string cat "  " [expr {$direction eq "input" ? "input " : "output"}] [expr {$msb eq "" ? "" : " \[$msb:0\]"}] " $base"
        }] ",\n"]
        puts $channel ");"
        puts $channel "  zaratite u_zaratite ("
        puts $channel [join [lmap base [dict keys $buses] { string cat "    ." $base "(" $base ")" }] ",\n"]
        puts $channel "  );"
        puts $channel "endmodule"
        close $channel
        read_verilog $wrapper
        link_design zaratite_wrapper

        # The model's clock-to-output arcs must come without derates, because
        # the constraints derate them here as they derate the layout's cells.
        # Their early tables (those with an sdf_cond) then match the late ones.
        set lib_text [read_text $lib_file]
        set spread ""
        set early ""
        set at 0
        while {[set at [string first "timing_type : rising_edge;" $lib_text $at]] >= 0} {
            set group [string range $lib_text $at [expr {$at + 400}]]
            incr at
            if {![regexp {cell_rise\([^)]*\)\s*\{\s*values\("\s*([-0-9.e]+)} $group -> value]} continue
            if {[regexp {^[^(]*sdf_cond} $group]} {
                set early $value
            } elseif {$early ne ""} {
                set pair [expr {$value / $early - 1}]
                if {$spread eq "" || abs($pair) > abs($spread)} { set spread $pair }
                set early ""
            }
        }
        if {$spread eq ""} { error "view agreement: $lib_file holds no early and late clock-to-output arcs" }
        if {abs($spread) > 0.05} {
            error "view agreement: late and early clock-to-output arcs of $lib_file differ by [format %.1f [expr {100 * $spread}]] %,\
                so the model carries derates that the constraints would apply again"
        }
        dict set header output_arc_spread [format %.4f $spread]

        # Every port delay moves by the layout's reference arrival of its
        # clock, the late one for -max and the early one for -min, so that
        # inputs launch and outputs are captured at the same time as in the
        # layout while the block's clock pin gets no latency.
        set flat_file $result_dir/flat_$corner.tsv
        set shift {}
        foreach line [split [read_text $flat_file] \n] {
            if {[regexp {^# reference_(\w+)\t(.*)$} $line -> clock value]} {
                lassign $value register early late
                dict set shift $clock [dict create min $early max $late]
                dict set header shift_$clock "$early $late"
            }
        }
        foreach clock {clk aclk} {
            if {![dict exists $shift $clock]} { error "view agreement: $flat_file gives no reference arrival of $clock" }
        }

        proc shifted_delay {command sign arguments} {
            set clock ""
            set sides {}
            set words {}
            set position -1
            for {set index 0} {$index < [llength $arguments]} {incr index} {
                set word [lindex $arguments $index]
                if {$word eq "-reference_pin"} {
                    error "view agreement: a port delay has a reference pin in the model's session"
                } elseif {$word eq "-clock"} {
                    set clock [lindex $arguments [incr index]]
                    lappend words $word $clock
                } elseif {$word in {-min -max}} {
                    lappend sides [string range $word 1 end]
                } else {
                    if {$position < 0 && [string is double -strict $word]} { set position [llength $words] }
                    lappend words $word
                }
            }
            if {![dict exists $::shift $clock] || $position < 0} {
                error "view agreement: cannot move the port delay '$arguments'"
            }
            if {![llength $sides]} { set sides {min max} }
            foreach side $sides {
                set moved [expr {[lindex $words $position] + $sign * [dict get $::shift $clock $side]}]
                $command {*}[lreplace $words $position $position $moved] -$side
            }
        }

        # Clocks are propagated as in the layout, so that the timer applies
        # the model's arcs at the clock pin, which the constraints' driving
        # cell alone delays. With ideal clocks the timer would move the pin
        # ahead of the clock edge by the model's clock tree path.
        set ::clock_tree_built 1
        rename ::set_input_delay ::functional_input_delay
        rename ::set_output_delay ::functional_output_delay
        proc ::set_input_delay {args} { shifted_delay ::functional_input_delay 1 $args }
        proc ::set_output_delay {args} { shifted_delay ::functional_output_delay -1 $args }
        set sdc_messages [capture { source $sdc }]
        rename ::set_input_delay {}
        rename ::set_output_delay {}
        rename ::functional_input_delay ::set_input_delay
        rename ::functional_output_delay ::set_output_delay
        foreach clock {clk aclk} {
            if {![get_property [get_clocks $clock] is_propagated]} { error "view agreement: $clock is not propagated" }
        }
    }

    puts -nonewline $sdc_messages
    if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $sdc_messages message]} {
        error "view agreement: constraints: $message"
    }

    # Reference register of the port budgets, which the constraints chose
    # nearest the mean clock arrival. The timer counts -max delays from its
    # late arrival and -min delays from its early one, not from the mean.
    if {$side eq "flat"} {
        foreach clock {clk aclk} {
            set words [at_mean_arrival $clock]
            set index [lsearch -exact $words -reference_pin]
            if {$index < 0} { error "view agreement: the constraints give $clock no reference register" }
            set pin [lindex $words $index+1]
            set text [capture { report_arrival -digits 6 $pin }]
            if {![regexp "\\($clock \\^\\) r (\[-0-9.e\]+):(\[-0-9.e\]+)" $text -> early late]} {
                error "view agreement: no rising $clock arrival at [get_full_name $pin]\n$text"
            }
            dict set header mean_$clock [format %.4f [mean_clock_arrival $clock]]
            dict set header reference_$clock [list [get_full_name $pin] [format %.4f $early] [format %.4f $late]]
        }
    }

    # Analysis as sign-off sets it
    set_operating_conditions -analysis_type on_chip_variation
    set sta_crpr_enabled                    1
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled      1

    # ------------------------------------------------------------------------
    # Worst slack of each signal port
    # ------------------------------------------------------------------------

    set clock_ports {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] { dict set clock_ports [get_full_name $source] 1 }
    }
    set rows {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        if {[dict exists $clock_ports $name]} continue
        set direction [dict get {INPUT in OUTPUT out} [$bterm getIoType]]
        set port [get_ports -quiet $name]
        if {[llength $port] != 1 || [get_full_name $port] ne $name} { error "view agreement: port $name of the database is not in the timer's design" }
        set ends [find_timing_paths [expr {$direction eq "in" ? "-from" : "-to"}] $port -path_delay $delay \
            -group_path_count 1 -endpoint_path_count 1]
        set slack ""
        set far ""
        foreach path_end $ends {
            set value [get_property $path_end slack]
            if {$slack eq "" || $value < $slack} {
                set slack $value
                set far [get_full_name [get_property $path_end [expr {$direction eq "in" ? "endpoint" : "startpoint"}]]]
            }
        }
        lappend rows [list $name $direction [expr {$slack eq "" ? "" : [format %.4f $slack]}] $far]
    }
    if {![llength $rows]} { error "view agreement: no signal port in the $side design" }

    set channel [open $output.part w]
    dict set header ports [llength $rows]
    dict for {key value} $header { puts $channel "# $key\t$value" }
    foreach row [lsort -dictionary -index 0 $rows] { puts $channel [join $row \t] }
    close $channel
    file rename -force $output.part $output
    puts "view agreement: $side $corner, [llength $rows] ports in $output"

} else {

    # ------------------------------------------------------------------------
    # Comparison
    # ------------------------------------------------------------------------

    set run $::env(AGREEMENT_RUN)
    if {$run eq ""} { error "view agreement: AGREEMENT_RUN must name the run" }
    set corners {slow fast}
    set problems {}

    # Figures of each side and corner, with the inputs that gave them
    foreach corner $corners {
        foreach side {flat view} {
            set path $result_dir/${side}_$corner.tsv
            set count 0
            foreach line [split [string trim [read_text $path]] \n] {
                if {[regexp {^# (\S+)\t(.*)$} $line -> key value]} {
                    dict set inputs $side $corner $key $value
                    continue
                }
                lassign [split $line \t] name direction slack far
                if {$slack ne "" && ![string is double -strict $slack]} {
                    lappend problems "$path: slack of $name is not a number: $slack"
                }
                dict set slacks $side $corner $name [list $direction $slack $far]
                incr count
            }
            if {![dict exists $inputs $side $corner ports] || [dict get $inputs $side $corner ports] != $count} {
                lappend problems "$path holds $count ports, its header names [expr {[dict exists $inputs $side $corner ports] ? [dict get $inputs $side $corner ports] : {none}}]"
            }
            if {[dict get $inputs $side $corner corner] ne $corner || [dict get $inputs $side $corner side] ne $side} {
                lappend problems "$path is not the $side $corner session"
            }
        }
    }
    foreach key {sdc cell_liberty} {
        foreach corner $corners {
            if {[dict get $inputs flat $corner $key] ne [dict get $inputs view $corner $key]} {
                lappend problems "the $corner sessions read different $key files"
            }
        }
    }
    if {[dict get $inputs flat slow layout] ne [dict get $inputs flat fast layout]} {
        lappend problems "the two corners read different layouts"
    }

    # The model's port delays must have moved by the layout's own reference
    # arrivals.
    foreach corner $corners {
        foreach clock {clk aclk} {
            set reference [expr {[dict exists $inputs flat $corner reference_$clock] ? [dict get $inputs flat $corner reference_$clock] : ""}]
            set moved [expr {[dict exists $inputs view $corner shift_$clock] ? [dict get $inputs view $corner shift_$clock] : ""}]
            if {[llength $reference] != 3 || ![string is double -strict [lindex $reference 1]]
                || ![string is double -strict [lindex $reference 2]]} {
                lappend problems "the flat $corner session gives no reference arrival of $clock"
            } elseif {$moved ne [lrange $reference 1 2]} {
                lappend problems "the view $corner session moved the $clock port delays by '$moved', not by the layout's [lrange $reference 1 2]"
            }
        }
    }

    # Ports of both sides, each corner alone
    set ports [lsort -dictionary [dict keys [dict get $slacks flat slow]]]
    foreach corner $corners {
        foreach side {flat view} {
            set names [lsort -dictionary [dict keys [dict get $slacks $side $corner]]]
            if {$names ne $ports} {
                foreach name $names { if {$name ni $ports} { lappend problems "$name of the $side $corner session is not in the flat slow one" } }
                foreach name $ports { if {$name ni $names} { lappend problems "$name is missing from the $side $corner session" } }
            }
        }
    }

    # ------------------------------------------------------------------------
    # Port by port
    # ------------------------------------------------------------------------

    # A view may be at most 50 ps optimistic at a port: the hold margin that
    # the block leaves the chip at each corner. The faster grade's views came
    # within 22 ps once the flow extracted as sign-off does, and a first bound
    # of 10 ps failed on 159 of 650 pairs (runs/17_fast_via_resistance.rst).
    set tolerance 0.050
    set compared {}
    set untimed {}
    set optimism {}
    foreach corner $corners {
        set check [dict get {slow setup fast hold} $corner]
        foreach name $ports {
            set group [port_group $name]
            if {$group eq ""} {
                lappend problems "$name belongs to no port group"
                continue
            }
            if {![dict exists $slacks view $corner $name] || ![dict exists $slacks flat $corner $name]} continue
            lassign [dict get $slacks flat $corner $name] direction flat far
            lassign [dict get $slacks view $corner $name] view_direction view
            if {$view_direction ne $direction} {
                lappend problems "$name is an input on one side and an output on the other"
                continue
            }
            set reason ""
            if {[dict exists $no_arc $name]} {
                set reason [dict get $no_arc $name]
            } elseif {$group eq "reset" && $check eq "hold"} {
                set reason $reset_hold
            }
            if {$flat ne "" && $view ne "" && $group eq "reset"} {
                lappend untimed [dict create name $name group $group corner $corner reason $reset_setup]
            } elseif {$flat ne "" && $view ne ""} {
                if {[dict exists $no_arc $name]} {
                    lappend problems "$name has a $check path on both sides, although it is listed as without arc"
                }
                set difference [expr {$view - $flat}]
                lappend compared [dict create name $name group $group corner $corner check $check \
                    flat $flat view $view difference $difference far $far]
                if {$difference > $tolerance} {
                    lappend optimism [format "%s: the view's %s slack at the %s corner is %.3f ns, %.3f ns above the layout's %.3f ns (optimistic)" \
                        $name $check $corner $view $difference $flat]
                }
            } elseif {$flat eq "" && $view eq "" && $reason ne ""} {
                lappend untimed [dict create name $name group $group corner $corner reason $reason]
            } elseif {$flat eq "" && $view eq ""} {
                lappend problems "$name has no $check path at the $corner corner on either side"
            } else {
                lappend problems "$name has a $check path at the $corner corner in the [expr {$flat eq "" ? {view} : {layout}}] only"
            }
        }
    }

    set expected [expr {[llength $corners] * [llength $ports]}]
    if {[llength $compared] + [llength $untimed] != $expected && ![llength $problems]} {
        lappend problems "[llength $compared] compared and [llength $untimed] other rows for $expected ports and corners"
    }
    if {![llength $compared]} { lappend problems "no port was compared" }

    # ------------------------------------------------------------------------
    # Table
    # ------------------------------------------------------------------------

    proc ns {value} { format %+.3f $value }

    proc table {header rows} {
        set widths [lmap title $header { string length $title }]
        foreach row $rows {
            set widths [lmap width $widths cell $row { expr {max($width, [string length $cell])} }]
        }
        set rule [join [lmap width $widths { string repeat = $width }] "  "]
        set format [join [lmap width $widths { string cat %- $width s }] "  "]
        set lines [list $rule [string trimright [format $format {*}$header]] $rule]
        foreach row $rows { lappend lines [string trimright [format $format {*}$row]] }
        lappend lines $rule
        join $lines \n
    }

    proc wrap {text} {
        set lines {}
        set line ""
        foreach word [split [regsub -all {\s+} [string trim $text] " "] " "] {
            if {$line ne "" && [string length "$line $word"] > 78} {
                lappend lines $line
                set line $word
            } else {
                set line [string trimleft "$line $word"]
            }
        }
        join [lappend lines $line] \n
    }

    set titles {
        hit   "Hit streams (``hit*``)"
        road  "Road port (``road_*``)"
        track "Track port (``track_*``)"
        axi   "AXI4-Lite (``axi_*``)"
        scan  "Scan (``scan_*``, ``test_mode``)"
        reset "Resets (``rst_n``, ``aresetn``)"
    }
    set group_rows {}
    set counted 0
    dict for {group title} $titles {
        set members [lmap name $ports { expr {[port_group $name] eq $group ? $name : [continue]} }]
        incr counted [llength $members]
        foreach corner $corners {
            set rows [lmap row $compared { expr {[dict get $row group] eq $group && [dict get $row corner] eq $corner ? $row : [continue]} }]
            set cells [list [expr {$corner eq "slow" ? $title : ""}] "$corner ([dict get {slow setup fast hold} $corner])" \
                [llength $members] [llength $rows]]
            if {[llength $rows]} {
                set flats  [lmap row $rows { dict get $row flat }]
                set views  [lmap row $rows { dict get $row view }]
                set deltas [lmap row $rows { dict get $row difference }]
                lappend cells [ns [tcl::mathfunc::min {*}$flats]] [ns [tcl::mathfunc::min {*}$views]] \
                    [ns [tcl::mathfunc::min {*}$deltas]] [ns [tcl::mathfunc::max {*}$deltas]]
            } else {
                lappend cells none none none none
            }
            lappend group_rows $cells
        }
    }
    if {$counted != [llength $ports]} {
        lappend problems "the port groups hold $counted ports, the block [llength $ports]"
    }

    set optimism_rows {}
    foreach row [lrange [lsort -real -decreasing -index 1 [lmap row $compared { list $row [dict get $row difference] }]] 0 4] {
        set row [lindex $row 0]
        lappend optimism_rows [list "``[dict get $row name]``" [dict get $row corner] [dict get $row check] \
            [ns [dict get $row flat]] [ns [dict get $row view]] [ns [dict get $row difference]] "``[dict get $row far]``"]
    }

    set clock_rows {}
    foreach clock {clk aclk} {
        foreach corner $corners {
            set figures {}
            foreach {side key} [list flat mean_$clock flat reference_$clock] {
                lappend figures [expr {[dict exists $inputs $side $corner $key] ? [dict get $inputs $side $corner $key] : "?"}]
            }
            lassign $figures mean reference
            lassign $reference register early late
            lappend clock_rows [list "``$clock``" $corner $mean "``$register``" $early $late]
        }
    }
    set spreads {}
    foreach corner $corners {
        if {[dict exists $inputs view $corner output_arc_spread]} {
            lappend spreads [expr {100 * abs([dict get $inputs view $corner output_arc_spread])}]
        }
    }
    set spread [format %.1f [expr {[llength $spreads] ? [tcl::mathfunc::max {*}$spreads] : 0}]]

    set reasons {}
    foreach row $untimed {
        dict lappend reasons [list [dict get $row reason] [dict get $row corner]] "``[dict get $row name]``"
    }
    set untimed_rows {}
    dict for {key names} $reasons {
        lassign $key reason corner
        lappend untimed_rows [list [join $names {, }] "$corner ([dict get {slow setup fast hold} $corner])" $reason]
    }

    set revision [string trim [lindex [dict get $inputs flat slow cell_liberty] end] ()]
    set source_text [string cat \
        "The port slacks of the Liberty views of $run are compared below with those of the routed layout" \
        " that they were written from. The layout is timed from [file tail [dict get $inputs flat slow layout]]" \
        " with the parasitics of the sign-off run. Each corner's model is timed in a wrapper whose ports carry" \
        " the block's port names. The models were written from the flow's extraction, so a difference also" \
        " shows where that extraction and the sign-off run's disagree. Both sides read cell Liberty revision $revision and" \
        " [file tail [dict get $inputs flat slow sdc]], with propagated clocks and the constraints'" \
        " uncertainty and derates. Each slack is the worst of the paths that start at an input port or end" \
        " at an output port, setup at the slow corner and hold at the fast corner. The difference is the" \
        " view's slack minus the layout's, so a negative difference means that the view is pessimistic."]

    set method_text [string cat \
        "The constraints count each port delay in the layout from a reference register near the mean clock" \
        " arrival, from its late arrival for a -max delay and from its early arrival for a -min delay. The" \
        " model's clock pin gets no latency, so every port delay of the wrapper is moved by that arrival," \
        " later for inputs and earlier for outputs. The clock terms of both sides then match, and each" \
        " difference is that of the arcs alone. The model's setup and hold arcs were written with the" \
        " constraints' derates, and the timer does not derate check arcs again. Its clock-to-output arcs" \
        " carry no derate (the late tables lie at most $spread % from the early ones), and the constraints" \
        " derate them in the wrapper as they derate the layout's cells, so that no derate is counted twice."]

    set verdict_text [expr {[llength $optimism]
        ? "[llength $optimism] port and corner pairs have a view slack more than [format %.3f $tolerance] ns above the layout's, which the check refuses."
        : "No view slack is more than [format %.3f $tolerance] ns above the layout's."}]

    set document [join [list \
        ".. Generated by scripts/view_agreement.tcl from the layout and the Liberty views of $run. Do not edit." \
        [wrap $source_text] \
        [wrap $method_text] \
        [wrap "The figures of each port group are listed below in ns. The ports column counts the group's ports and the timed column those that are compared at that corner."] \
        [table {{Port group} Corner Ports Timed {Worst layout slack} {Worst view slack} {Smallest difference} {Largest difference}} $group_rows] \
        [wrap "The reference register of each clock and corner is listed below with its arrivals in ns. The mean arrival is that of all the clock's registers, from which the register was chosen."] \
        [table {Clock Corner {Mean arrival} {Reference register} {Early arrival} {Late arrival}} $clock_rows] \
        [wrap "The five port and corner pairs with the largest difference, where the view is least pessimistic, are listed below in ns with the register pin at the other end of the layout's worst path. $verdict_text"] \
        [table {Port Corner Check {Layout slack} {View slack} Difference {Layout register pin}} $optimism_rows] \
        [wrap "The ports below are not compared at the corner given, for the reason given. The reset ports keep a bound that ignores clock latency and ends at the synchronizer, while the model's reset arc is a setup arc counted from the block's clock pin."] \
        [table {Ports Corner Reason} $untimed_rows]] "\n\n"]

    # A table is written only from a complete comparison, and an optimistic
    # view is stated in it.
    if {[llength $problems]} {
        foreach problem [concat $problems $optimism] { puts "view agreement: FAIL  $problem" }
        error "view agreement: no table written, because the figures above are incomplete or inconsistent"
    }
    set rst $::env(AGREEMENT_TABLE)
    file mkdir [file dirname $rst]
    set channel [open $rst w]
    puts $channel $document
    close $channel

    foreach problem $optimism { puts "view agreement: FAIL  $problem" }
    puts "view agreement: [llength $compared] port slacks compared, [llength $untimed] not compared,\
        [llength $optimism] optimistic, table in $rst"
    if {[llength $optimism]} { exit 1 }
}
