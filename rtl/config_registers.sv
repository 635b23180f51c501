// ============================================================================
// config_registers.sv  Control, status, counters and table access
// ============================================================================

module config_registers #(
  parameter int WINDOW_DEPTH = 8
) (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_enable,
  input  logic        request,
  input  logic        request_write,
  input  logic [15:0] request_address,
  input  logic [31:0] request_data,
  input  logic [3:0]  request_strobe,
  output logic        acknowledge,
  output logic [1:0]  response,
  output logic [31:0] response_data,
  output logic        run,
  input  logic        idle,
  input  logic [4:0]  hit_parity_error,
  input  logic        road_parity_error,
  input  logic [4:0]  hit_dropped,
  input  logic        fit_issued,
  input  logic        track_sent,
  input  logic        event_sent,
  output logic        table_active,
  output logic        table_enable,
  output logic        table_write,
  output logic [1:0]  table_target,
  output logic [8:0]  table_address,
  output logic [63:0] table_write_data,
  output logic [63:0] table_write_mask,
  input  logic [31:0] map_read_data,
  input  logic [63:0] const_a_read_data,
  input  logic [63:0] const_b_read_data
);

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  localparam logic [1:0] TARGET_MAP     = 2'd0;
  localparam logic [1:0] TARGET_CONST_A = 2'd1;
  localparam logic [1:0] TARGET_CONST_B = 2'd2;

  localparam logic [2:0] INDEX_CONTROL      = 3'd0;
  localparam logic [2:0] INDEX_STATUS       = 3'd1;
  localparam logic [2:0] INDEX_DROPPED_HITS = 3'd2;
  localparam logic [2:0] INDEX_FIT_COUNT    = 3'd3;
  localparam logic [2:0] INDEX_TRACK_COUNT  = 3'd4;
  localparam logic [2:0] INDEX_EVENT_COUNT  = 3'd5;
  localparam logic [2:0] INDEX_WINDOW       = 3'd6;

  typedef enum logic [2:0] {
    IDLE,
    TABLE_READ_ISSUE,
    TABLE_READ_WAIT,
    TABLE_READ_CAPTURE,
    HOLD
  } state_t;

  // ==========================================================================
  // Address decode
  // ==========================================================================

  logic [2:0]  register_index;
  logic        register_hit;
  logic        map_hit;
  logic        const_a_hit;
  logic        const_b_hit;
  logic        table_hit;
  logic        table_allowed;
  logic [31:0] byte_mask;

  assign register_index = request_address[4:2];
  assign register_hit   = (request_address[15:5] == '0) && (register_index != 3'd7);
  assign map_hit        = request_address[15:11] == 5'b00010;
  assign const_a_hit    = request_address[15:12] == 4'h2;
  assign const_b_hit    = request_address[15:12] == 4'h3;
  assign table_hit      = map_hit | const_a_hit | const_b_hit;
  assign table_allowed  = ~run & idle;

  assign byte_mask = {{8{request_strobe[3]}}, {8{request_strobe[2]}},
                      {8{request_strobe[1]}}, {8{request_strobe[0]}}};

  // ==========================================================================
  // Register file and counters
  // ==========================================================================

  logic        hit_parity_flag;
  logic        road_parity_flag;
  logic        hit_overflow_flag;
  logic [15:0] dropped_hits;
  logic [31:0] fit_count;
  logic [31:0] track_count;
  logic [31:0] event_count;

  state_t      state;
  logic        register_write;
  logic        control_write;
  logic [3:1]  status_clear;
  logic [2:0]  drop_increment;
  logic [16:0] dropped_sum;
  logic [31:0] register_value;

  assign register_write = (state == IDLE) & request & request_write & register_hit;
  assign control_write  = register_write & (register_index == INDEX_CONTROL) & request_strobe[0];
  assign status_clear   = (register_write & (register_index == INDEX_STATUS) & request_strobe[0])
                        ? request_data[3:1] : 3'b000;

  assign drop_increment = 3'(hit_dropped[0]) + 3'(hit_dropped[1]) + 3'(hit_dropped[2])
                        + 3'(hit_dropped[3]) + 3'(hit_dropped[4]);
  assign dropped_sum    = {1'b0, dropped_hits} + 17'(drop_increment);

  // An error pulse in the cycle of a clear wins over the clear.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      run               <= 1'b0;
      hit_parity_flag   <= 1'b0;
      road_parity_flag  <= 1'b0;
      hit_overflow_flag <= 1'b0;
    end else begin
      if (control_write) begin
        run <= request_data[0];
      end
      hit_parity_flag   <= (hit_parity_flag & ~status_clear[1]) | (|hit_parity_error);
      road_parity_flag  <= (road_parity_flag & ~status_clear[2]) | road_parity_error;
      hit_overflow_flag <= (hit_overflow_flag & ~status_clear[3]) | (|hit_dropped);
    end
  end

  // Counters
  logic dropped_clock;
  logic fit_clock;
  logic track_clock;
  logic event_clock;

  clock_gate dropped_gate (
    .clock       (clk),
    .enable      (|hit_dropped),
    .test_enable (scan_enable),
    .gated_clock (dropped_clock)
  );

  clock_gate fit_gate (
    .clock       (clk),
    .enable      (fit_issued),
    .test_enable (scan_enable),
    .gated_clock (fit_clock)
  );

  clock_gate track_gate (
    .clock       (clk),
    .enable      (track_sent),
    .test_enable (scan_enable),
    .gated_clock (track_clock)
  );

  clock_gate event_gate (
    .clock       (clk),
    .enable      (event_sent),
    .test_enable (scan_enable),
    .gated_clock (event_clock)
  );

  always_ff @(posedge dropped_clock or negedge reset_n) begin
    if (!reset_n) begin
      dropped_hits <= '0;
    end else begin
      dropped_hits <= dropped_sum[16] ? 16'hFFFF : dropped_sum[15:0];
    end
  end

  always_ff @(posedge fit_clock or negedge reset_n) begin
    if (!reset_n) begin
      fit_count <= '0;
    end else begin
      fit_count <= fit_count + 32'd1;
    end
  end

  always_ff @(posedge track_clock or negedge reset_n) begin
    if (!reset_n) begin
      track_count <= '0;
    end else begin
      track_count <= track_count + 32'd1;
    end
  end

  always_ff @(posedge event_clock or negedge reset_n) begin
    if (!reset_n) begin
      event_count <= '0;
    end else begin
      event_count <= event_count + 32'd1;
    end
  end

  always_comb begin
    case (register_index)
      INDEX_CONTROL:      register_value = {31'd0, run};
      INDEX_STATUS:       register_value = {28'd0, hit_overflow_flag, road_parity_flag, hit_parity_flag, idle};
      INDEX_DROPPED_HITS: register_value = {16'd0, dropped_hits};
      INDEX_FIT_COUNT:    register_value = fit_count;
      INDEX_TRACK_COUNT:  register_value = track_count;
      INDEX_EVENT_COUNT:  register_value = event_count;
      INDEX_WINDOW:       register_value = 32'(WINDOW_DEPTH);
      default:            register_value = '0;
    endcase
  end

  // ==========================================================================
  // Access sequence and acknowledge
  // ==========================================================================

  logic        read_upper;
  logic [31:0] table_read_value;

  always_comb begin
    case (table_target)
      TARGET_MAP:     table_read_value = map_read_data;
      TARGET_CONST_A: table_read_value = read_upper ? const_a_read_data[63:32] : const_a_read_data[31:0];
      default:        table_read_value = read_upper ? const_b_read_data[63:32] : const_b_read_data[31:0];
    endcase
  end

  logic table_start;
  logic table_clock;

  assign table_start = (state == IDLE) & request & ~register_hit & table_hit & table_allowed;

  clock_gate table_gate (
    .clock       (clk),
    .enable      (table_start),
    .test_enable (scan_enable),
    .gated_clock (table_clock)
  );

  always_ff @(posedge table_clock or negedge reset_n) begin
    if (!reset_n) begin
      table_write   <= 1'b0;
      table_target  <= TARGET_MAP;
      table_address <= '0;
      read_upper    <= 1'b0;
    end else begin
      table_write   <= request_write;
      table_target  <= map_hit ? TARGET_MAP : (const_a_hit ? TARGET_CONST_A : TARGET_CONST_B);
      table_address <= map_hit ? request_address[10:2] : request_address[11:3];
      read_upper    <= ~map_hit & request_address[2];
    end
  end

  // A request still high after a core reset is served again from IDLE.
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      state        <= IDLE;
      acknowledge  <= 1'b0;
      response     <= OKAY;
      table_active <= 1'b0;
      table_enable <= 1'b0;
    end else begin
      table_active <= 1'b0;
      table_enable <= 1'b0;

      case (state)
        IDLE: begin
          if (request) begin
            if (!register_hit && !table_hit) begin
              state       <= HOLD;
              acknowledge <= 1'b1;
              response    <= DECERR;
            end else if (register_hit) begin
              state       <= HOLD;
              acknowledge <= 1'b1;
              response    <= OKAY;
            end else if (!table_allowed) begin
              state       <= HOLD;
              acknowledge <= 1'b1;
              response    <= SLVERR;
            end else begin
              table_active <= 1'b1;
              table_enable <= 1'b1;
              response     <= OKAY;
              if (request_write) begin
                state       <= HOLD;
                acknowledge <= 1'b1;
              end else begin
                state <= TABLE_READ_ISSUE;
              end
            end
          end
        end

        TABLE_READ_ISSUE: begin
          state <= TABLE_READ_WAIT;
        end

        TABLE_READ_WAIT: begin
          state <= TABLE_READ_CAPTURE;
        end

        TABLE_READ_CAPTURE: begin
          state       <= HOLD;
          acknowledge <= 1'b1;
        end

        HOLD: begin
          if (!request) begin
            state       <= IDLE;
            acknowledge <= 1'b0;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  logic request_start;
  logic response_clock;
  logic write_clock;

  assign request_start = (state == IDLE) & request;

  clock_gate response_gate (
    .clock       (clk),
    .enable      (request_start || state == TABLE_READ_CAPTURE),
    .test_enable (scan_enable),
    .gated_clock (response_clock)
  );

  clock_gate write_gate (
    .clock       (clk),
    .enable      (request_start),
    .test_enable (scan_enable),
    .gated_clock (write_clock)
  );

  // Read data is zero for writes, errors and every table word not read.
  always_ff @(posedge response_clock) begin
    if (state == TABLE_READ_CAPTURE) begin
      response_data <= table_read_value;
    end else begin
      response_data <= (register_hit && !request_write) ? register_value : '0;
    end
  end

  // Table write data and mask
  always_ff @(posedge write_clock) begin
    table_write_data <= {request_data, request_data};
    table_write_mask <= (map_hit || !request_address[2]) ? {32'd0, byte_mask} : {byte_mask, 32'd0};
  end

  // ==========================================================================
  // Handshake assertions
  // ==========================================================================

  // Lint reads the reset sampled by these assertions as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  acknowledge_held_until_release: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !($past(acknowledge) && $past(request)) || acknowledge);

  acknowledge_only_on_request: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    $past(acknowledge) || !acknowledge || $past(request));

  request_fields_stable: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !$past(request) || !request
    || (request_write == $past(request_write)
        && request_address == $past(request_address)
        && (!request_write || {request_data, request_strobe} == $past({request_data, request_strobe}))));

  table_only_when_stopped: assert property (@(posedge clk) disable iff (reset_n !== 1'b1)
    !table_enable || (!run && idle));
  /* verilator lint_on SYNCASYNCNET */

endmodule
