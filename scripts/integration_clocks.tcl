# ============================================================================
# integration_clocks.tcl  Clock insertion delay of one corner
# ============================================================================

set corner $::env(INTEGRATION_CORNER)
set_thread_count [expr {[info exists ::env(NUM_THREADS)] ? $::env(NUM_THREADS) : 4}]

# ----------------------------------------------------------------------------
# One corner's libraries, database and parasitics
# ----------------------------------------------------------------------------

set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_liberty_dir $kit/sg13g2_stdcell/lib
if {[info exists ::env(CELL_LIBERTY_DIR)] && $::env(CELL_LIBERTY_DIR) ne ""} { set cell_liberty_dir $::env(CELL_LIBERTY_DIR) }
read_liberty $cell_liberty_dir/sg13g2_stdcell_$suffix.lib
foreach master [expr {[info exists ::env(SRAM_MASTERS)] && $::env(SRAM_MASTERS) ne "" ? $::env(SRAM_MASTERS) : {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}}] {
    read_liberty $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $suffix].lib
}
read_db   $::env(INTEGRATION_DB)
read_spef $::env(INTEGRATION_SPEF)

# The chip drives the clock pins with its own tree, so the drivers that the
# constraints put on the inputs are left out, as in the Liberty views.
set channel [open $::env(INTEGRATION_SDC)]
set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $channel] {}]
close $channel
set model_sdc $::env(INTEGRATION_WORK)/clocks_$corner.sdc
set channel [open $model_sdc w]
puts $channel $constraints
close $channel

set ::clock_tree_built 1
source $model_sdc

# ----------------------------------------------------------------------------
# Arrival at register and SRAM clock pins
# ----------------------------------------------------------------------------

set lines {}
foreach clock {clk aclk} {
    set arrivals [dict create registers {} sram {}]
    foreach pin [all_registers -clock $clock -edge_triggered -clock_pins] {
        set early [get_property $pin arrival_min_rise]
        set late  [get_property $pin arrival_max_rise]
        if {![string is double -strict $early] || ![string is double -strict $late]
            || abs($early) > 1e6 || abs($late) > 1e6} {
            error "clock pin [get_full_name $pin] of $clock has no arrival"
        }
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        set sinks [expr {[[$inst getMaster] isBlock] ? "sram" : "registers"}]
        dict lappend arrivals $sinks [expr {($early + $late) / 2.0}]
    }
    if {![llength [dict get $arrivals registers]]} {
        error "no register is clocked by $clock"
    }
    dict for {sinks values} $arrivals {
        if {![llength $values]} continue
        set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
        lappend lines [format "%s %s %s %d %.4f %.4f %.4f" $clock $corner $sinks [llength $values] \
            [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
    }
}

set channel [open $::env(INTEGRATION_OUT) w]
puts $channel [join $lines \n]
close $channel
