# ============================================================================
# setup.tcl  Libraries, corners and wire models for every stage
# ============================================================================

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------

set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set sram_masters {
    RM_IHPSG13_2P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x32_c2_bm_bist
    RM_IHPSG13_1P_512x64_c2_bm_bist
}
# A derivative with other memories names its masters in SRAM_MASTERS.
if {[info exists ::env(SRAM_MASTERS)] && $::env(SRAM_MASTERS) ne ""} {
    set sram_masters $::env(SRAM_MASTERS)
}

# The cell Liberty is the kit's, unless a grade names another folder in
# CELL_LIBERTY_DIR: the faster grade reads the copy that sign-off times with.
set cell_liberty_dir $kit/sg13g2_stdcell/lib
if {[info exists ::env(CELL_LIBERTY_DIR)] && $::env(CELL_LIBERTY_DIR) ne ""} {
    set cell_liberty_dir $::env(CELL_LIBERTY_DIR)
}

define_corners slow fast
foreach {corner suffix} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
    read_liberty -corner $corner $cell_liberty_dir/sg13g2_stdcell_$suffix.lib
    foreach master $sram_masters {
        read_liberty -corner $corner $kit/sg13g2_sram/lib/${master}_[string map {m40C m55C} $suffix].lib
    }
}

# ----------------------------------------------------------------------------
# Design views
# ----------------------------------------------------------------------------

# Stages after the floorplan open the database of the stage before.
if {[info exists stage_input]} {
    read_db $stage_input
} else {
    # The technology and cell LEFs are the flow platform's, which sign-off
    # reads too: the kit's own name their via rules otherwise, and a DEF
    # written with one cannot be read with the other.
    set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
    read_lef $platform/sg13g2_tech.lef
    read_lef $platform/sg13g2_stdcell.lef
    foreach master $sram_masters {
        read_lef $kit/sg13g2_sram/lef/$master.lef
    }
    read_verilog $::env(NETLIST)
    link_design zaratite
}

# A constraint that matches nothing stops the stage.
with_output_to_variable sdc_messages { read_sdc $::env(FLOW_SDC) }
puts -nonewline $sdc_messages
if {[regexp -line {^\[WARNING STA-\d+\].*(not found|does nothing).*$} $sdc_messages miss]} {
    error "constraints: $miss"
}

# ----------------------------------------------------------------------------
# Steps of a grade
# ----------------------------------------------------------------------------

# The stage scripts call grade_step at fixed points. A grade other than the
# standard one keeps its own steps in the folder FLOW_GRADE_STEPS, one file a
# point; the standard grade has none, so the calls do nothing there.
proc grade_step {name} {
    if {![info exists ::env(FLOW_GRADE_STEPS)] || $::env(FLOW_GRADE_STEPS) eq ""} return
    set script [file join $::env(FLOW_GRADE_STEPS) $name.tcl]
    if {[file exists $script]} {
        puts "grade step: $script"
        uplevel #0 [list source $script]
    }
}

# ----------------------------------------------------------------------------
# Wires and cells
# ----------------------------------------------------------------------------

# Layer and wire resistance and capacitance come from the kit's flow platform.
# Its settings also give every via 0.002 ohm in the database, where the
# technology LEF and sign-off's extraction have 20 ohm; the standard grade is
# built with them as released, and the faster grade sets the LEF's back.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
grade_step after_wire_rc

# Signals and clocks route on Metal2 to Metal5. The floorplan sets this once
# it has made the tracks.
if {[info exists stage_input]} {
    set_routing_layers -signal Metal2-Metal5 -clock Metal2-Metal5
}

# Repair may not bring in the plain clock gate, the bus keeper or latches.
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dlh* sg13g2_dll*}
