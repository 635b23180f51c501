# ============================================================================
# zaratite_shift.sdc  Scan shift timing of the zaratite block
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# Both clocks run at the 25 MHz shift rate with the same zero phase.
set shift_period 40.0
create_clock -name clk  -period $shift_period [get_ports clk]
create_clock -name aclk -period $shift_period [get_ports aclk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# The two clock pins may arrive up to 0.1 ns apart at the block.
foreach {launch capture} {clk aclk aclk clk} {
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -setup 0.35
    set_clock_uncertainty -from [get_clocks $launch] -to [get_clocks $capture] -hold  0.15
}

# ----------------------------------------------------------------------------
# Variation
# ----------------------------------------------------------------------------

set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# ----------------------------------------------------------------------------
# Drivers and loads
# ----------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.020 [all_outputs]

# ----------------------------------------------------------------------------
# Test ports
# ----------------------------------------------------------------------------

# Shift runs in test mode, where the reset pins drive the registers
# directly. Scan enable stays free, so shift and capture are both timed.
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Resets
# ----------------------------------------------------------------------------

# rst_n and aresetn are asynchronous at the pins. Their paths keep a bound of
# half the shift period in place of a port budget, and have no hold check.
# The zero input delay only names their clock.
foreach {reset clock} {rst_n clk aresetn aclk} {
    set_input_delay 0.0 -clock $clock [get_ports $reset]
    set_max_delay [expr {$shift_period / 2}] -ignore_clock_latency -from [get_ports $reset]
    set_false_path -hold -from [get_ports $reset]
}

# ----------------------------------------------------------------------------
# Ports of the clk domain, half the shift period outside
# ----------------------------------------------------------------------------

set port_budget [expr {$shift_period / 2}]
set outside [at_mean_arrival clk]
set clk_inputs  [get_ports {scan_en scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4]
                            scan_in[5] scan_in[6] hit*_valid hit*_word[*] road_valid road_end
                            road_id[*] track_ready}]
set clk_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4]
                            scan_out[5] scan_out[6] hit*_ready road_ready track_valid
                            track_data[*]}]
set_input_delay  {*}$outside -max $port_budget $clk_inputs
set_input_delay  {*}$outside -min 0.0          $clk_inputs
set_output_delay {*}$outside -max $port_budget $clk_outputs
set_output_delay {*}$outside -min 0.0          $clk_outputs

# ----------------------------------------------------------------------------
# Ports of the aclk domain, half the shift period outside
# ----------------------------------------------------------------------------

set outside [at_mean_arrival aclk]
set aclk_inputs  [get_ports {scan_in[7] axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*]
                             axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set aclk_outputs [get_ports {scan_out[7] axi_awready axi_wready axi_bvalid axi_bresp[*]
                             axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay  {*}$outside -max $port_budget $aclk_inputs
set_input_delay  {*}$outside -min 0.0          $aclk_inputs
set_output_delay {*}$outside -max $port_budget $aclk_outputs
set_output_delay {*}$outside -min 0.0          $aclk_outputs
