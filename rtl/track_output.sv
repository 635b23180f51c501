// ============================================================================
// track_output.sv  Four-word track port buffer
// ============================================================================

module track_output (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        word_valid,
  output logic        word_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] word_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        track_valid,
  input  logic        track_ready,
  output logic [63:0] track_data,
  output logic        credit_return_output,
  output logic        track_sent,
  output logic        event_sent
);

  // Bits 63:60 of a track word are always zero and are not stored.
  localparam int WIDTH   = 60;
  localparam int BUFFERS = 3;

  // ==========================================================================
  // Storage: output register plus three buffered words
  // ==========================================================================

  logic [WIDTH-1:0] head_data;
  logic [WIDTH-1:0] buffer_data [BUFFERS];
  logic [1:0]       buffer_write_pointer;
  logic [1:0]       buffer_read_pointer;
  logic [1:0]       buffer_count;

  logic             push;
  logic             send;
  logic             buffer_empty;
  logic             head_load;
  logic             buffer_pop;
  logic             buffer_push;
  logic [WIDTH-1:0] head_source;
  logic             next_track_valid;
  logic [1:0]       next_buffer_count;
  logic [WIDTH-1:0] buffered_word;

  // The read pointer never reaches 3, and the default arm keeps that code
  // from reading past the three buffered words.
  always_comb begin
    case (buffer_read_pointer)
      2'd1:    buffered_word = buffer_data[1];
      2'd2:    buffered_word = buffer_data[2];
      default: buffered_word = buffer_data[0];
    endcase
  end

  assign push         = word_valid & word_ready;
  assign send         = track_valid & track_ready;
  assign buffer_empty = buffer_count == 2'd0;

  // head reload
  assign head_load   = (~track_valid | track_ready) & (~buffer_empty | push);
  assign head_source = buffer_empty ? word_data[WIDTH-1:0] : buffered_word;
  assign buffer_pop  = head_load & ~buffer_empty;
  assign buffer_push = push & ~(head_load & buffer_empty);

  assign next_track_valid  = head_load | (track_valid & ~track_ready);
  assign next_buffer_count = buffer_count + 2'(buffer_push) - 2'(buffer_pop);

  // ==========================================================================
  // Control
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      track_valid          <= 1'b0;
      word_ready           <= 1'b0;
      buffer_write_pointer <= '0;
      buffer_read_pointer  <= '0;
      buffer_count         <= '0;
    end else begin
      track_valid  <= next_track_valid;
      word_ready   <= ~(next_track_valid & (next_buffer_count == 2'(BUFFERS)));
      buffer_count <= next_buffer_count;
      if (buffer_push) begin
        buffer_write_pointer <= (buffer_write_pointer == 2'(BUFFERS - 1)) ? 2'd0 : buffer_write_pointer + 2'd1;
      end
      if (buffer_pop) begin
        buffer_read_pointer <= (buffer_read_pointer == 2'(BUFFERS - 1)) ? 2'd0 : buffer_read_pointer + 2'd1;
      end
    end
  end

  // ==========================================================================
  // Data
  // ==========================================================================

  logic head_clock;

  clock_gate head_gate (
    .clock       (clk),
    .enable      (head_load),
    .test_enable (scan_enable),
    .gated_clock (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data <= head_source;
  end

  // Every pushed word is written at the write pointer, also one that goes
  // straight to the head, so that track_ready stays off these enables. Only
  // the pointer and the count follow buffer_push.
  for (genvar k = 0; k < BUFFERS; k++) begin : g_buffer
    logic             buffer_clock;
    logic [WIDTH-1:0] stored;

    clock_gate u_gate (
      .clock       (clk),
      .enable      (push && buffer_write_pointer == 2'(k)),
      .test_enable (scan_enable),
      .gated_clock (buffer_clock)
    );

    always_ff @(posedge buffer_clock) begin
      stored <= word_data[WIDTH-1:0];
    end

    assign buffer_data[k] = stored;
  end

  assign track_data = {4'b0000, head_data};

  // ==========================================================================
  // Credit and counter pulses
  // ==========================================================================

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_return_output <= 1'b0;
      track_sent           <= 1'b0;
      event_sent           <= 1'b0;
    end else begin
      credit_return_output <= send;
      track_sent           <= send & ~head_data[59];
      event_sent           <= send & head_data[59];
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Lint reads the reset sampled by these assertions as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  buffer_no_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !buffer_push || buffer_count != 2'(BUFFERS) || buffer_pop);
  /* verilator lint_on SYNCASYNCNET */

endmodule
