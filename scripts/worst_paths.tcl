# ============================================================================
# worst_paths.tcl  Worst setup and hold path of each timing group
# ============================================================================
#
# Run once for each corner and mode with WORST_PATHS_CORNER (slow for setup,
# fast for hold) and WORST_PATHS_MODE (func or shift) set. Each run loads only
# its own corner of the layout in WORST_PATHS_FLOW and leaves its paths in
# WORST_PATHS_DIR. A last run without WORST_PATHS_CORNER compares them with
# the sign-off run in WORST_PATHS_SIGNOFF and writes WORST_PATHS_RST for the
# run named WORST_PATHS_RUN. WORST_PATHS_GROUPS may name a file of further
# groups.

set flow_dir   $::env(WORST_PATHS_FLOW)
set result_dir $::env(WORST_PATHS_DIR)
set layout     $flow_dir/final.def

# The constraints of each mode. A grade with its own functional constraints
# names them in WORST_PATHS_FUNC_SDC; shift mode is the same in every grade.
proc mode_sdc {mode} {
    if {$mode eq "func" && [info exists ::env(WORST_PATHS_FUNC_SDC)]} { return $::env(WORST_PATHS_FUNC_SDC) }
    return constraints/zaratite_$mode.sdc
}

proc need_file {path} {
    if {![file isfile $path]} { error "worst paths: missing file $path" }
    return $path
}

# The timer's with_output_to_variable runs its script in a frame of its own
# and drops the script's errors, so output is caught here instead.
proc capture {script} {
    sta::redirect_string_begin
    set failed [catch { uplevel 1 $script } result options]
    set text [sta::redirect_string_end]
    if {$failed} { return -options $options $result }
    return $text
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Each group lists one or more path filters, and its worst path is the worst
# over them. A filter is a list of {option kind patterns}. Every pattern must
# match at least one object, and every filter must find a path, unless the
# group is declared untimed in that mode.
set groups {
    sram_read {
        title "SRAM read to capture register"
        filters {
            {{-from macros *} {-to registers {*.u_hit_store.captured* u_road_map.captured* u_constant_bank_*.captured*}}}
        }
    }
    fit_accumulate {
        title "Fit lane accumulate"
        filters {
            {{-to registers u_fitter.lanes*.lane_unit.accumulator*}}
        }
    }
    combination {
        title "Combination generator"
        filters {
            {{-to registers u_combination_generator.*}}
        }
    }
    road_warrior {
        title "Road warrior compare"
        filters {
            {{-from registers {u_road_warrior.newcomer_identity* u_road_warrior.newcomer_chi_copy* u_road_warrior.newcomer_fit*}}
             {-to cells {u_road_warrior.slot_valid* u_road_warrior.slot_open* u_road_warrior.credit_return_window*
                         u_road_warrior.g_slot*.u_gate.u_cell}}}
        }
    }
    road_port {
        title "Road input port"
        filters {
            {{-from inputs road_*}}
        }
    }
    track_port {
        title "Track output port"
        filters {
            {{-to outputs track_*}}
        }
    }
    hit_ports {
        title "Hit stream ports"
        filters {
            {{-from inputs hit*}}
            {{-to outputs hit*}}
        }
    }
    axi_ports {
        title "AXI4-Lite ports"
        filters {
            {{-from inputs axi_*}}
            {{-to outputs axi_*}}
        }
    }
    clk_to_aclk {
        title "clk to aclk"
        filters {
            {{-from clocks clk} {-to clocks aclk}}
        }
    }
    aclk_to_clk {
        title "aclk to clk"
        filters {
            {{-from clocks aclk} {-to clocks clk}}
        }
    }
    scan_enable {
        title "Scan enable"
        modes {shift}
        untimed {func "the functional constraints hold scan_en at 0 by case analysis"}
        filters {
            {{-from inputs scan_en}}
        }
    }
}

if {[info exists ::env(WORST_PATHS_GROUPS)] && $::env(WORST_PATHS_GROUPS) ne ""} {
    set channel [open [need_file $::env(WORST_PATHS_GROUPS)]]
    set groups [dict merge $groups [regsub -all -line {^\s*#.*$} [read $channel] {}]]
    close $channel
}

# ----------------------------------------------------------------------------
# Path report reading
# ----------------------------------------------------------------------------

# Paths of a full_clock_expanded report with input pins and loads, as dicts. A line of
# an output pin follows the input pin of its own cell, so a change of
# instance between two lines marks a wire.
proc read_paths {text} {
    set paths {}
    foreach block [lrange [split [regsub -all {(^|\n)Startpoint: } $text "\x01"] \x01] 1 end] {
        lappend paths [read_path $block]
    }
    return $paths
}

proc instance_of {pin} { regsub {/[^/]+$} $pin {} }

proc read_path {block} {
    set lines [split $block \n]
    set start [lindex $lines 0 0]
    if {![regexp -line {^Endpoint: (\S+)} $block -> end]} {
        error "worst paths: no endpoint in report\n$block"
    }
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $block -> slack]} {
        error "worst paths: no slack in report for $start to $end"
    }
    regexp -line {^Path Group: (.*)$} $block -> path_group

    # Arrival and required sections
    set section arrival
    set arrival {}
    set required {}
    set edges {}
    set external 0.0
    foreach line $lines {
        if {[regexp {^\s*-?[0-9.]+\s+data arrival time} $line]} {
            set section required
            continue
        }
        if {[regexp {data required time} $line]} break
        if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+clock (\S+) \((rise|fall) edge\)} $line -> delay time clock]} {
            dict set edges $section $time
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+input external delay} $line -> delay]} {
            set external $delay
            lappend arrival [list external $delay 0]
        } elseif {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+output external delay} $line -> delay]} {
            set external [expr {-$delay}]
        } elseif {[regexp {^\s*(?:([0-9.]+)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+[\^v]\s+(\S+)\s+\((\S+)\)\s*$} \
                       $line -> load delay time pin cell]} {
            lappend $section [list $pin $delay $time $cell $load]
        }
    }

    # Data path: everything after the startpoint's own first line
    set first -1
    foreach entry $arrival {
        incr first
        if {[instance_of [lindex $entry 0]] eq $start} break
    }
    if {$first < 0 || [instance_of [lindex $arrival $first 0]] ne $start} {
        error "worst paths: startpoint $start not found in its own path"
    }
    set launch ""
    for {set index $first} {$index >= 0 && [dict exists $edges arrival]} {incr index -1} {
        lassign [lindex $arrival $index] pin delay time
        if {$pin ne "external" && $pin ne $start} {
            set launch [expr {$time - [dict get $edges arrival]}]
            break
        }
    }
    set capture ""
    if {[dict exists $edges required] && [llength $required]} {
        set capture [expr {[lindex $required end 2] - [dict get $edges required]}]
    }

    set depth 0
    set cells 0.0
    set wires 0.0
    set largest {0.0 ""}
    set previous [instance_of [lindex $arrival $first 0]]
    foreach entry [lrange $arrival [expr {$first + 1}] end] {
        lassign $entry pin delay time cell load
        set instance [instance_of $pin]
        if {$instance eq $previous} {
            set cells [expr {$cells + $delay}]
            if {$instance eq $start} {
                set stage [list launch $cell $load]
            } else {
                incr depth
                set stage [list cell $cell $load $instance]
            }
        } else {
            set wires [expr {$wires + $delay}]
            set stage [list wire $pin]
        }
        if {$delay > [lindex $largest 0]} { set largest [list $delay $stage] }
        set previous $instance
    }

    dict create start $start end $end path_group $path_group slack $slack \
        start_pin [lindex $arrival $first 0] end_pin [lindex $arrival end 0] \
        depth $depth cells $cells wires $wires external $external \
        skew [expr {$launch ne "" && $capture ne "" ? $capture - $launch : ""}] \
        largest_ns [lindex $largest 0] largest [lindex $largest 1]
}

if {[info exists ::env(WORST_PATHS_CORNER)]} {

    # ------------------------------------------------------------------------
    # Design, one corner and one mode
    # ------------------------------------------------------------------------

    set corner $::env(WORST_PATHS_CORNER)
    set mode   $::env(WORST_PATHS_MODE)
    set delay  [dict get {slow max fast min} $corner]
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set_thread_count $::env(NUM_THREADS)
    file delete $result_dir/${corner}_$mode.paths $result_dir/${corner}_$mode.excerpts

    # The layout is read from the DEF that sign-off reads, with the flow
    # platform's technology and cell LEFs.
    set platform $::env(WORST_PATHS_PLATFORM)
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set sram_masters {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}
    if {[info exists ::env(SRAM_MASTERS)] && $::env(SRAM_MASTERS) ne ""} { set sram_masters $::env(SRAM_MASTERS) }
    read_lef [need_file $platform/lef/sg13g2_tech.lef]
    read_lef [need_file $platform/lef/sg13g2_stdcell.lef]
    foreach master $sram_masters {
        read_lef [need_file $kit/sg13g2_sram/lef/$master.lef]
    }

    # The cells are read from the same Liberty as sign-off's timing. The
    # kit's later revision gives most input pins a capacitance range, whose
    # top the late paths take and whose bottom the early paths take, and with
    # it the fit lane's setup slack came out 0.38 ns below sign-off's.
    set liberty $platform/lib/sg13g2_stdcell_$suffix.lib
    read_liberty [need_file $liberty]
    foreach master $sram_masters {
        read_liberty [need_file $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $suffix].lib]
    }
    set channel [open $liberty]
    set revision unknown
    regexp {\$Revision:\s*(\S+)\s*\$} [read $channel 4000] -> revision
    close $channel

    # Sign-off's own extraction of the same layout is read where it lies,
    # because the router's parasitics put setup at the slow corner up to
    # 0.35 ns worse than sign-off does.
    read_def  [need_file $layout]
    set spef [need_file $::env(WORST_PATHS_SPEF_DIR)/$suffix.spef]
    read_spef $spef

    # ------------------------------------------------------------------------
    # Parasitic annotation
    # ------------------------------------------------------------------------

    # A net that the SPEF misses would be estimated from placement. Only a
    # driver whose net has no load, such as an unused SRAM output, may go
    # without parasitics.
    set annotation [capture { report_parasitic_annotation -report_unannotated }]
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]
        || ![regexp {Found (\d+) partially unannotated drivers} $annotation -> partial]} {
        error "worst paths: cannot read the parasitic annotation report\n$annotation"
    }
    if {$partial > 0} { error "worst paths: $partial drivers are partly annotated by $spef" }
    set block [ord::get_db_block]
    set unloaded 0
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
        if {$term eq "NULL"} { error "worst paths: unannotated driver $pin is not in the database" }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            error "worst paths: net [$net getName] of $pin has loads but no parasitics in $spef"
        }
        incr unloaded
    }
    if {$listed != $unannotated} {
        error "worst paths: the annotation report counts $unannotated unannotated drivers but lists $listed"
    }

    # The constraints must carry the derates, because every slack here would
    # be optimistic without them. A constraint that matches nothing stops the
    # run as well.
    set sdc [need_file [mode_sdc $mode]]
    set channel [open $sdc]
    set sdc_text [read $channel]
    close $channel
    foreach side {early late} {
        foreach kind {cell_delay net_delay} {
            if {![regexp -line "^\\s*set_timing_derate\\s+-$side\\s+-$kind\\s" $sdc_text]} {
                error "worst paths: $sdc sets no -$side -$kind derate"
            }
        }
    }
    set ::clock_tree_built 1
    set sdc_messages [capture { source $sdc }]
    puts -nonewline $sdc_messages
    if {[regexp -line {^\[(WARNING|ERROR) STA-\d+\].*$} $sdc_messages message]} {
        error "worst paths: constraints: $message"
    }

    # Analysis as sign-off sets it
    set_operating_conditions -analysis_type on_chip_variation
    set sta_crpr_enabled                    1
    set sta_recovery_removal_checks_enabled 1
    set sta_gated_clock_checks_enabled      1

    set macros {}
    set blocks {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock]} { dict set blocks [[$inst getMaster] getName] 1 }
    }
    foreach master [dict keys $blocks] {
        lappend macros {*}[get_cells -filter "ref_name == $master" *]
    }
    set registers {}
    foreach cell [all_registers -cells] { dict set registers [get_full_name $cell] 1 }

    # ------------------------------------------------------------------------
    # Queries
    # ------------------------------------------------------------------------

    proc find_objects {group kind patterns} {
        set found {}
        foreach pattern $patterns {
            switch $kind {
                macros    { set objects [lmap cell $::macros { expr {[string match $pattern [get_full_name $cell]] ? $cell : [continue]} }] }
                registers { set objects [lmap cell [get_cells -quiet $pattern] {
                                expr {[dict exists $::registers [get_full_name $cell]] ? $cell : [continue]} }] }
                cells     { set objects [get_cells -quiet $pattern] }
                pins      { set objects [get_pins -quiet $pattern] }
                inputs    { set objects [get_ports -quiet -filter "direction == input" $pattern] }
                outputs   { set objects [get_ports -quiet -filter "direction == output" $pattern] }
                clocks    { set objects [get_clocks -quiet $pattern] }
                default   { error "worst paths: group $group has an unknown kind $kind" }
            }
            if {![llength $objects]} { error "worst paths: group $group: $kind $pattern matches nothing" }
            lappend found {*}$objects
        }
        return $found
    }

    # Group paths end on functional inputs. Scan data and enable, the resets
    # and their asynchronous path group are left to the whole-block list.
    proc functional_pins {group cells} {
        set pins {}
        foreach pin [get_pins -of_objects $cells -filter "direction == input"] {
            if {[get_property $pin is_clock] || [regsub {^.*/} [get_full_name $pin] {}] in {SCD SCE RESET_B SET_B}} continue
            lappend pins $pin
        }
        if {![llength $pins]} { error "worst paths: group $group has no functional endpoint" }
        return $pins
    }

    proc group_paths {group filter} {
        set options {}
        foreach term $filter {
            lassign $term option kind patterns
            set objects [find_objects $group $kind $patterns]
            if {$option eq "-to" && $kind in {registers cells}} { set objects [functional_pins $group $objects] }
            lappend options $option $objects
        }
        set text ""
        catch {
            set text [capture {
                report_checks -path_delay $::delay {*}$options -format full_clock_expanded \
                    -fields {input_pins capacitance} -digits 4 -group_path_count 1 -endpoint_path_count 1
            }]
        }
        set found {}
        foreach path [read_paths $text] {
            if {[dict get $path path_group] ne "asynchronous"} { lappend found [list $path [dict get $path slack]] }
        }
        lsort -real -index 1 $found
    }

    # ------------------------------------------------------------------------
    # Worst path of each group
    # ------------------------------------------------------------------------

    set rows {}
    set excerpts {}
    dict for {name group} $groups {
        set modes [expr {[dict exists $group modes] ? [dict get $group modes] : {func}}]
        set untimed [expr {[dict exists $group untimed] ? [dict get $group untimed] : {}}]
        if {$mode ni $modes && ![dict exists $untimed $mode]} continue

        set worst {}
        foreach filter [dict get $group filters] {
            set found [group_paths $name $filter]
            if {[dict exists $untimed $mode]} {
                if {[llength $found]} { error "worst paths: group $name is declared untimed in $mode but has paths" }
                continue
            }
            if {![llength $found]} { error "worst paths: group $name: filter $filter finds no path" }
            if {![llength $worst] || [lindex $found 0 1] < [lindex $worst 1]} { set worst [lindex $found 0] }
        }
        if {[dict exists $untimed $mode]} {
            lappend rows [dict create kind untimed group $name title [dict get $group title] \
                mode $mode reason [dict get $untimed $mode]]
            continue
        }
        lappend rows [dict merge [lindex $worst 0] [dict create kind group group $name \
            title [dict get $group title] mode $mode]]
        if {$name eq "sram_read" && $corner eq "slow"} { lappend excerpts [lindex $worst 0] }
    }

    # ------------------------------------------------------------------------
    # Worst paths of the whole block
    # ------------------------------------------------------------------------

    set overall {}
    set text [capture {
        report_checks -path_delay $delay -format full_clock_expanded -fields {input_pins capacitance} -digits 4 \
            -group_path_count 5 -endpoint_path_count 1
    }]
    foreach path [read_paths $text] { lappend overall [list $path [dict get $path slack]] }
    if {![llength $overall]} { error "worst paths: no $delay path in mode $mode" }
    foreach entry [lrange [lsort -real -index 1 $overall] 0 4] {
        lappend rows [dict merge [lindex $entry 0] [dict create kind overall mode $mode]]
    }
    set excerpts [linsert $excerpts 0 [lindex [lsort -real -index 1 $overall] 0 0]]

    # ------------------------------------------------------------------------
    # Excerpts
    # ------------------------------------------------------------------------

    # The middle of a long data path is left out.
    proc trim_report {text start} {
        set lines [split [string trimright $text] \n]
        set launch -1
        set index 0
        foreach line $lines {
            if {$launch < 0 && [regexp {\s[\^v]\s(\S+)\s\(} $line -> pin] && [instance_of $pin] eq $start} {
                set launch $index
            }
            if {[regexp {data arrival time} $line]} break
            incr index
        }
        set keep_to   [expr {$index - 4}]
        set keep_from [expr {$launch + 7}]
        if {$launch < 0 || $keep_to - $keep_from < 3} { return [join $lines \n] }
        join [concat [lrange $lines 0 [expr {$keep_from - 1}]] \
            [list [format "%18s (%d lines left out)" ... [expr {$keep_to - $keep_from}]]] \
            [lrange $lines $keep_to end]] \n
    }

    set channel [open $result_dir/${corner}_$mode.excerpts w]
    foreach path $excerpts {
        set from [dict get $path start_pin]
        set to   [dict get $path end_pin]
        set from_object [expr {[string first / $from] < 0 ? [get_ports $from] : [get_pins $from]}]
        set to_object   [expr {[string first / $to] < 0 ? [get_ports $to] : [get_pins $to]}]
        set text [capture {
            report_checks -path_delay $delay -from $from_object -to $to_object \
                -format full_clock_expanded -digits 3
        }]
        puts $channel [list [dict get $path start] [dict get $path end] [trim_report $text [dict get $path start]]]
    }
    close $channel

    lappend rows [dict create kind session corner $corner mode $mode liberty $liberty revision $revision spef $spef \
        unloaded $unloaded]
    set channel [open $result_dir/${corner}_$mode.paths w]
    foreach row $rows { puts $channel $row }
    close $channel
    puts "worst paths: $corner $mode, [llength $rows] rows in $result_dir"

} else {

    # ------------------------------------------------------------------------
    # Summary document
    # ------------------------------------------------------------------------

    set run $::env(WORST_PATHS_RUN)
    if {$run eq ""} { error "worst paths: WORST_PATHS_RUN must name the run" }
    set sessions {slow_func slow_shift fast_func fast_shift}
    set rows {}
    foreach session $sessions {
        set channel [open [need_file $result_dir/$session.paths]]
        foreach line [split [string trim [read $channel]] \n] {
            lappend rows [dict merge $line [dict create session $session]]
        }
        close $channel
    }

    # ------------------------------------------------------------------------
    # Sign-off run
    # ------------------------------------------------------------------------

    # The sign-off run must have timed this layout, so the checksum that its
    # report gives the layout's DEF must be that of the flow's own.
    set signoff_dir $::env(WORST_PATHS_SIGNOFF)
    set channel [open [need_file $signoff_dir/report.json]]
    set report [read $channel]
    close $channel
    if {![regexp {"verdict":\s*"([^"]*)"} $report -> verdict]} {
        error "worst paths: no verdict in $signoff_dir/report.json"
    }
    set key [string first "\"$layout\":" $report]
    if {$key < 0 || ![regexp -start $key {:\s*"([0-9a-f]{64})"} $report -> recorded]} {
        error "worst paths: $signoff_dir/report.json records no checksum of $layout"
    }
    if {[lindex [exec sha256sum [need_file $layout]] 0] ne $recorded} {
        error "worst paths: $layout is not the layout that the sign-off run in $signoff_dir timed"
    }

    proc ns {value} {
        if {$value eq ""} { return "" }
        format %.3f $value
    }

    proc cells {count} { expr {$count == 1 ? "1 cell" : "$count cells"} }

    proc stage_text {path} {
        set stage [dict get $path largest]
        lassign $stage kind cell load instance
        switch $kind {
            launch  { set text "[expr {[string match RM_* $cell] ? {SRAM read} : {clock to Q}}] of $cell" }
            cell    { set text "$cell $instance" }
            wire    { set text "wire to $cell" }
            default { return "none" }
        }
        if {$load ne ""} { append text [format " driving %.0f fF" [expr {1000 * $load}]] }
        format "%s ns, %s" [ns [dict get $path largest_ns]] $text
    }

    # Simple reStructuredText table from a header and rows.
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

    proc select {rows session kind} {
        lmap row $rows { expr {[dict get $row session] in $session && [dict get $row kind] eq $kind ? $row : [continue]} }
    }

    proc group_tables {rows sessions} {
        set summary {}
        set ends {}
        foreach row [select $rows $sessions group] {
            lappend summary [list [dict get $row title] [dict get $row mode] [ns [dict get $row slack]] \
                [dict get $row depth] [ns [dict get $row cells]] [ns [dict get $row wires]] \
                [ns [dict get $row skew]] [stage_text $row]]
            lappend ends [list [dict get $row title] [dict get $row start] [dict get $row end_pin]]
        }
        list [table {Group Mode {Slack (ns)} Depth {Cells (ns)} {Wires (ns)} {Skew (ns)} {Largest stage}} $summary] \
            [table {Group Startpoint Endpoint} $ends]
    }

    proc overall_table {rows session} {
        set lines {}
        foreach row [select $rows $session overall] {
            lappend lines [list [ns [dict get $row slack]] [dict get $row path_group] [dict get $row start] \
                [dict get $row end_pin] [dict get $row depth] [stage_text $row]]
        }
        table {{Slack (ns)} {Path group} Startpoint Endpoint Depth {Largest stage}} $lines
    }

    proc untimed_text {rows} {
        join [lmap row [select $rows {slow_func fast_func} untimed] {
            expr {[dict get $row session] eq "slow_func" ? "[dict get $row title] is untimed in [dict get $row mode] mode, because [dict get $row reason], so its row is taken from shift mode." : [continue]}
        }] " "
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

    proc notes {rows} {
        set sections {}
        set number 0
        foreach row [select $rows {slow_func slow_shift} group] {
            set sentences [list "The setup path runs from [dict get $row start] to [dict get $row end_pin] through\
                [cells [dict get $row depth]]. Its data takes [ns [dict get $row cells]] ns in cells and\
                [ns [dict get $row wires]] ns along wires, and its largest stage is [stage_text $row]."]
            if {[dict get $row external] > 0} {
                lappend sentences "The budget outside the block is [ns [dict get $row external]] ns."
            }
            foreach hold [select $rows {fast_func fast_shift} group] {
                if {[dict get $hold group] ne [dict get $row group]} continue
                set skew [expr {[dict get $hold skew] eq "" ? "" : ", with a clock skew of [ns [dict get $hold skew]] ns"}]
                lappend sentences "The worst hold path, with [ns [dict get $hold slack]] ns, runs from\
                    [dict get $hold start] to [dict get $hold end_pin] through [cells [dict get $hold depth]]$skew."
            }
            set heading "3.[incr number] [dict get $row title]"
            set text [regsub -all {\s+} [join $sentences " "] " "]
            lappend sections "$heading\n[string repeat - [string length $heading]]\n\n[wrap $text]"
        }
        join $sections "\n\n"
    }

    # ------------------------------------------------------------------------
    # Agreement with sign-off
    # ------------------------------------------------------------------------

    # Sign-off's slack of every endpoint, by startpoint, from the table that
    # its timing writes for each mode and corner. Problems are collected, so
    # that one run lists them all.
    proc signoff_slacks {file side} {
        upvar problems problems
        if {![file isfile $file]} {
            lappend problems "missing file $file"
            return {}
        }
        set slacks {}
        set number 0
        set channel [open $file]
        while {[gets $channel line] >= 0} {
            incr number
            if {![string match "slack\t*" $line]} continue
            lassign [split $line \t] kind path_side role port slack end start
            if {$path_side ne $side} continue
            if {![string is double -strict $slack] || $end eq ""} {
                lappend problems "$file:$number: slack not a number or no endpoint: $line"
                continue
            }
            dict lappend slacks $end [list [regsub {/[^/]+$} $start {}] $slack]
        }
        close $channel
        if {![dict size $slacks]} { lappend problems "$file holds no $side slack" }
        return $slacks
    }

    set tolerance 10.0
    set problems {}
    set agreement {}
    foreach session $sessions {
        lassign [split $session _] corner mode
        set side   [dict get {slow max fast min} $corner]
        set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
        set check  "[dict get {slow Setup fast Hold} $corner] $mode"
        set slacks [signoff_slacks $signoff_dir/timing/$mode/$suffix/sta.tsv $side]
        if {![llength [select $rows $session session]]} {
            lappend problems "$result_dir/$session.paths names no libraries or parasitics"
        }
        if {![llength [select $rows $session overall]]} {
            lappend problems "$result_dir/$session.paths holds no whole-block path"
        }
        set rank 0
        foreach row [concat [select $rows $session overall] [select $rows $session group]] {
            set end   [dict get $row end_pin]
            set start [dict get $row start]
            set here  [dict get $row slack]
            set path  [expr {[dict get $row kind] eq "overall" ? "Whole block [incr rank]" : [dict get $row title]}]
            set found {}
            set others {}
            if {[dict exists $slacks $end]} {
                foreach entry [dict get $slacks $end] {
                    if {[lindex $entry 0] eq $start} { lappend found [lindex $entry 1] } else { lappend others [lindex $entry 1] }
                }
            }

            # A group's path may end where sign-off's worst path starts
            # elsewhere. Sign-off's slack can then only be the lower one.
            if {![llength $found] && [llength $others] && [dict get $row kind] eq "group"} {
                set there [tcl::mathfunc::min {*}$others]
                if {1000 * ($there - $here) > $tolerance} {
                    lappend problems [format "%s: %s: sign-off's worst slack %.4f ns from another startpoint is above %.4f ns here" \
                        $check $end $there $here]
                }
                lappend agreement [list $check $path $end [ns $here] [ns $there] "other startpoint"]
                continue
            }
            if {![llength $found]} {
                lappend problems "$check: sign-off gives no slack for $end from $start"
                lappend agreement [list $check $path $end [ns $here] none ""]
                continue
            }
            set there [tcl::mathfunc::min {*}$found]
            set difference [expr {1000 * ($here - $there)}]
            if {abs($difference) > $tolerance} {
                lappend problems [format "%s: %s from %s: %.4f ns differs from sign-off by %.1f ps (sign-off %.4f ns)" \
                    $check $end $start $here [expr {abs($difference)}] $there]
            }
            lappend agreement [list $check $path $end [ns $here] [ns $there] [format %.1f [expr {abs($difference) < 0.05 ? 0 : $difference}]]]
        }
    }
    if {[llength $problems]} {
        error "worst paths: the paths disagree with sign-off in $signoff_dir:\n[join $problems \n]"
    }

    set excerpts {}
    foreach session $sessions {
        set channel [open [need_file $result_dir/$session.excerpts]]
        dict set excerpts $session [read $channel]
        close $channel
    }

    set excerpt_list [concat [dict get $excerpts slow_func] [lrange [dict get $excerpts fast_func] 0 2]]
    set excerpt_text {}
    set number 0
    foreach {start end report} $excerpt_list title {{Worst setup path} {Worst SRAM read} {Worst hold path}} {
        if {$start eq ""} break
        set heading "6.[incr number] $title"
        set trimmed [expr {[string match "*lines left out*" $report] ? ", with the middle of the data path left out" : ""}]
        lappend excerpt_text $heading [string repeat - [string length $heading]] ""
        lappend excerpt_text [wrap "The report below is the path from $start to $end$trimmed."] "" "::" ""
        foreach line [split $report \n] { lappend excerpt_text [string trimright "   $line"] }
        lappend excerpt_text ""
    }

    lassign [group_tables $rows {slow_func slow_shift}] setup_summary setup_ends
    lassign [group_tables $rows {fast_func fast_shift}] hold_summary hold_ends
    set channel [open [need_file [mode_sdc func]]]
    if {![regexp -line {^\s*set_timing_derate\s+-late\s+-cell_delay\s+([0-9.]+)} [read $channel] -> late]} {
        error "worst paths: no late cell derate in [mode_sdc func]"
    }
    close $channel
    set derate [format %.0f%% [expr {100 * ($late - 1)}]]

    set revisions [lsort -unique [lmap row [select $rows $sessions session] { dict get $row revision }]]
    set unloaded [tcl::mathfunc::max {*}[lmap row [select $rows $sessions session] { dict get $row unloaded }]]
    set agreement_table [table {Check Path Endpoint {Slack (ns)} {Sign-off (ns)} {Difference (ps)}} $agreement]

    set title "Worst paths by group, $run"
    set document [subst {.. Generated by scripts/worst_paths.tcl from $layout and the sign-off run in $signoff_dir ($run).
.. Do not edit: rerun make worst-paths.

[string repeat = [string length $title]]
$title
[string repeat = [string length $title]]

[wrap "The worst path of each timing group of the routed block of $run is listed
below. The paths are timed by OpenROAD, the timer that sign-off runs, on the
layout that sign-off read ($layout), with the parasitics that sign-off
extracted from it and the cell Liberty that its timing reads (revision
[join $revisions {, }]). The sign-off run is the one in $signoff_dir, with the
verdict $verdict, and section 5 compares every slack below with it. Each
corner is timed in a session of its own, with only that corner's libraries
loaded, the mode's constraints, propagated clocks and the $derate derates that
the constraints set. Setup is timed at the slow corner (1.08 V, 125 C) and
hold at the fast corner (1.32 V, -40 C). Every net with a load is annotated
from the SPEF, and the $unloaded drivers that it leaves out drive no load."]

[wrap "Depth counts the cells between the launching register or input port and
the capturing register or output port, without the clock network and the
launching register. Cells and wires are the data path's delay in cells (clock
to Q included) and in wires. Skew is the capture clock's arrival minus the
launch clock's, both from their edge. For a port path, the launch or capture
clock is the register that the port's delay refers to. Where a group names
its capturing registers, its paths end on their functional data inputs, so
their scan and reset pins appear only in the whole-block lists."]


1 Setup at the slow corner
==========================

1.1 Groups
----------

[wrap "The worst setup path of each group is listed below. [untimed_text $rows]"]

$setup_summary

The start and end points of those paths are listed below.

$setup_ends

1.2 Whole block
---------------

The five worst setup, recovery and delay-bound paths of the functional mode,
each to its own endpoint, are listed below.

[overall_table $rows slow_func]


2 Hold at the fast corner
=========================

2.1 Groups
----------

The worst hold path of each group is listed below.

$hold_summary

The start and end points of those paths are listed below.

$hold_ends

2.2 Whole block
---------------

The five worst hold and removal paths of the functional mode, each to its own
endpoint, are listed below.

[overall_table $rows fast_func]


3 Paths by group
================

[notes $rows]


4 Scan shift
============

The five worst setup and recovery paths of scan shift at the slow corner are
listed below.

[overall_table $rows slow_shift]

The five worst hold paths of scan shift at the fast corner are listed below.

[overall_table $rows fast_shift]


5 Agreement with sign-off
=========================

[wrap "Each slack above is compared below with the slack that sign-off's timing
of the same mode and corner gives the same endpoint from the same startpoint,
in the slack table of $signoff_dir/timing. The difference is the slack here
minus that of sign-off. The document is written only when every difference is
within [format %.0f $tolerance] ps. Where sign-off's worst path to a group's endpoint
starts elsewhere, its slack is listed and must not be above the one here by
more than that."]

$agreement_table


6 Report excerpts
=================

[join $excerpt_text \n]}]

    set channel [open $::env(WORST_PATHS_RST) w]
    puts -nonewline $channel "[string trimright $document]\n"
    close $channel
    puts "worst paths: $::env(WORST_PATHS_RST) written for $run"
}
