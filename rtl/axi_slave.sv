// ============================================================================
// axi_slave.sv  AXI4-Lite slave and request side of the handshake
// ============================================================================

module axi_slave (
  input  logic        aclk,
  input  logic        areset_n,
  input  logic        scan_enable,
  input  logic        core_reset_active,
  input  logic        awvalid,
  output logic        awready,
  input  logic [15:0] awaddr,
  input  logic        wvalid,
  output logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  output logic        bvalid,
  input  logic        bready,
  output logic [1:0]  bresp,
  input  logic        arvalid,
  output logic        arready,
  input  logic [15:0] araddr,
  output logic        rvalid,
  input  logic        rready,
  output logic [31:0] rdata,
  output logic [1:0]  rresp,
  output logic        request,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        acknowledge,
  input  logic [1:0]  response,
  input  logic [31:0] response_data
);

  typedef enum logic [2:0] {
    WAIT_RELEASE,
    IDLE,
    ACCEPT_WRITE,
    ACCEPT_READ,
    REQUEST,
    RESPOND
  } state_t;

  state_t state;
  logic   write_taken;
  logic   read_taken;
  logic   response_taken;

  assign write_taken    = awvalid & awready & wvalid & wready;
  assign read_taken     = arvalid & arready;
  assign response_taken = (bvalid & bready) | (rvalid & rready);

  // ==========================================================================
  // Protocol state
  // ==========================================================================

  // The readies are raised one cycle after the valids are seen, and only while
  // the core reset flop was low at that edge, so a write takes AW and W together.
  // After an AXI reset the state waits for acknowledge low, because the core
  // may still finish an access it had already seen.
  always_ff @(posedge aclk or negedge areset_n) begin
    if (!areset_n) begin
      state   <= WAIT_RELEASE;
      awready <= 1'b0;
      wready  <= 1'b0;
      arready <= 1'b0;
      request <= 1'b0;
      bvalid  <= 1'b0;
      rvalid  <= 1'b0;
      bresp   <= 2'b00;
      rresp   <= 2'b00;
    end else begin
      case (state)
        WAIT_RELEASE: begin
          if (!acknowledge) begin
            state <= IDLE;
          end
        end

        IDLE: begin
          if (!core_reset_active && awvalid && wvalid) begin
            state   <= ACCEPT_WRITE;
            awready <= 1'b1;
            wready  <= 1'b1;
          end else if (!core_reset_active && arvalid) begin
            state   <= ACCEPT_READ;
            arready <= 1'b1;
          end
        end

        ACCEPT_WRITE: begin
          if (write_taken) begin
            state   <= REQUEST;
            awready <= 1'b0;
            wready  <= 1'b0;
            request <= 1'b1;
          end
        end

        ACCEPT_READ: begin
          if (read_taken) begin
            state   <= REQUEST;
            arready <= 1'b0;
            request <= 1'b1;
          end
        end

        REQUEST: begin
          if (acknowledge) begin
            state   <= RESPOND;
            request <= 1'b0;
            if (request_write) begin
              bvalid <= 1'b1;
              bresp  <= response;
            end else begin
              rvalid <= 1'b1;
              rresp  <= response;
            end
          end
        end

        RESPOND: begin
          if (response_taken) begin
            state  <= WAIT_RELEASE;
            bvalid <= 1'b0;
            rvalid <= 1'b0;
          end
        end

        default: begin
          state <= WAIT_RELEASE;
        end
      endcase
    end
  end

  // ==========================================================================
  // Held request, no reset
  // ==========================================================================

  // These hold still through an AXI reset so that an access the core has
  // already started completes with the values it was given.
  logic read_data_clock;
  logic address_clock;
  logic write_data_clock;

  clock_gate read_data_gate (
    .clock       (aclk),
    .enable      (state == REQUEST && acknowledge && !request_write),
    .test_enable (scan_enable),
    .gated_clock (read_data_clock)
  );

  always_ff @(posedge read_data_clock or negedge areset_n) begin
    if (!areset_n) begin
      rdata <= '0;
    end else begin
      rdata <= response_data;
    end
  end

  clock_gate address_gate (
    .clock       (aclk),
    .enable      (write_taken || read_taken),
    .test_enable (scan_enable),
    .gated_clock (address_clock)
  );

  clock_gate write_data_gate (
    .clock       (aclk),
    .enable      (write_taken),
    .test_enable (scan_enable),
    .gated_clock (write_data_clock)
  );

  always_ff @(posedge address_clock) begin
    request_write   <= write_taken;
    request_address <= write_taken ? awaddr : araddr;
  end

  always_ff @(posedge write_data_clock) begin
    request_data   <= wdata;
    request_strobe <= wstrb;
  end

  // ==========================================================================
  // Handshake assertions
  // ==========================================================================

  // Lint reads the reset sampled by these assertions as a synchronous use.
  /* verilator lint_off SYNCASYNCNET */
  request_held_until_acknowledge: assert property (@(posedge aclk) disable iff (areset_n !== 1'b1)
    !$past(request) || $past(acknowledge) || request);

  request_fields_stable: assert property (@(posedge aclk) disable iff (areset_n !== 1'b1)
    !$past(request) || !request
    || (request_write == $past(request_write)
        && request_address == $past(request_address)
        && (!request_write || {request_data, request_strobe} == $past({request_data, request_strobe}))));

  request_only_after_release: assert property (@(posedge aclk) disable iff (areset_n !== 1'b1)
    $past(request) || !request || !$past(acknowledge));

  ready_low_in_core_reset: assert property (@(posedge aclk) disable iff (areset_n !== 1'b1)
    !$past(core_reset_active) || !(awready || wready || arready));
  /* verilator lint_on SYNCASYNCNET */

endmodule
