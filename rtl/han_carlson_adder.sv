// ============================================================================
// han_carlson_adder.sv  Han-Carlson parallel prefix adder
// ============================================================================

// Kogge-Stone levels run on the odd bits only, with one Brent-Kung level on
// each side (Parallel Prefix Han-Carlson Adder, section II). The sum wraps at
// WIDTH bits.
module han_carlson_adder #(
  parameter int WIDTH = 32
) (
  input  logic [WIDTH-1:0] augend,
  input  logic [WIDTH-1:0] addend,
  output logic [WIDTH-1:0] sum
);

  logic [WIDTH-1:0] bit_generate;
  logic [WIDTH-1:0] bit_propagate;
  logic [WIDTH-1:0] group_generate;
  logic [WIDTH-1:0] group_propagate;

  assign bit_generate  = augend & addend;
  assign bit_propagate = augend ^ addend;

  // --------------------------------------------------------------------------
  // Prefix tree
  // --------------------------------------------------------------------------

  always_comb begin
    group_generate  = bit_generate;
    group_propagate = bit_propagate;

    // odd bits join their even neighbour
    for (int i = 1; i < WIDTH; i += 2) begin
      group_generate[i]  = bit_generate[i] | (bit_propagate[i] & bit_generate[i-1]);
      group_propagate[i] = bit_propagate[i] & bit_propagate[i-1];
    end

    // Kogge-Stone on the odd bits
    // Each level walks down from the top bit, so that every cell still reads
    // the group below it as the previous level left it.
    for (int span = 2; span < WIDTH; span *= 2) begin
      for (int i = WIDTH - 1; i >= span; i--) begin
        if (i % 2 == 1) begin
          group_generate[i]  = group_generate[i] | (group_propagate[i] & group_generate[i-span]);
          group_propagate[i] = group_propagate[i] & group_propagate[i-span];
        end
      end
    end

    // even bits take the odd carry below
    for (int i = 2; i < WIDTH; i += 2) begin
      group_generate[i] = bit_generate[i] | (bit_propagate[i] & group_generate[i-1]);
    end
  end

  // --------------------------------------------------------------------------
  // Sum
  // --------------------------------------------------------------------------

  assign sum = bit_propagate ^ {group_generate[WIDTH-2:0], 1'b0};

endmodule
