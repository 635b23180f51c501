// ============================================================================
// sram_2p_512x32.sv  Hit store macro wrapper, write port A, read port B
// ============================================================================

module sram_2p_512x32 (
  input  logic        clock,
  input  logic        scan_enable,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  logic        write_access;
  logic        read_access;
  logic [31:0] read_pins;
  logic [31:0] captured;

  // no access during scan shift
  assign write_access = write_enable & ~scan_enable;
  assign read_access  = read_enable & ~scan_enable;

  // Port A only writes, so its read data is left open.
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (write_access),
    .A_WEN       (write_access),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    /* verilator lint_off PINCONNECTEMPTY */
    .A_DOUT      (),
    /* verilator lint_on PINCONNECTEMPTY */
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clock),
    .B_MEN       (read_access),
    .B_WEN       (1'b0),
    .B_REN       (read_access),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_pins),
    .B_BM        (32'd0),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (9'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // The macro's clock-to-output leaves little of the period, so its pins feed
  // this register alone, loaded every cycle.
  always_ff @(posedge clock) begin
    captured <= read_pins;
  end

  assign read_data = captured;

endmodule
