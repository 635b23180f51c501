// ============================================================================
// fit_lane.sv  Multiply-accumulate lane of the track fitter
// ============================================================================

module fit_lane (
  input  logic             clk,
  input  logic             reset_n,
  input  logic             scan_enable,
  input  logic             coordinate_load,
  input  logic [3:0][11:0] silicon,
  input  logic [15:0]      seed,
  input  logic             term_start,
  input  logic [15:0]      constant_data,
  output logic [13:0]      result
);

  // Every lane holds its own copy of the coordinates and of each select, so
  // that no register drives more than 24 sink pins. The copies in the six
  // lanes are equal, and keep stops synthesis from merging them.

  // --------------------------------------------------------------------------
  // Coordinate register
  // --------------------------------------------------------------------------

  (* keep *) logic             coordinate_enable;
  (* keep *) logic [3:0][11:0] silicon_coordinate;
  (* keep *) logic [7:0]       seed_phi;
  (* keep *) logic [7:0]       seed_curvature;
  logic                        coordinate_clock;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      coordinate_enable <= 1'b0;
    end else begin
      coordinate_enable <= coordinate_load;
    end
  end

  clock_gate coordinate_gate (
    .clock       (clk),
    .enable      (coordinate_enable),
    .test_enable (scan_enable),
    .gated_clock (coordinate_clock)
  );

  always_ff @(posedge coordinate_clock) begin
    silicon_coordinate <= silicon;
    seed_phi           <= seed[7:0];
    seed_curvature     <= seed[15:8];
  end

  // --------------------------------------------------------------------------
  // Term selects
  // --------------------------------------------------------------------------

  // step_select is one-hot over x0..x5 and offset_select picks the operand
  // 1024. The offset term needs no coordinate, so the next fit can load the
  // coordinate copy in the same cycle. The first-term select has one copy
  // for each half of the accumulator.
  (* keep *) logic [5:0] step_select;
  (* keep *) logic       offset_select;
  (* keep *) logic       first_term_low;
  (* keep *) logic       first_term_high;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      step_select     <= '0;
      offset_select   <= 1'b0;
      first_term_low  <= 1'b0;
      first_term_high <= 1'b0;
    end else begin
      step_select     <= {step_select[4:0], term_start};
      offset_select   <= step_select[5];
      first_term_low  <= step_select[0];
      first_term_high <= step_select[0];
    end
  end

  // --------------------------------------------------------------------------
  // Operand and constant
  // --------------------------------------------------------------------------

  logic [11:0] operand;
  logic [15:0] constant_value;

  always_comb begin
    operand = {1'b0, offset_select, 10'd0};
    for (int step = 0; step < 4; step++) begin
      operand = operand | ({12{step_select[step]}} & silicon_coordinate[step]);
    end
    operand = operand | ({12{step_select[4]}} & {seed_phi, 4'd0});
    operand = operand | ({12{step_select[5]}} & {seed_curvature, 4'd0});
  end

  always_ff @(posedge clk) begin
    constant_value <= constant_data;
  end

  // --------------------------------------------------------------------------
  // Multiplier, carry-save product register
  // --------------------------------------------------------------------------

  logic [27:0] partial_sum;
  logic [27:0] partial_carry;
  logic [27:0] product_sum;
  logic [27:0] product_carry;

  fit_multiplier multiplier (
    .operand        (operand),
    .constant_value (constant_value),
    .partial_sum    (partial_sum),
    .partial_carry  (partial_carry)
  );

  always_ff @(posedge clk) begin
    product_sum   <= partial_sum;
    product_carry <= partial_carry;
  end

  // --------------------------------------------------------------------------
  // Accumulator
  // --------------------------------------------------------------------------

  // The product pair is added straight into the accumulator through one 3:2
  // row, so the product is never resolved on its own. Each pair carries the
  // multiplier bias of 1365 * 2^16. The first term therefore starts from the
  // rounding half (2048) minus seven biases, and after the offset term the
  // accumulator holds the exact sum plus 2048.
  localparam logic [31:0] PRODUCT_BIAS      = 32'h0555_0000;
  localparam logic [31:0] ACCUMULATOR_START = 32'd2048 - 32'd7 * PRODUCT_BIAS;

  logic [31:0] accumulator;
  logic [31:0] accumulator_operand;
  logic [31:0] sum_addend;
  logic [31:0] carry_addend;
  logic [31:0] compress_sum;
  logic [31:0] compress_carry;
  logic [31:0] accumulator_next;

  assign accumulator_operand[15:0]  = first_term_low ? ACCUMULATOR_START[15:0] : accumulator[15:0];
  assign accumulator_operand[31:16] = first_term_high ? ACCUMULATOR_START[31:16] : accumulator[31:16];

  assign sum_addend   = {4'd0, product_sum};
  assign carry_addend = {4'd0, product_carry};

  assign compress_sum   = accumulator_operand ^ sum_addend ^ carry_addend;
  assign compress_carry = ((accumulator_operand & sum_addend)
                         | (accumulator_operand & carry_addend)
                         | (sum_addend & carry_addend)) << 1;

  han_carlson_adder #(
    .WIDTH (32)
  ) accumulator_adder (
    .augend (compress_sum),
    .addend (compress_carry),
    .sum    (accumulator_next)
  );

  always_ff @(posedge clk) begin
    accumulator <= accumulator_next;
  end

  // --------------------------------------------------------------------------
  // Round and saturate
  // --------------------------------------------------------------------------

  // The rounding half is already in the accumulator, so bits 25:12 are the
  // result whenever bits 31:25 agree.
  logic in_range;

  assign in_range = (&accumulator[31:25]) | ~(|accumulator[31:25]);

  always_ff @(posedge clk) begin
    if (in_range) begin
      result <= accumulator[25:12];
    end else begin
      result <= {accumulator[31], {13{~accumulator[31]}}};
    end
  end

endmodule
