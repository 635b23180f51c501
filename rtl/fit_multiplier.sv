// ============================================================================
// fit_multiplier.sv  Booth multiplier to a carry-save pair
// ============================================================================

// The pair adds up to operand * constant_value + 1365 * 2^16 exactly, with
// no carry beyond bit 27. Each row keeps its sign bit inverted in place of a
// sign extension, which adds 2^16 * 4^i for row i and 1365 * 2^16 over the
// six rows. The lane takes this bias back off in its accumulator.
module fit_multiplier (
  input  logic [11:0] operand,
  input  logic [15:0] constant_value,
  output logic [27:0] partial_sum,
  output logic [27:0] partial_carry
);

  localparam int DIGITS = 6;

  // --------------------------------------------------------------------------
  // Radix-4 Booth digits
  // --------------------------------------------------------------------------

  logic [12:0]       operand_padded;
  logic [DIGITS-1:0] digit_one;
  logic [DIGITS-1:0] digit_two;
  logic [DIGITS-1:0] digit_negative;

  assign operand_padded = {operand, 1'b0};

  for (genvar digit = 0; digit < DIGITS; digit++) begin : booth
    logic [2:0] window;

    assign window                = operand_padded[2*digit +: 3];
    assign digit_one[digit]      = window[1] ^ window[0];
    assign digit_two[digit]      = (window[2] & ~window[1] & ~window[0]) | (~window[2] & window[1] & window[0]);
    assign digit_negative[digit] = window[2];
  end

  // --------------------------------------------------------------------------
  // Partial product rows
  // --------------------------------------------------------------------------

  logic [16:0] constant_single;
  logic [16:0] constant_double;
  logic [27:0] rows [DIGITS+1];

  assign constant_single = {constant_value[15], constant_value};
  assign constant_double = {constant_value, 1'b0};

  // A negative digit complements its row, and its +1 is placed in the next
  // row, two bits below where that row starts. The last digit has no next
  // row, so its +1 gets a row of its own.
  for (genvar digit = 0; digit < DIGITS; digit++) begin : row_select
    logic [16:0] product_bits;

    assign product_bits = (({17{digit_one[digit]}} & constant_single)
                         | ({17{digit_two[digit]}} & constant_double))
                         ^ {17{digit_negative[digit]}};

    if (digit == 0) begin : first
      assign rows[digit] = 28'({~product_bits[16], product_bits[15:0]});
    end else begin : later
      assign rows[digit] = (28'({~product_bits[16], product_bits[15:0]}) << (2 * digit))
                         | (28'(digit_negative[digit-1]) << (2 * digit - 2));
    end
  end

  assign rows[DIGITS] = 28'(digit_negative[DIGITS-1]) << (2 * DIGITS - 2);

  // --------------------------------------------------------------------------
  // Carry-save tree, seven rows to two
  // --------------------------------------------------------------------------

  function automatic logic [27:0] majority(input logic [27:0] first, input logic [27:0] second,
                                           input logic [27:0] third);
    return (first & second) | (first & third) | (second & third);
  endfunction

  logic [27:0] low_sum;
  logic [27:0] low_carry;
  logic [27:0] high_sum;
  logic [27:0] high_carry;
  logic [27:0] merge_sum;
  logic [27:0] merge_carry;
  logic [27:0] tree_sum;
  logic [27:0] tree_carry;

  assign low_sum   = rows[0] ^ rows[1] ^ rows[2];
  assign low_carry = majority(rows[0], rows[1], rows[2]) << 1;

  assign high_sum   = rows[3] ^ rows[4] ^ rows[5];
  assign high_carry = majority(rows[3], rows[4], rows[5]) << 1;

  assign merge_sum   = low_sum ^ low_carry ^ high_sum;
  assign merge_carry = majority(low_sum, low_carry, high_sum) << 1;

  assign tree_sum   = merge_sum ^ merge_carry ^ high_carry;
  assign tree_carry = majority(merge_sum, merge_carry, high_carry) << 1;

  assign partial_sum   = tree_sum ^ tree_carry ^ rows[DIGITS];
  assign partial_carry = majority(tree_sum, tree_carry, rows[DIGITS]) << 1;

endmodule
