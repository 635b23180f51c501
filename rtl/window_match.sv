// ============================================================================
// window_match.sv  Duplicate test of one window slot against a newcomer
// ============================================================================

module window_match (
  input  logic [7:0]       slot_seed,
  input  logic [3:0][7:0]  slot_silicon,
  input  logic [15:0]      slot_chi_square,
  input  logic [7:0]       newcomer_seed,
  input  logic [3:0][7:0]  newcomer_silicon,
  input  logic [15:0]      newcomer_chi_square,
  output logic             same_track,
  output logic             slot_not_worse
);

  logic       seed_equal;
  logic [3:0] silicon_equal;
  logic       three_in_common;

  // hits in common
  assign seed_equal = slot_seed == newcomer_seed;

  for (genvar layer = 0; layer < 4; layer++) begin : g_layer
    assign silicon_equal[layer] = slot_silicon[layer] == newcomer_silicon[layer];
  end

  assign three_in_common = (silicon_equal[0] & silicon_equal[1] & silicon_equal[2])
                      | (silicon_equal[0] & silicon_equal[1] & silicon_equal[3])
                      | (silicon_equal[0] & silicon_equal[2] & silicon_equal[3])
                      | (silicon_equal[1] & silicon_equal[2] & silicon_equal[3]);

  assign same_track = seed_equal & three_in_common;

  // On a tie the older track survives.
  assign slot_not_worse = slot_chi_square <= newcomer_chi_square;

endmodule
