// ============================================================================
// netlist.v  Five registers, two of them behind a clock gate
// ============================================================================

module gating_case (clk, aclk, rst_n, scan_en, enable, d, q);
  input clk;
  input aclk;
  input rst_n;
  input scan_en;
  input enable;
  input [1:0] d;
  output [4:0] q;
  wire clk_root;
  wire gated;
  wire gated_leaf;
  wire clk_inverted;
  wire clk_leaf;

  // Gated bank
  sg13g2_buf_8 clk_root_buffer (.A(clk), .X(clk_root));
  sg13g2_slgcp_1 \u_core.bank_gate.u_cell  (.GATE(enable), .SCE(scan_en), .CLK(clk_root), .GCLK(gated));
  sg13g2_buf_4 gated_buffer (.A(gated), .X(gated_leaf));
  sg13g2_sdfrbpq_1 \u_core.bank[0]$_DFFE_PP_  (.Q(q[0]), .CLK(gated_leaf), .RESET_B(rst_n), .SCD(d[0]), .D(d[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \u_core.bank[1]$_DFFE_PP_  (.Q(q[1]), .CLK(gated_leaf), .RESET_B(rst_n), .SCD(q[0]), .D(d[1]), .SCE(scan_en));

  // Ungated through two inverters
  sg13g2_inv_2 clk_inverter_first (.A(clk_root), .Y(clk_inverted));
  sg13g2_inv_2 clk_inverter_second (.A(clk_inverted), .Y(clk_leaf));
  sg13g2_sdfrbpq_1 \g_lane[0].u_sync.first_stage$_DFF_P_  (.Q(q[2]), .CLK(clk_leaf), .RESET_B(rst_n), .SCD(q[1]), .D(d[0]), .SCE(scan_en));
  sg13g2_sdfrbpq_1 \g_lane[1].u_sync.first_stage$_DFF_P_  (.Q(q[3]), .CLK(clk_leaf), .RESET_B(rst_n), .SCD(q[2]), .D(d[1]), .SCE(scan_en));

  // Ungated on the second clock port
  sg13g2_sdfrbpq_1 ready_reg (.Q(q[4]), .CLK(aclk), .RESET_B(rst_n), .SCD(q[3]), .D(enable), .SCE(scan_en));
endmodule
