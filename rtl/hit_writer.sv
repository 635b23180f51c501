// ============================================================================
// hit_writer.sv  Hit input register, occupancy counters, store write
// ============================================================================

// LAYER only names the stream of an instance, because all five writers
// have the same logic.
/* verilator lint_off UNUSEDPARAM */
module hit_writer #(
  parameter int LAYER = 0
) (
/* verilator lint_on UNUSEDPARAM */
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,

  input  logic        hit_valid,
  output logic        hit_ready,
  input  logic [22:0] hit_word,

  input  logic [1:0]  writer_done,
  output logic        close_valid,
  output logic        close_half,
  input  logic        clear_valid,
  input  logic        clear_half,

  input  logic        screen_half,
  input  logic [4:0]  screen_superstrip,
  output logic [3:0]  screen_count,

  output logic        store_write_enable,
  output logic [8:0]  store_write_address,
  output logic [15:0] store_write_data,

  output logic        parity_error,
  output logic        hit_dropped
);

  localparam int SUPERSTRIPS  = 32;
  localparam int SLOTS        = 8;
  localparam int QUARTERS     = 4;
  localparam int QUARTER_SIZE = SUPERSTRIPS / QUARTERS;

  // --------------------------------------------------------------------------
  // Input register
  // --------------------------------------------------------------------------

  logic        input_valid;
  logic [22:0] input_word;
  logic        input_end;
  logic        input_parity;
  logic [4:0]  input_superstrip;
  logic [15:0] input_hit;
  logic        accepted;

  assign accepted = hit_valid & hit_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accepted;
    end
  end

  logic input_clock;

  clock_gate input_gate (
    .clock       (clk),
    .enable      (accepted),
    .test_enable (scan_enable),
    .gated_clock (input_clock)
  );

  always_ff @(posedge input_clock) begin
    input_word <= hit_word;
  end

  assign input_end        = input_word[22];
  assign input_parity     = input_word[21];
  assign input_superstrip = input_word[20:16];
  assign input_hit        = input_word[15:0];

  // --------------------------------------------------------------------------
  // Event parity and close
  // --------------------------------------------------------------------------

  logic writer_parity;
  logic close_now;

  assign close_now   = input_valid & input_end;
  assign close_valid = close_now;
  assign close_half  = writer_parity;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writer_parity <= 1'b0;
    end else if (close_now) begin
      writer_parity <= ~writer_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Ready is formed for the half of the word that the next cycle can accept,
  // after the end words in the input register and at the port. Two end words
  // in a row return to the half that the first one closes, whose done flag is
  // set only at this edge, so that case holds ready low by itself.
  logic next_half;

  assign next_half = writer_parity ^ close_now ^ (accepted & hit_word[22]);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      hit_ready <= 1'b0;
    end else begin
      hit_ready <= ~writer_done[next_half] & ~(close_now & accepted & hit_word[22]);
    end
  end

  // --------------------------------------------------------------------------
  // Occupancy counters
  // --------------------------------------------------------------------------

  logic [3:0] occupancy [2][SUPERSTRIPS];
  logic [3:0] slot_count;
  logic       hit_now;
  logic       hit_stored;
  logic [3:0] count_value [2];
  logic       count_enable [2][SUPERSTRIPS];

  assign hit_now    = input_valid & ~input_end;
  assign slot_count = occupancy[writer_parity][input_superstrip];
  assign hit_stored = hit_now & (slot_count != 4'(SLOTS));

  // A clear takes a whole half, and a hit writes one counter of the other.
  // Each half is clocked in quarters of eight counters, so a hit clocks only
  // the quarter that holds its superstrip.
  always_comb begin
    for (int half = 0; half < 2; half++) begin
      if (clear_valid && clear_half == 1'(half)) begin
        count_value[half] = 4'd0;
      end else begin
        count_value[half] = slot_count + 4'd1;
      end
      for (int superstrip = 0; superstrip < SUPERSTRIPS; superstrip++) begin
        count_enable[half][superstrip] = (clear_valid && clear_half == 1'(half))
                                       || (hit_stored && writer_parity == 1'(half)
                                           && input_superstrip == 5'(superstrip));
      end
    end
  end

  for (genvar half = 0; half < 2; half++) begin : g_half
    for (genvar quarter = 0; quarter < QUARTERS; quarter++) begin : g_quarter
      logic       quarter_clock;
      logic       quarter_enable;
      logic [3:0] counter [QUARTER_SIZE];

      assign quarter_enable = (clear_valid && clear_half == 1'(half))
                            || (hit_stored && writer_parity == 1'(half)
                                && input_superstrip[4:3] == 2'(quarter));

      clock_gate u_gate (
        .clock       (clk),
        .enable      (quarter_enable),
        .test_enable (scan_enable),
        .gated_clock (quarter_clock)
      );

      always_ff @(posedge quarter_clock or negedge reset_n) begin
        if (!reset_n) begin
          for (int index = 0; index < QUARTER_SIZE; index++) begin
            counter[index] <= 4'd0;
          end
        end else begin
          for (int index = 0; index < QUARTER_SIZE; index++) begin
            if (count_enable[half][QUARTER_SIZE * quarter + index]) begin
              counter[index] <= count_value[half];
            end
          end
        end
      end

      for (genvar index = 0; index < QUARTER_SIZE; index++) begin : g_counter
        assign occupancy[half][QUARTER_SIZE * quarter + index] = counter[index];
      end
    end
  end

  assign screen_count = occupancy[screen_half][screen_superstrip];

  // --------------------------------------------------------------------------
  // Store write
  // --------------------------------------------------------------------------

  logic store_clock;

  clock_gate store_gate (
    .clock       (clk),
    .enable      (hit_stored),
    .test_enable (scan_enable),
    .gated_clock (store_clock)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      store_write_enable <= 1'b0;
    end else begin
      store_write_enable <= hit_stored;
    end
  end

  always_ff @(posedge store_clock or negedge reset_n) begin
    if (!reset_n) begin
      store_write_address <= 9'd0;
      store_write_data    <= 16'd0;
    end else begin
      store_write_address <= {writer_parity, input_superstrip, slot_count[2:0]};
      store_write_data    <= input_hit;
    end
  end

  // --------------------------------------------------------------------------
  // Error pulses and invariants
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      parity_error <= 1'b0;
      hit_dropped  <= 1'b0;
    end else begin
      parity_error <= input_valid & (input_parity ^ writer_parity);
      hit_dropped  <= hit_now & (slot_count == 4'(SLOTS));

      // Checked only once the reset is known, so an unknown start does not fire them
      if (reset_n) begin
        closed_half_write: assert (!(input_valid && writer_done[writer_parity]));
        owned_half_store: assert (!(store_write_enable && writer_done[store_write_address[8]]));
        cleared_half_count: assert (!(hit_now && clear_valid && clear_half == writer_parity));
        count_limit: assert (!hit_now || slot_count <= 4'(SLOTS));
      end
    end
  end

endmodule
