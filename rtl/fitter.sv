// ============================================================================
// fitter.sv  Track fitter, six multiply-accumulate lanes
// ============================================================================

module fitter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        issue_valid,
  input  logic [5:0]  issue_set,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 15:12 of a silicon hit are not part of its coordinate.
  input  logic [15:0] hit_data0,
  input  logic [15:0] hit_data1,
  input  logic [15:0] hit_data2,
  input  logic [15:0] hit_data3,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [15:0] hit_data4,
  output logic        const_a_read_enable,
  output logic [8:0]  const_a_read_address,
  // verilator lint_off UNUSEDSIGNAL
  // Bits 63:48 of a constant word are unused.
  input  logic [63:0] const_a_read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        const_b_read_enable,
  output logic [8:0]  const_b_read_address,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [63:0] const_b_read_data,
  // verilator lint_on UNUSEDSIGNAL
  output logic        fit_valid,
  output logic [13:0] fit_d0,
  output logic [13:0] fit_phi,
  output logic [13:0] fit_curvature,
  output logic [15:0] fit_chi_square
);

  localparam int         LANES     = 6;
  localparam logic [2:0] LAST_STEP = 3'd6;

  // --------------------------------------------------------------------------
  // Valid pipeline
  // --------------------------------------------------------------------------

  // stage_valid[n] is high in cycle n of a fit, counted from the issue.
  logic [16:1] stage_valid;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[15:1], issue_valid};
    end
  end

  assign fit_valid = stage_valid[16];

  // --------------------------------------------------------------------------
  // Constant bank reads
  // --------------------------------------------------------------------------

  // Term k of a fit reads address {set, k} in cycle 2 + k. Each bank has its
  // own address registers, kept apart because the banks sit on opposite
  // sides of the lanes.
  logic [5:0]      set_held;
  logic [1:0]      bank_enable;
  logic [1:0][8:0] bank_address;

  // The set registers are reset as well, so that the bank addresses are
  // known from reset on.
  logic set_clock;

  clock_gate set_gate (
    .clock       (clk),
    .enable      (issue_valid),
    .test_enable (scan_enable),
    .gated_clock (set_clock)
  );

  always_ff @(posedge set_clock or negedge reset_n) begin
    if (!reset_n) begin
      set_held <= 6'd0;
    end else begin
      set_held <= issue_set;
    end
  end

  for (genvar bank = 0; bank < 2; bank++) begin : bank_read
    (* keep *) logic       enable;
    (* keep *) logic [2:0] step;
    (* keep *) logic [5:0] set;

    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        enable <= 1'b0;
        step   <= 3'd0;
      end else if (stage_valid[1]) begin
        enable <= 1'b1;
        step   <= 3'd0;
      end else if (step == LAST_STEP) begin
        enable <= 1'b0;
      end else if (enable) begin
        step <= step + 3'd1;
      end
    end

    // The set follows the held issue set one cycle late, which is still the
    // old set in the cycle of step 6 when the next fit comes 7 cycles later.
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        set <= 6'd0;
      end else begin
        set <= set_held;
      end
    end

    assign bank_enable[bank]  = enable;
    assign bank_address[bank] = {set, step};
  end

  assign const_a_read_enable  = bank_enable[0];
  assign const_a_read_address = bank_address[0];
  assign const_b_read_enable  = bank_enable[1];
  assign const_b_read_address = bank_address[1];

  // --------------------------------------------------------------------------
  // Transport register
  // --------------------------------------------------------------------------

  logic             transport_clock;
  logic [3:0][11:0] transport_silicon;
  logic [15:0]      transport_seed;

  clock_gate transport_gate (
    .clock       (clk),
    .enable      (stage_valid[2]),
    .test_enable (scan_enable),
    .gated_clock (transport_clock)
  );

  always_ff @(posedge transport_clock) begin
    transport_silicon[0] <= hit_data0[11:0];
    transport_silicon[1] <= hit_data1[11:0];
    transport_silicon[2] <= hit_data2[11:0];
    transport_silicon[3] <= hit_data3[11:0];
    transport_seed       <= hit_data4;
  end

  // --------------------------------------------------------------------------
  // Lanes
  // --------------------------------------------------------------------------

  // Lanes 0..2 take bank A and lanes 3..5 bank B, 16 bits each.
  logic [LANES-1:0][13:0] lane_result;

  for (genvar lane = 0; lane < LANES; lane++) begin : lanes
    logic [15:0] constant_data;

    if (lane < 3) begin : bank_a
      assign constant_data = const_a_read_data[16*lane +: 16];
    end else begin : bank_b
      assign constant_data = const_b_read_data[16*(lane-3) +: 16];
    end

    fit_lane lane_unit (
      .clk             (clk),
      .reset_n         (reset_n),
      .scan_enable     (scan_enable),
      .coordinate_load (stage_valid[2]),
      .silicon         (transport_silicon),
      .seed            (transport_seed),
      .term_start      (stage_valid[4]),
      .constant_data   (constant_data),
      .result          (lane_result[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Chi-square and output register
  // --------------------------------------------------------------------------

  logic [13:0] d0_delayed;
  logic [13:0] phi_delayed;
  logic [13:0] curvature_delayed;

  chi_square chi_square_unit (
    .clk            (clk),
    .component0     (lane_result[3]),
    .component1     (lane_result[4]),
    .component2     (lane_result[5]),
    .sum_of_squares (fit_chi_square)
  );

  always_ff @(posedge clk) begin
    d0_delayed        <= lane_result[0];
    phi_delayed       <= lane_result[1];
    curvature_delayed <= lane_result[2];
    fit_d0            <= d0_delayed;
    fit_phi           <= phi_delayed;
    fit_curvature     <= curvature_delayed;
  end

  // --------------------------------------------------------------------------
  // Invariants
  // --------------------------------------------------------------------------

  // Fits must be at least 7 cycles apart, or two fits would share the
  // constant reads and the coordinate registers.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
    end else begin
      // Checked only once the reset is known, so an unknown start does not fire them
      if (reset_n) begin
        issue_spacing: assert (!(issue_valid && (|stage_valid[6:1])));
      end
    end
  end

endmodule
