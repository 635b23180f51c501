// ============================================================================
// sram_1p_512x64.sv  Single-port 64-bit macro wrapper with bit mask
// ============================================================================

module sram_1p_512x64 (
  input  logic        clock,
  input  logic        scan_enable,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [8:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  output logic [63:0] read_data
);

  logic        memory_enable;
  logic        write_access;
  logic        read_access;
  logic [63:0] read_pins;
  logic [63:0] captured;

  // no access during scan shift
  assign memory_enable = enable & ~scan_enable;
  assign write_access  = memory_enable & write_enable;
  assign read_access   = memory_enable & ~write_enable;

  // A mask bit of 1 lets its data bit be written.
  RM_IHPSG13_1P_512x64_c2_bm_bist u_macro (
    .A_CLK       (clock),
    .A_MEN       (memory_enable),
    .A_WEN       (write_access),
    .A_REN       (read_access),
    .A_ADDR      (address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (read_pins),
    .A_BM        (write_mask),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (9'd0),
    .A_BIST_DIN  (64'd0),
    .A_BIST_BM   (64'd0)
  );

  // The macro's clock-to-output leaves little of the period, so its pins feed
  // this register alone, loaded every cycle.
  always_ff @(posedge clock) begin
    captured <= read_pins;
  end

  assign read_data = captured;

endmodule
