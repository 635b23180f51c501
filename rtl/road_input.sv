// ============================================================================
// road_input.sv  Road port register and road FIFO
// ============================================================================

module road_input (
  input  logic       clk,
  input  logic       reset_n,
  input  logic       scan_enable,
  input  logic       road_valid,
  output logic       road_ready,
  input  logic [8:0] road_id,
  input  logic       road_end,
  output logic       fifo_valid,
  input  logic       fifo_ready,
  output logic [8:0] fifo_road_id,
  output logic       fifo_road_end
);

  localparam int DEPTH = 8;

  // --------------------------------------------------------------------------
  // Pin register
  // --------------------------------------------------------------------------

  // The pins go straight into flops with no gate in front, because the road
  // port leaves under 3 ns from pin to flop. The transfer is formed from the
  // captured valid and a delayed copy of road_ready one cycle later.
  logic       pin_valid;
  logic       pin_ready;
  logic [8:0] pin_road_id;
  logic       pin_road_end;
  logic       pin_transfer;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= road_valid;
      pin_ready <= road_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_road_id  <= road_id;
    pin_road_end <= road_end;
  end

  assign pin_transfer = pin_valid & pin_ready;

  // --------------------------------------------------------------------------
  // Road FIFO
  // --------------------------------------------------------------------------

  logic [9:0] storage [DEPTH];
  logic [2:0] write_pointer;
  logic [2:0] read_pointer;
  logic [3:0] count;
  logic [3:0] count_next;
  logic       push;
  logic       pop;

  assign push = pin_transfer;
  assign pop  = fifo_valid & fifo_ready;

  assign count_next = count + {3'b000, push} - {3'b000, pop};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic       entry_clock;
    logic [9:0] stored;

    clock_gate u_gate (
      .clock       (clk),
      .enable      (push && write_pointer == 3'(entry)),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= {pin_road_end, pin_road_id};
    end

    assign storage[entry] = stored;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      write_pointer <= 3'd0;
      read_pointer  <= 3'd0;
      count         <= 4'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count_next;

      // Checked only once the reset is known, so an unknown start does not fire them
      if (reset_n) begin
        fifo_overflow: assert (!(push && !pop && count == 4'(DEPTH)));
        fifo_underflow: assert (!(pop && count == 4'd0));
      end
    end
  end

  assign fifo_valid    = count != 4'd0;
  assign fifo_road_id  = storage[read_pointer][8:0];
  assign fifo_road_end = storage[read_pointer][9];

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  // Room is kept for the word now entering the pin register, which is counted
  // as present whenever road_ready is high, and for one more transfer.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      road_ready <= 1'b0;
    end else begin
      road_ready <= ({1'b0, count_next} + {4'b0000, road_ready}) < 5'(DEPTH);
    end
  end

endmodule
