// ============================================================================
// combination_generator.sv  Road screening and combination issue
// ============================================================================

module combination_generator #(
  parameter int CREDITS = 16
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        run,

  input  logic        fifo_valid,
  output logic        fifo_ready,
  input  logic [8:0]  fifo_road_id,
  input  logic        fifo_road_end,

  output logic        map_read_enable,
  output logic [8:0]  map_read_address,
  input  logic [31:0] map_read_data,

  input  logic [1:0]  half_full,
  output logic        screen_half,
  output logic [4:0]  screen_superstrip0,
  output logic [4:0]  screen_superstrip1,
  output logic [4:0]  screen_superstrip2,
  output logic [4:0]  screen_superstrip3,
  output logic [4:0]  screen_superstrip4,
  input  logic [3:0]  screen_count0,
  input  logic [3:0]  screen_count1,
  input  logic [3:0]  screen_count2,
  input  logic [3:0]  screen_count3,
  input  logic [3:0]  screen_count4,

  output logic        release_valid,
  output logic        release_half,

  output logic        issue_valid,
  output logic        issue_end,
  output logic        issue_parity,
  output logic [8:0]  issue_address0,
  output logic [8:0]  issue_address1,
  output logic [8:0]  issue_address2,
  output logic [8:0]  issue_address3,
  output logic [8:0]  issue_address4,
  output logic [5:0]  issue_set,

  input  logic [4:0]  credit_return_window,
  input  logic        credit_return_output,
  output logic        idle,
  output logic        road_parity_error
);

  localparam int LAYERS       = 5;
  localparam int QUEUE_DEPTH  = 4;
  localparam int FIT_SPACING  = 7;
  localparam int DRAIN_CYCLES = 17;
  localparam int CREDIT_WIDTH = 6;

  // ==========================================================================
  // Screening
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Road FIFO pop
  // --------------------------------------------------------------------------

  // A half is locked once its road_end has been taken, and stays locked until
  // buffer_control shows it not full, which only happens after its release.
  // This keeps the roads of event e + 2 off the counts of event e.
  logic       pop_half;
  logic       screen_in_event;
  logic [1:0] screen_lock;
  logic       lookup_room;
  logic       road_pop;

  assign fifo_ready = lookup_room
                    & half_full[pop_half]
                    & ~screen_lock[pop_half]
                    & (run | screen_in_event);

  assign road_pop = fifo_valid & fifo_ready;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      pop_half        <= 1'b0;
      screen_in_event <= 1'b0;
      screen_lock     <= 2'b00;
    end else begin
      if (road_pop) begin
        screen_in_event <= ~fifo_road_end;
      end
      if (road_pop && fifo_road_end) begin
        pop_half <= ~pop_half;
      end
      for (int half = 0; half < 2; half++) begin
        if (road_pop && fifo_road_end && pop_half == 1'(half)) begin
          screen_lock[half] <= 1'b1;
        end else if (!half_full[half]) begin
          screen_lock[half] <= 1'b0;
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Map lookup stages
  // --------------------------------------------------------------------------

  // Stage 0 drives the map address, stage 2 sees the captured map word.
  logic [2:0] lookup_valid;
  logic [2:0] lookup_end;
  logic [2:0] lookup_half;
  logic [2:0] lookup_parity;

  logic map_address_clock;

  clock_gate map_address_gate (
    .clock       (clk),
    .enable      (road_pop),
    .test_enable (scan_enable),
    .gated_clock (map_address_clock)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      lookup_valid    <= 3'b000;
      map_read_enable <= 1'b0;
    end else begin
      lookup_valid    <= {lookup_valid[1:0], road_pop};
      map_read_enable <= road_pop & ~fifo_road_end;
    end
  end

  always_ff @(posedge map_address_clock or negedge reset_n) begin
    if (!reset_n) begin
      map_read_address <= 9'd0;
    end else begin
      map_read_address <= fifo_road_id;
    end
  end

  always_ff @(posedge clk) begin
    lookup_end    <= {lookup_end[1:0], fifo_road_end};
    lookup_half   <= {lookup_half[1:0], pop_half};
    lookup_parity <= {lookup_parity[1:0], fifo_road_id[0]};
  end

  // --------------------------------------------------------------------------
  // Count read
  // --------------------------------------------------------------------------

  logic [4:0] map_superstrip [LAYERS];
  logic [3:0] layer_count    [LAYERS];

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      map_superstrip[layer] = map_read_data[5 * layer +: 5];
    end
  end

  assign screen_half        = lookup_half[2];
  assign screen_superstrip0 = map_superstrip[0];
  assign screen_superstrip1 = map_superstrip[1];
  assign screen_superstrip2 = map_superstrip[2];
  assign screen_superstrip3 = map_superstrip[3];
  assign screen_superstrip4 = map_superstrip[4];

  assign layer_count[0] = screen_count0;
  assign layer_count[1] = screen_count1;
  assign layer_count[2] = screen_count2;
  assign layer_count[3] = screen_count3;
  assign layer_count[4] = screen_count4;

  // --------------------------------------------------------------------------
  // Decision stage
  // --------------------------------------------------------------------------

  logic       decide_valid;
  logic       decide_end;
  logic       decide_half;
  logic       decide_parity;
  logic       decide_enable;
  logic [5:0] decide_set;
  logic [4:0] decide_superstrip [LAYERS];
  logic [3:0] decide_count      [LAYERS];
  logic       decide_hits;
  logic       decide_keep;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      decide_valid <= 1'b0;
    end else begin
      decide_valid <= lookup_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    decide_end    <= lookup_end[2];
    decide_half   <= lookup_half[2];
    decide_parity <= lookup_parity[2];
    decide_enable <= map_read_data[31];
    decide_set    <= map_read_data[30:25];
    for (int layer = 0; layer < LAYERS; layer++) begin
      decide_superstrip[layer] <= map_superstrip[layer];
      decide_count[layer]      <= layer_count[layer];
    end
  end

  always_comb begin
    decide_hits = 1'b1;
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (decide_count[layer] == 4'd0) begin
        decide_hits = 1'b0;
      end
    end
  end

  assign decide_keep = decide_valid & (decide_end | (decide_enable & decide_hits));

  // Parity check
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      road_parity_error <= 1'b0;
    end else begin
      road_parity_error <= decide_valid & decide_end & (decide_parity ^ decide_half);
    end
  end

  // ==========================================================================
  // Screened queue
  // ==========================================================================

  // Entries hold the slot of the last hit of each layer (count - 1).
  logic       queue_end        [QUEUE_DEPTH];
  logic [5:0] queue_set        [QUEUE_DEPTH];
  logic [4:0] queue_superstrip [QUEUE_DEPTH][LAYERS];
  logic [2:0] queue_last       [QUEUE_DEPTH][LAYERS];
  logic [1:0] queue_head;
  logic [1:0] queue_tail;
  logic [2:0] queue_count;
  logic       queue_push;
  logic       queue_pop;
  logic       head_road;
  logic       head_end;

  assign queue_push = decide_keep;

  // The tail entry is written whenever it is free and only taken by a push.
  // This keeps the count compare of the decision off the entry enables.
  for (genvar entry = 0; entry < QUEUE_DEPTH; entry++) begin : g_entry
    logic       entry_clock;
    logic       stored_end;
    logic [5:0] stored_set;
    logic [4:0] stored_superstrip [LAYERS];
    logic [2:0] stored_last       [LAYERS];

    clock_gate u_gate (
      .clock       (clk),
      .enable      (queue_count != 3'(QUEUE_DEPTH) && queue_tail == 2'(entry)),
      .test_enable (scan_enable),
      .gated_clock (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored_end <= decide_end;
      stored_set <= decide_set;
      for (int layer = 0; layer < LAYERS; layer++) begin
        stored_superstrip[layer] <= decide_superstrip[layer];
        stored_last[layer]       <= 3'(decide_count[layer] - 4'd1);
      end
    end

    assign queue_end[entry] = stored_end;
    assign queue_set[entry] = stored_set;
    for (genvar layer = 0; layer < LAYERS; layer++) begin : g_layer
      assign queue_superstrip[entry][layer] = stored_superstrip[layer];
      assign queue_last[entry][layer]       = stored_last[layer];
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      queue_head  <= 2'd0;
      queue_tail  <= 2'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_push) begin
        queue_tail <= queue_tail + 2'd1;
      end
      if (queue_pop) begin
        queue_head <= queue_head + 2'd1;
      end
      queue_count <= queue_count + {2'b00, queue_push} - {2'b00, queue_pop};
    end
  end

  assign head_road = (queue_count != 3'd0) & ~queue_end[queue_head];
  assign head_end  = (queue_count != 3'd0) & queue_end[queue_head];

  // Queue entries and lookups in flight never exceed the queue depth. A pop of
  // the queue in this cycle is left out of the sum to keep fifo_ready short.
  logic [3:0] reserved;

  assign reserved = {1'b0, queue_count}
                  + {3'b000, decide_keep}
                  + {3'b000, lookup_valid[0]}
                  + {3'b000, lookup_valid[1]}
                  + {3'b000, lookup_valid[2]};

  assign lookup_room = reserved < 4'(QUEUE_DEPTH);

  // ==========================================================================
  // Issue
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Credits
  // --------------------------------------------------------------------------

  logic [CREDIT_WIDTH-1:0] credit_count;
  logic [4:0]              return_window;
  logic                    return_output;
  logic                    credit_available;
  logic                    credit_take;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      return_window <= 5'd0;
      return_output <= 1'b0;
      credit_count  <= CREDIT_WIDTH'(CREDITS);
    end else begin
      return_window <= credit_return_window;
      return_output <= credit_return_output;
      credit_count  <= credit_count
                     - {{(CREDIT_WIDTH - 1){1'b0}}, credit_take}
                     + {{(CREDIT_WIDTH - 5){1'b0}}, return_window}
                     + {{(CREDIT_WIDTH - 1){1'b0}}, return_output};
    end
  end

  assign credit_available = credit_count != '0;

  // --------------------------------------------------------------------------
  // Odometer
  // --------------------------------------------------------------------------

  logic              road_active;
  logic [5:0]        active_set;
  logic [4:0]        active_superstrip [LAYERS];
  logic [2:0]        active_last       [LAYERS];
  logic [2:0]        slot              [LAYERS];
  logic [LAYERS:0]   slot_carry;
  logic              final_combination;
  logic [2:0]        issue_timer;
  logic              generator_half;
  logic              fire;
  logic              end_fire;
  logic              road_load;

  logic [LAYERS-1:0] slot_at_last;

  always_comb begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      slot_at_last[layer] = slot[layer] == active_last[layer];
    end
  end

  assign slot_carry = {slot_carry[LAYERS-1:0] & slot_at_last, 1'b1};

  assign final_combination = slot_carry[LAYERS];

  // The end marker goes out only in a cycle with no combination, and it does
  // not touch the issue timer, so it costs no issue slot.
  assign fire        = road_active & (issue_timer == 3'd0) & credit_available;
  assign end_fire    = ~road_active & head_end & credit_available;
  assign road_load   = head_road & (~road_active | (fire & final_combination));
  assign queue_pop   = road_load | end_fire;
  assign credit_take = fire | end_fire;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      road_active    <= 1'b0;
      issue_timer    <= 3'd0;
      generator_half <= 1'b0;
    end else begin
      if (road_load) begin
        road_active <= 1'b1;
      end else if (fire && final_combination) begin
        road_active <= 1'b0;
      end
      if (fire) begin
        issue_timer <= 3'(FIT_SPACING - 1);
      end else if (issue_timer != 3'd0) begin
        issue_timer <= issue_timer - 3'd1;
      end
      if (end_fire) begin
        generator_half <= ~generator_half;
      end
    end
  end

  logic road_clock;
  logic slot_clock;

  clock_gate road_gate (
    .clock       (clk),
    .enable      (road_load),
    .test_enable (scan_enable),
    .gated_clock (road_clock)
  );

  clock_gate slot_gate (
    .clock       (clk),
    .enable      (road_load || fire),
    .test_enable (scan_enable),
    .gated_clock (slot_clock)
  );

  always_ff @(posedge road_clock) begin
    active_set <= queue_set[queue_head];
    for (int layer = 0; layer < LAYERS; layer++) begin
      active_superstrip[layer] <= queue_superstrip[queue_head][layer];
      active_last[layer]       <= queue_last[queue_head][layer];
    end
  end

  always_ff @(posedge slot_clock) begin
    for (int layer = 0; layer < LAYERS; layer++) begin
      if (road_load || (slot_carry[layer] && slot_at_last[layer])) begin
        slot[layer] <= 3'd0;
      end else if (slot_carry[layer]) begin
        slot[layer] <= slot[layer] + 3'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Issue register
  // --------------------------------------------------------------------------

  logic [8:0] issue_store_address [LAYERS];

  logic issue_clock;

  clock_gate issue_gate (
    .clock       (clk),
    .enable      (fire),
    .test_enable (scan_enable),
    .gated_clock (issue_clock)
  );

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      issue_valid  <= 1'b0;
      issue_end    <= 1'b0;
      issue_parity <= 1'b0;
    end else begin
      issue_valid <= fire;
      issue_end   <= end_fire;
      if (fire || end_fire) begin
        issue_parity <= generator_half;
      end
    end
  end

  always_ff @(posedge issue_clock or negedge reset_n) begin
    if (!reset_n) begin
      issue_set <= 6'd0;
      for (int layer = 0; layer < LAYERS; layer++) begin
        issue_store_address[layer] <= 9'd0;
      end
    end else begin
      issue_set <= active_set;
      for (int layer = 0; layer < LAYERS; layer++) begin
        issue_store_address[layer] <= {generator_half, active_superstrip[layer], slot[layer]};
      end
    end
  end

  assign issue_address0 = issue_store_address[0];
  assign issue_address1 = issue_store_address[1];
  assign issue_address2 = issue_store_address[2];
  assign issue_address3 = issue_store_address[3];
  assign issue_address4 = issue_store_address[4];

  // --------------------------------------------------------------------------
  // Release
  // --------------------------------------------------------------------------

  // The end marker follows the last combination by at least one cycle, so a
  // release one cycle after the marker comes after that combination's read.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_half  <= 1'b0;
    end else begin
      release_valid <= issue_end;
      release_half  <= issue_parity;
    end
  end

  // --------------------------------------------------------------------------
  // Idle
  // --------------------------------------------------------------------------

  logic [4:0] drain_count;
  logic       generator_busy;

  logic drain_clock;

  clock_gate drain_gate (
    .clock       (clk),
    .enable      (fire || end_fire || drain_count != 5'd0),
    .test_enable (scan_enable),
    .gated_clock (drain_clock)
  );

  always_ff @(posedge drain_clock or negedge reset_n) begin
    if (!reset_n) begin
      drain_count <= 5'd0;
    end else if (fire || end_fire) begin
      drain_count <= 5'(DRAIN_CYCLES);
    end else begin
      drain_count <= drain_count - 5'd1;
    end
  end

  assign generator_busy = screen_in_event
                        | (lookup_valid != 3'b000)
                        | decide_valid
                        | (queue_count != 3'd0)
                        | road_active
                        | issue_valid
                        | issue_end
                        | release_valid
                        | (drain_count != 5'd0);

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      idle <= 1'b0;
    end else begin
      idle <= ~run & ~generator_busy;
    end
  end

  // ==========================================================================
  // Invariants
  // ==========================================================================

  // Spacing of combinations: never closer than the fit spacing, and exactly
  // that within a road unless a slot was lost for want of a credit.
  logic [3:0] fire_gap;
  logic       fire_in_road;
  logic       credit_stall;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      fire_gap     <= 4'hF;
      fire_in_road <= 1'b0;
      credit_stall <= 1'b0;
    end else begin
      if (fire) begin
        fire_gap     <= 4'd1;
        fire_in_road <= ~final_combination;
        credit_stall <= 1'b0;
      end else begin
        if (fire_gap != 4'hF) begin
          fire_gap <= fire_gap + 4'd1;
        end
        if (road_active && issue_timer == 3'd0 && !credit_available) begin
          credit_stall <= 1'b1;
        end
      end

      // Checked only once the reset is known, so an unknown start does not fire them
      if (reset_n) begin
        credit_limit: assert (credit_count <= CREDIT_WIDTH'(CREDITS));
        marker_alone: assert (!(issue_valid && issue_end));
        fire_spacing: assert (!fire || fire_gap >= 4'(FIT_SPACING));
        road_spacing: assert (fire || !(fire_in_road && !credit_stall && credit_available && fire_gap == 4'(FIT_SPACING)));
        queue_bound: assert (!(queue_push && !queue_pop && queue_count == 3'(QUEUE_DEPTH)));
      end
    end
  end

endmodule
