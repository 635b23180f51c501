# ============================================================================
# synth.tcl  Synthesis of the zaratite block with gatesyn
# ============================================================================

# Output folder, constraints and RTL files from the command line
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
file mkdir $out_dir

set_thread_count $::env(NUM_THREADS)

# ----------------------------------------------------------------------------
# Libraries, slow corner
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

# The standard cells come first, because the first library sets the units.
# They are the kit's, unless a grade names another folder in
# CELL_LIBERTY_DIR: the faster grade reads the copy that sign-off times with.
set cell_liberty_dir $kit/sg13g2_stdcell/lib
if {[info exists ::env(CELL_LIBERTY_DIR)] && $::env(CELL_LIBERTY_DIR) ne ""} {
    set cell_liberty_dir $::env(CELL_LIBERTY_DIR)
}
read_liberty $cell_liberty_dir/sg13g2_stdcell_slow_1p08V_125C.lib
foreach master $sram_masters {
    read_liberty $kit/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}

# The LEFs give the wire estimate of the process instead of a wire load model.
# Technology and cells are read as the layout reads them, from the flow
# platform.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
read_lef $platform/sg13g2_tech.lef
read_lef $platform/sg13g2_stdcell.lef
foreach master $sram_masters {
    read_lef $kit/sg13g2_sram/lef/$master.lef
}

# ----------------------------------------------------------------------------
# Cells kept out
# ----------------------------------------------------------------------------

# Scan flip-flops come in at the scan swap, so synthesis must not use their
# scan input as a data enable. Latches, the plain clock gate and the bus
# keeper have no place in this design.
set_dont_use {
    sg13g2_sdf*
    sg13g2_dlh*
    sg13g2_dll*
    sg13g2_lgcp_1
    sg13g2_sighold
    sg13g2_dlygate*
}

# ----------------------------------------------------------------------------
# Registers and clock gates
# ----------------------------------------------------------------------------

# Registers keep their names and polarity, and equal or constant ones stay, so
# that the RTL check pairs every register and the per-lane copies survive.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros

# Enables become scan clock gates. Their test enable is joined to scan_en
# at the scan swap in layout.
set_clock_gating -cells sg13g2_slgcp_1

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

# The units of the top, and the fitter's lanes and chi-square, stay modules,
# so that every cell carries its unit's path: for the count by unit and for
# the floorplan, which holds each lane under its slice of a constant bank.
# The netlist is written flat.
set sram_wrappers [lmap master $sram_masters {
    string tolower [regsub {^RM_IHPSG13_(\d)P_(\d+x\d+)_.*$} $master {sram_\1p_\2}]
}]
set_keep_hierarchy [list \
    hit_writer buffer_control road_input combination_generator fitter fit_lane chi_square \
    road_warrior track_output axi_slave config_registers {*}$sram_wrappers]

read_rtl -top zaratite {*}$rtl_files
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist -flat -paths $out_dir/zaratite.v
report_results > $out_dir/results.rpt
report_estimate -path_count 4 > $out_dir/estimate.rpt
report_cell_usage -flat > $out_dir/cells.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out_dir/checks.rpt

# Cells and area by unit. A cell's unit is the path of the innermost kept
# module that holds it, up to the last slash, or else the first level of its
# name.
foreach cell [get_cells *] {
    set name [get_full_name $cell]
    if {[string first / $name] > 0} {
        set unit [join [lrange [split $name /] 0 end-1] .]
    } elseif {[string first . $name] > 0} {
        set unit [lindex [split $name .] 0]
    } else {
        set unit "(top)"
    }
    set area [get_property $cell area]
    if {$area eq ""} { set area 0.0 }
    if {![info exists unit_cells($unit)]} {
        set unit_cells($unit) 0
        set unit_area($unit) 0.0
    }
    incr unit_cells($unit)
    set unit_area($unit) [expr {$unit_area($unit) + $area}]
}
set report [open $out_dir/units.rpt w]
puts $report [format "%-32s %8s %12s" unit cells area_um2]
set all_cells 0
set all_area 0.0
foreach unit [lsort [array names unit_cells]] {
    puts $report [format "%-32s %8d %12.1f" $unit $unit_cells($unit) $unit_area($unit)]
    incr all_cells $unit_cells($unit)
    set all_area [expr {$all_area + $unit_area($unit)}]
}
puts $report [format "%-32s %8d %12.1f" total $all_cells $all_area]
close $report
