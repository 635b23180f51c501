// ============================================================================
// bank_read_probe.sv  Constant bank accesses within a power window
// ============================================================================

module bank_read_probe (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_WEN,
  input logic A_REN
);

  timeunit 1ns;
  timeprecision 1ps;

  real window_from;
  real window_to;
  int  reads;
  int  writes;
  int  edges;

  initial begin
    if (!$value$plusargs("window_from_ns=%f", window_from)) window_from = -1.0;
    if (!$value$plusargs("window_to_ns=%f", window_to)) window_to = -1.0;
  end

  // Accesses as the macro's Liberty tells them apart, at each rising clock edge
  always @(posedge A_CLK) begin
    if ($realtime > window_from && $realtime < window_to) begin
      edges = edges + 1;
      if (A_MEN === 1'b1 && A_REN === 1'b1 && A_WEN !== 1'b1) reads = reads + 1;
      if (A_MEN === 1'b1 && A_WEN === 1'b1) writes = writes + 1;
    end
  end

  final begin
    if (window_from < 0.0 || window_to <= window_from)
      $display("bank probe: %m has no window");
    else
      $display("bank probe: %m reads %0d writes %0d edges %0d from %0.3f to %0.3f ns",
               reads, writes, edges, window_from, window_to);
  end

endmodule

bind RM_IHPSG13_1P_512x64_c2_bm_bist bank_read_probe probe (
  .A_CLK (A_CLK),
  .A_MEN (A_MEN),
  .A_WEN (A_WEN),
  .A_REN (A_REN)
);
