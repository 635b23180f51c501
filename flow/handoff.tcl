# ============================================================================
# handoff.tcl  Abstract, timing models and views for chip integration
# ============================================================================
#
# Run once for each corner with HANDOFF_CORNER set, which writes that
# corner's timing model, and once without it for the other views. Helper
# files stay in the work folder, so the hand-off folder holds views alone.

set flow_dir    $::env(FLOW_DIR)
set handoff_dir $flow_dir/handoff
set work_dir    $flow_dir/handoff_work
file mkdir $handoff_dir $work_dir
set_thread_count $::env(NUM_THREADS)

if {[info exists ::env(HANDOFF_CORNER)]} {

    # ------------------------------------------------------------------------
    # Timing model of one corner
    # ------------------------------------------------------------------------

    # Only this corner's libraries are read. With both loaded, the fast model
    # would carry the slow clock-to-output times and hide hold misses at the
    # chip level.
    set corner $::env(HANDOFF_CORNER)
    set suffix [dict get {slow slow_1p08V_125C fast fast_1p32V_m40C} $corner]
    set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
    set cell_liberty_dir $kit/sg13g2_stdcell/lib
    if {[info exists ::env(CELL_LIBERTY_DIR)] && $::env(CELL_LIBERTY_DIR) ne ""} {
        set cell_liberty_dir $::env(CELL_LIBERTY_DIR)
    }
    read_liberty $cell_liberty_dir/sg13g2_stdcell_$suffix.lib
    foreach master [expr {[info exists ::env(SRAM_MASTERS)] && $::env(SRAM_MASTERS) ne "" ? $::env(SRAM_MASTERS) : {RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_1P_512x32_c2_bm_bist RM_IHPSG13_1P_512x64_c2_bm_bist}}] {
        read_liberty $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $suffix].lib
    }
    read_db   $flow_dir/final.odb
    read_spef $flow_dir/final_$corner.spef

    # The functional constraints without their driving cells. A driving cell
    # on the clock port would be counted into every arc of the model, and the
    # chip's own drivers take its place. A grade with its own functional
    # constraints names them in HANDOFF_SDC.
    set func_sdc constraints/zaratite_func.sdc
    if {[info exists ::env(HANDOFF_SDC)] && $::env(HANDOFF_SDC) ne ""} { set func_sdc $::env(HANDOFF_SDC) }
    set channel [open $func_sdc]
    set constraints [regsub -all -line {^\s*set_driving_cell\s.*$} [read $channel] {}]
    close $channel
    set model_sdc $work_dir/model_$corner.sdc
    set channel [open $model_sdc w]
    puts $channel $constraints
    close $channel

    set ::clock_tree_built 1
    source $model_sdc
    write_timing_model -library_name zaratite_$corner -cell_name zaratite $handoff_dir/zaratite_$corner.lib

} else {

    # ------------------------------------------------------------------------
    # Abstract, netlist, parasitics and constraints
    # ------------------------------------------------------------------------

    read_db $flow_dir/final.odb

    # Every layer that the block uses is blocked over the whole die, so the
    # chip routes over it on TopMetal2 alone. The pins' antenna areas are
    # checked against the routed nets before the abstract is handed off.
    write_abstract_lef -bloat_occupied_layers $work_dir/zaratite_abstract.lef

    file copy -force $flow_dir/final.v $handoff_dir/zaratite.v
    foreach corner {slow fast} {
        file copy -force $flow_dir/final_$corner.spef $handoff_dir/zaratite_$corner.spef
    }
    foreach mode {func shift} {
        file copy -force $flow_dir/final_$mode.sdc $handoff_dir/zaratite_$mode.sdc
    }
}
