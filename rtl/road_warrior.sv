// ============================================================================
// road_warrior.sv  Duplicate track removal window
// ============================================================================

module road_warrior #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        issue_valid,
  input  logic        issue_end,
  input  logic        issue_parity,
  input  logic [8:0]  issue_address0,
  input  logic [8:0]  issue_address1,
  input  logic [8:0]  issue_address2,
  input  logic [8:0]  issue_address3,
  input  logic [8:0]  issue_address4,
  input  logic        fit_valid,
  input  logic [13:0] fit_d0,
  input  logic [13:0] fit_phi,
  input  logic [13:0] fit_curvature,
  input  logic [15:0] fit_chi_square,
  output logic        word_valid,
  input  logic        word_ready,
  output logic [63:0] word_data,
  output logic [4:0]  credit_return_window
);

  // ==========================================================================
  // Sizes
  // ==========================================================================

  localparam int SLOTS         = WINDOW_DEPTH + 4;
  localparam int TOP           = SLOTS - 1;
  localparam int GROUP_SLOTS   = 6;
  localparam int GROUPS        = (SLOTS + GROUP_SLOTS - 1) / GROUP_SLOTS;
  localparam int MARKER_DELAY  = 16;
  localparam int COUNT_WIDTH   = $clog2(SLOTS + 1);

  // Bit 8 of every store address is the event parity. Open entries always
  // share it with the newcomer, so only address bits 7:0 are kept.
  typedef struct packed {
    logic [7:0]      seed;
    logic [3:0][7:0] silicon;
  } identity_t;

  // A track laid out as bits 59:0 of its output word
  typedef struct packed {
    logic            end_of_event;
    logic            parity;
    logic [15:0]     chi_square;
    logic [13:0]     curvature;
    logic [13:0]     phi;
    logic [13:0]     d0;
  } track_t;

  typedef struct packed {
    track_t          track;
    identity_t       identity;
  } entry_t;

  function automatic logic [COUNT_WIDTH-1:0] count_ones(input logic [SLOTS-1:0] bits);
    logic [COUNT_WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < SLOTS; i++) begin
      total = total + COUNT_WIDTH'(bits[i]);
    end
    return total;
  endfunction

  // ==========================================================================
  // Identity FIFO, written at issue and read with the fit result
  // ==========================================================================

  logic       fifo_parity [4];
  identity_t  fifo_identity [4];
  logic       head_parity;
  identity_t  head_identity;
  logic [2:0] identity_write_pointer;
  logic [2:0] identity_read_pointer;
  logic [2:0] identity_count;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      identity_write_pointer <= '0;
      identity_read_pointer  <= '0;
    end else begin
      if (issue_valid) begin
        identity_write_pointer <= identity_write_pointer + 3'd1;
      end
      if (fit_valid) begin
        identity_read_pointer <= identity_read_pointer + 3'd1;
      end
    end
  end

  for (genvar k = 0; k < 4; k++) begin : g_identity
    logic      identity_clock;
    logic      stored_parity;
    identity_t stored_identity;

    clock_gate u_gate (
      .clock       (clk),
      .enable      (issue_valid && identity_write_pointer[1:0] == 2'(k)),
      .test_enable (scan_enable),
      .gated_clock (identity_clock)
    );

    always_ff @(posedge identity_clock) begin
      stored_parity   <= issue_parity;
      stored_identity <= {issue_address4[7:0], issue_address3[7:0], issue_address2[7:0],
                          issue_address1[7:0], issue_address0[7:0]};
    end

    assign fifo_parity[k]   = stored_parity;
    assign fifo_identity[k] = stored_identity;
  end

  assign head_parity    = fifo_parity[identity_read_pointer[1:0]];
  assign head_identity  = fifo_identity[identity_read_pointer[1:0]];
  assign identity_count = identity_write_pointer - identity_read_pointer;

  // ==========================================================================
  // End marker delay, issue to cycle 16
  // ==========================================================================

  logic [MARKER_DELAY:1] marker_delay;
  logic [MARKER_DELAY:1] marker_parity_delay;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      marker_delay <= '0;
    end else begin
      marker_delay <= {marker_delay[MARKER_DELAY-1:1], issue_end};
    end
  end

  always_ff @(posedge clk) begin
    marker_parity_delay <= {marker_parity_delay[MARKER_DELAY-1:1], issue_parity};
  end

  // ==========================================================================
  // Entry register (cycle 17)
  // ==========================================================================

  // The fit flag and chi-square are copied once per group of slots to keep
  // the compare fanout of each register near 24 pins. Synthesis must keep them.
  (* keep *) logic [GROUPS-1:0]       newcomer_fit;
  (* keep *) logic [GROUPS-1:0][15:0] newcomer_chi_copy;
  logic                               newcomer_marker;
  track_t                             newcomer_track;
  track_t                             newcomer_source;
  identity_t                          newcomer_identity;
  entry_t                             newcomer;
  logic                               newcomer_clock;

  // The newcomer register loads only on a fit or a marker, never both, so the
  // marker selects the fields. This keeps fit_valid, a fitter register, under
  // the fanout limit.
  always_comb begin
    newcomer_source              = '0;
    newcomer_source.end_of_event = marker_delay[MARKER_DELAY];
    newcomer_source.parity       = marker_delay[MARKER_DELAY] ? marker_parity_delay[MARKER_DELAY] : head_parity;
    if (!marker_delay[MARKER_DELAY]) begin
      newcomer_source.chi_square = fit_chi_square;
      newcomer_source.curvature  = fit_curvature;
      newcomer_source.phi        = fit_phi;
      newcomer_source.d0         = fit_d0;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      newcomer_fit    <= '0;
      newcomer_marker <= 1'b0;
    end else begin
      newcomer_fit    <= {GROUPS{fit_valid}};
      newcomer_marker <= marker_delay[MARKER_DELAY];
    end
  end

  clock_gate u_newcomer_gate (
    .clock       (clk),
    .enable      (fit_valid | marker_delay[MARKER_DELAY]),
    .test_enable (scan_enable),
    .gated_clock (newcomer_clock)
  );

  always_ff @(posedge newcomer_clock) begin
    newcomer_track    <= newcomer_source;
    newcomer_identity <= head_identity;
    newcomer_chi_copy <= {GROUPS{newcomer_source.chi_square}};
  end

  assign newcomer = {newcomer_track, newcomer_identity};

  // ==========================================================================
  // Window slots, oldest in slot 0
  // ==========================================================================

  logic [SLOTS-1:0] slot_valid;
  logic [SLOTS-1:0] slot_open;
  entry_t           slot_entry [SLOTS];

  // compare against every slot
  logic [SLOTS-1:0] same_track;
  logic [SLOTS-1:0] slot_not_worse;
  logic [SLOTS-1:0] match;
  logic [SLOTS-1:0] kill;
  logic [SLOTS-1:0] veto;

  for (genvar i = 0; i < SLOTS; i++) begin : g_compare
    window_match u_match (
      .slot_seed           (slot_entry[i].identity.seed),
      .slot_silicon        (slot_entry[i].identity.silicon),
      .slot_chi_square     (slot_entry[i].track.chi_square),
      .newcomer_seed       (newcomer_identity.seed),
      .newcomer_silicon    (newcomer_identity.silicon),
      .newcomer_chi_square (newcomer_chi_copy[i / GROUP_SLOTS]),
      .same_track          (same_track[i]),
      .slot_not_worse      (slot_not_worse[i])
    );

    assign match[i] = newcomer_fit[i / GROUP_SLOTS] & slot_open[i] & same_track[i];
  end

  assign kill = match & ~slot_not_worse;
  assign veto = match & slot_not_worse;

  // newcomer outcome
  logic discard;
  logic accept;
  logic insert;

  assign discard = newcomer_fit[0] & (|veto);
  assign accept  = newcomer_fit[0] & ~(|veto);
  assign insert  = accept | newcomer_marker;

  // overflow closes the oldest open entry
  logic [SLOTS-1:0]       older_open;
  logic [SLOTS-1:0]       oldest_open;
  logic [COUNT_WIDTH-1:0] open_count;
  logic                   overflow;

  assign older_open[0] = 1'b0;
  for (genvar i = 1; i < SLOTS; i++) begin : g_older
    assign older_open[i] = older_open[i-1] | slot_open[i-1];
  end

  assign oldest_open = slot_open & ~older_open;
  assign open_count  = count_ones(slot_open);
  assign overflow    = accept & ~(|kill) & (open_count == COUNT_WIDTH'(WINDOW_DEPTH));

  // drain and collapse
  logic             pop;
  logic [SLOTS-1:0] hole_below;
  logic [SLOTS-1:0] advance;
  logic [SLOTS-1:0] survive;
  logic [SLOTS-1:0] stay_open;

  assign word_valid = slot_valid[0] & ~slot_open[0];
  assign pop        = word_valid & word_ready;

  assign hole_below[0] = 1'b0;
  for (genvar i = 1; i < SLOTS; i++) begin : g_hole
    assign hole_below[i] = hole_below[i-1] | ~slot_valid[i-1];
  end

  // Every entry above a hole, or every entry when slot 0 drains, moves down by
  // one slot. Killed entries still move this cycle and arrive as holes.
  assign advance   = slot_valid & (hole_below | {SLOTS{pop}});
  assign survive   = slot_valid & ~kill;
  assign stay_open = slot_open & ~kill & ~{SLOTS{newcomer_marker}} & ~({SLOTS{overflow}} & oldest_open);

  // A new entry is written into the top slot only and then moves down through
  // free slots, so no slot needs an insert multiplexer. The top slot is free
  // whenever fewer than SLOTS entries stay, which the issue credits guarantee.
  logic [SLOTS-1:0] next_valid;
  logic [SLOTS-1:0] next_open;
  logic [SLOTS-1:0] slot_load;
  entry_t           slot_source [SLOTS];

  always_comb begin
    for (int i = 0; i < TOP; i++) begin
      if (advance[i+1]) begin
        next_valid[i] = survive[i+1];
        next_open[i]  = stay_open[i+1];
      end else if (advance[i]) begin
        next_valid[i] = 1'b0;
        next_open[i]  = 1'b0;
      end else begin
        next_valid[i] = survive[i];
        next_open[i]  = stay_open[i];
      end
      slot_load[i]   = advance[i+1];
      slot_source[i] = slot_entry[i+1];
    end

    if (insert) begin
      next_valid[TOP] = 1'b1;
      next_open[TOP]  = accept;
    end else if (advance[TOP]) begin
      next_valid[TOP] = 1'b0;
      next_open[TOP]  = 1'b0;
    end else begin
      next_valid[TOP] = survive[TOP];
      next_open[TOP]  = stay_open[TOP];
    end
    slot_load[TOP]   = insert;
    slot_source[TOP] = newcomer;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      slot_valid <= '0;
      slot_open  <= '0;
    end else begin
      slot_valid <= next_valid;
      slot_open  <= next_open;
    end
  end

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic   slot_clock;
    entry_t stored;

    clock_gate u_gate (
      .clock       (clk),
      .enable      (slot_load[i]),
      .test_enable (scan_enable),
      .gated_clock (slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      stored <= slot_source[i];
    end

    assign slot_entry[i] = stored;
  end

  // ==========================================================================
  // Output word and credits
  // ==========================================================================

  assign word_data = {4'b0000, slot_entry[0].track};

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      credit_return_window <= '0;
    end else begin
      credit_return_window <= 5'(count_ones(kill)) + 5'(discard);
    end
  end

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Lint reads the reset sampled by these assertions as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  free_slot_on_insert: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !insert || !slot_valid[TOP] || advance[TOP]);

  fit_apart_from_marker: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(fit_valid && marker_delay[MARKER_DELAY]));

  issue_apart_from_end: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !(issue_valid && issue_end));

  address_carries_parity: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !issue_valid
    || ({issue_address4[8], issue_address3[8], issue_address2[8], issue_address1[8], issue_address0[8]}
        == {5{issue_parity}}));

  identity_no_overflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !issue_valid || identity_count != 3'd4 || fit_valid);

  identity_no_underflow: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !fit_valid || identity_count != 3'd0);

  open_within_depth: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    open_count <= COUNT_WIDTH'(WINDOW_DEPTH));

  open_entries_valid: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    (slot_open & ~slot_valid) == '0);
  /* verilator lint_on SYNCASYNCNET */

endmodule
