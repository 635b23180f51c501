// ============================================================================
// track_stall_logic.sv  Release 1.4 logic mapped onto spare cells
// ============================================================================

// Only the logic that release 1.4 adds to the routed 1.1 layout. Its inputs
// are nets of that layout. The kept nets stand for decode terms that the
// layout already holds, so that no spare cell rebuilds them.
module track_stall_logic (
  input  logic        track_valid,
  input  logic        track_ready,
  input  logic        track_stall_flag,
  input  logic [2:0]  state,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:2] request_address,
  input  logic        request_strobe,
  input  logic        request_data,
  input  logic        response_value,
  output logic        track_stall_next,
  output logic        response_next
);

  localparam logic [2:0] IDLE               = 3'd0;
  localparam logic [2:0] TABLE_READ_CAPTURE = 3'd3;
  localparam logic [2:0] INDEX_STATUS       = 3'd1;

  // Decode terms of the 1.1 layout
  (* keep *) logic status_write;
  (* keep *) logic status_index;
  (* keep *) logic register_read;
  logic            register_hit;

  assign register_hit  = request_address[15:5] == '0;
  assign status_index  = request_address[4:2] == INDEX_STATUS;
  assign status_write  = (state == IDLE) & request & request_write & register_hit & status_index & request_strobe;
  assign register_read = (state != TABLE_READ_CAPTURE) & register_hit & ~request_write;

  // Set, clear and read terms
  logic track_stalled;
  logic status_clear;

  assign track_stalled    = track_valid & ~track_ready;
  assign status_clear     = status_write & request_data;
  assign track_stall_next = (track_stall_flag & ~status_clear) | track_stalled;
  assign response_next    = response_value | (status_index & register_read & track_stall_flag);

endmodule
