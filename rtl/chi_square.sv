// ============================================================================
// chi_square.sv  Saturated sum of squares of the chi components
// ============================================================================

module chi_square (
  input  logic        clk,
  input  logic [13:0] component0,
  input  logic [13:0] component1,
  input  logic [13:0] component2,
  output logic [15:0] sum_of_squares
);

  logic [2:0][13:0] component;

  assign component = {component2, component1, component0};

  // --------------------------------------------------------------------------
  // Squares
  // --------------------------------------------------------------------------

  // A component outside -255..255 squares to 65536 or more, so only its
  // flag is kept and the square is taken of the low eight magnitude bits.
  logic [2:0][15:0] square_next;
  logic [2:0]       overflow_next;
  logic [2:0][15:0] square;
  logic [2:0]       overflow;

  for (genvar index = 0; index < 3; index++) begin : squares
    logic [13:0] value;
    logic [7:0]  magnitude;
    logic [15:0] rows [8];
    logic [15:0] low_sum;
    logic [15:0] low_carry;
    logic [15:0] high_sum;
    logic [15:0] high_carry;
    logic [15:0] merge_sum;
    logic [15:0] merge_carry;
    logic [15:0] tail_sum;
    logic [15:0] tail_carry;
    logic [15:0] tree_sum;
    logic [15:0] tree_carry;
    logic [15:0] final_sum;
    logic [15:0] final_carry;

    assign value     = component[index];
    assign magnitude = value[8] ? 8'(-value[7:0]) : value[7:0];

    assign overflow_next[index] = ~((&value[13:8]) | ~(|value[13:8]))
                                | (value[8] & ~(|value[7:0]));

    // Row i holds m[i] * (4^i + 2^(2i+2) * (m >> (i+1))), which takes each
    // cross product m[i] * m[j] once at double weight.
    for (genvar row = 0; row < 7; row++) begin : row_select
      assign rows[row] = magnitude[row]
                       ? (16'(magnitude >> (row + 1)) << (2 * row + 2)) | (16'd1 << (2 * row))
                       : 16'd0;
    end

    assign rows[7] = {1'b0, magnitude[7], 14'd0};

    assign low_sum   = rows[0] ^ rows[1] ^ rows[2];
    assign low_carry = ((rows[0] & rows[1]) | (rows[0] & rows[2]) | (rows[1] & rows[2])) << 1;

    assign high_sum   = rows[3] ^ rows[4] ^ rows[5];
    assign high_carry = ((rows[3] & rows[4]) | (rows[3] & rows[5]) | (rows[4] & rows[5])) << 1;

    assign merge_sum   = low_sum ^ low_carry ^ high_sum;
    assign merge_carry = ((low_sum & low_carry) | (low_sum & high_sum) | (low_carry & high_sum)) << 1;

    assign tail_sum   = high_carry ^ rows[6] ^ rows[7];
    assign tail_carry = ((high_carry & rows[6]) | (high_carry & rows[7]) | (rows[6] & rows[7])) << 1;

    assign tree_sum   = merge_sum ^ merge_carry ^ tail_sum;
    assign tree_carry = ((merge_sum & merge_carry) | (merge_sum & tail_sum) | (merge_carry & tail_sum)) << 1;

    assign final_sum   = tree_sum ^ tree_carry ^ tail_carry;
    assign final_carry = ((tree_sum & tree_carry) | (tree_sum & tail_carry) | (tree_carry & tail_carry)) << 1;

    han_carlson_adder #(
      .WIDTH (16)
    ) square_adder (
      .augend (final_sum),
      .addend (final_carry),
      .sum    (square_next[index])
    );
  end

  always_ff @(posedge clk) begin
    square <= square_next;
    overflow  <= overflow_next;
  end

  // --------------------------------------------------------------------------
  // Sum and saturation
  // --------------------------------------------------------------------------

  logic [17:0] total_sum;
  logic [17:0] total_carry;
  logic [17:0] total;

  assign total_sum   = {2'b00, square[0] ^ square[1] ^ square[2]};
  assign total_carry = {1'b0, (square[0] & square[1]) | (square[0] & square[2]) | (square[1] & square[2]), 1'b0};

  han_carlson_adder #(
    .WIDTH (18)
  ) total_adder (
    .augend (total_sum),
    .addend (total_carry),
    .sum    (total)
  );

  always_ff @(posedge clk) begin
    if ((|overflow) || (|total[17:16])) begin
      sum_of_squares <= 16'hffff;
    end else begin
      sum_of_squares <= total[15:0];
    end
  end

endmodule
