// ============================================================================
// buffer_control.sv  Hit store half ownership and counter clear
// ============================================================================

module buffer_control (
  input  logic       clk,
  input  logic       reset_n,
  input  logic [4:0] close_valid,
  input  logic [4:0] close_half,
  output logic [4:0] writer_done_half0,
  output logic [4:0] writer_done_half1,
  output logic [1:0] half_full,
  input  logic       release_valid,
  input  logic       release_half,
  output logic       clear_valid,
  output logic       clear_half
);

  localparam int LAYERS = 5;

  // --------------------------------------------------------------------------
  // Clear
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      clear_valid <= 1'b0;
      clear_half  <= 1'b0;
    end else begin
      clear_valid <= release_valid;
      if (release_valid) begin
        clear_half <= release_half;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Done flags
  // --------------------------------------------------------------------------

  // The flags of a half drop at the edge that clears its counters, so a
  // writer can only take a hit for that half after the clear.
  logic [4:0] done_next [2];

  always_comb begin
    for (int half = 0; half < 2; half++) begin
      for (int layer = 0; layer < LAYERS; layer++) begin
        if (clear_valid && clear_half == 1'(half)) begin
          done_next[half][layer] = 1'b0;
        end else if (close_valid[layer] && close_half[layer] == 1'(half)) begin
          done_next[half][layer] = 1'b1;
        end else begin
          done_next[half][layer] = (half == 0) ? writer_done_half0[layer] : writer_done_half1[layer];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      writer_done_half0 <= 5'b00000;
      writer_done_half1 <= 5'b00000;
      half_full         <= 2'b00;
    end else begin
      writer_done_half0 <= done_next[0];
      writer_done_half1 <= done_next[1];
      half_full[0]      <= &done_next[0];
      half_full[1]      <= &done_next[1];

      // Checked only once the reset is known, so an unknown start does not fire them
      if (reset_n) begin
        close_once: assert ((close_valid & ((close_half & writer_done_half1) | (~close_half & writer_done_half0))) == 5'b00000);
        close_clear_apart: assert (!clear_valid || (close_valid & ~(close_half ^ {LAYERS{clear_half}})) == 5'b00000);
        release_full: assert (!release_valid || half_full[release_half]);
        clear_full: assert (!clear_valid || half_full[clear_half]);
      end
    end
  end

endmodule
