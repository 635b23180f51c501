// ============================================================================
// reset_synchronizer.sv  Two-stage reset synchronizer with test bypass
// ============================================================================

module reset_synchronizer (
  input  logic clock,
  input  logic reset_in_n,
  input  logic test_mode,
  output logic reset_out_n
);

  logic first_stage;
  logic second_stage;

  // Both edges of the reset are taken on a clock edge, so the stages have no
  // reset of their own and the clock must run while the pin is low.
  always_ff @(posedge clock) begin
    first_stage  <= reset_in_n;
    second_stage <= first_stage;
  end

  // scan bypass
  assign reset_out_n = test_mode ? reset_in_n : second_stage;

endmodule
