// ============================================================================
// held_access_tb.sv  AXI4-Lite accesses held through or cut by resets
// ============================================================================

module held_access_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS  = 16'h0004;
  localparam logic [15:0] MAP_BASE        = 16'h1000;

  localparam logic [1:0]  OKAY          = 2'd0;
  localparam logic [31:0] CONTROL_RESET = 32'h0000_0000;
  localparam logic [31:0] STATUS_RESET  = 32'h0000_0001;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 4;
  localparam int AXI_RESET_CYCLES  = 4;

  // A transfer offered from the first cycle after a reset pin rises is
  // accepted by this aclk edge after the rise.
  localparam int ACCEPT_EDGES = 6;

  localparam int          MAP_ENTRY   = 300;
  localparam logic [15:0] MAP_ADDRESS = MAP_BASE + 16'(4 * MAP_ENTRY);
  localparam logic [31:0] OLD_WORD    = 32'h9E37_79B9;
  localparam logic [31:0] NEW_WORD    = 32'h61C8_8646;

  // Sweep timing in clk cycles
  localparam int LEAD         = 4;
  localparam int ACCESS_LIMIT = 200;
  localparam int CYCLE_LIMIT  = 400000;

  typedef enum int {
    TABLE_WRITE,
    STATUS_READ,
    TABLE_READ
  } access_t;

  localparam int ACCESSES = 3;

  // Reset landings: the five phases of the interface specification, and
  // no access in flight before the transfer or after the response
  localparam int BEFORE_TRANSFER = 0;
  localparam int AFTER_RESPONSE  = 6;
  localparam int LANDINGS        = 7;

  typedef struct packed {
    logic        accepted;
    int          accept_cycle;
    int          accept_edge;
    logic        answered;
    int          answer_cycle;
    logic [1:0]  response;
    logic [31:0] data;
  } outcome_t;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic [7:0]  scan_out;

  logic [4:0]  hit_ready;
  logic        road_ready;
  logic        track_valid;
  logic [63:0] track_data;

  logic        axi_awvalid;
  logic        axi_awready;
  logic [15:0] axi_awaddr;
  logic        axi_wvalid;
  logic        axi_wready;
  logic [31:0] axi_wdata;
  logic [3:0]  axi_wstrb;
  logic        axi_bvalid;
  logic        axi_bready;
  logic [1:0]  axi_bresp;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [15:0] axi_araddr;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  zaratite dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .aclk        (aclk),
    .aresetn     (aresetn),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .hit0_valid  (1'b0),
    .hit0_ready  (hit_ready[0]),
    .hit0_word   (23'd0),
    .hit1_valid  (1'b0),
    .hit1_ready  (hit_ready[1]),
    .hit1_word   (23'd0),
    .hit2_valid  (1'b0),
    .hit2_ready  (hit_ready[2]),
    .hit2_word   (23'd0),
    .hit3_valid  (1'b0),
    .hit3_ready  (hit_ready[3]),
    .hit3_word   (23'd0),
    .hit4_valid  (1'b0),
    .hit4_ready  (hit_ready[4]),
    .hit4_word   (23'd0),
    .road_valid  (1'b0),
    .road_ready  (road_ready),
    .road_id     (9'd0),
    .road_end    (1'b0),
    .track_valid (track_valid),
    .track_ready (1'b1),
    .track_data  (track_data),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  // aclk toggles on every rising edge of clk, and cycle numbers the clk
  // edges. Stimulus changes at falling clk edges.
  real  period_ns;
  int   cycle;
  int   aclk_edges;
  logic aclk_rising;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.317;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    aclk_edges = 0;
    aclk_rising = 1'b0;
    forever begin
      #(period_ns - high_ns);
      cycle++;
      aclk_rising = ~aclk;
      if (aclk_rising) aclk_edges++;
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // A falling clk edge just after an aclk edge
  task automatic wait_aclk_edge();
    do @(negedge clk); while (aclk !== 1'b1);
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  int    failures;
  int    checks;
  string test_name;

  task automatic check(input logic condition, input string what);
    checks++;
    if (!condition) begin
      failures++;
      $display("FAIL cycle %0d: %s", cycle, what);
    end
  endtask

  initial begin : watchdog
    wait (cycle >= CYCLE_LIMIT);
    $display("FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
    $display("BENCH FAIL watchdog");
    $finish;
  end

  function automatic string access_name(input access_t kind);
    case (kind)
      TABLE_WRITE: return "map write";
      STATUS_READ: return "STATUS read";
      default:     return "map read";
    endcase
  endfunction

  function automatic string landing_name(input int landing);
    case (landing)
      BEFORE_TRANSFER: return "before the transfer";
      AFTER_RESPONSE:  return "after the response";
      default:         return $sformatf("phase %0d", landing);
    endcase
  endfunction

  function automatic string outcome_text(input outcome_t outcome);
    if (!outcome.accepted) return "not accepted";
    if (!outcome.answered) return "no response";
    return $sformatf("response %0d data %h", outcome.response, outcome.data);
  endfunction

  // ==========================================================================
  // Probes and monitors
  // ==========================================================================

  // Internal resets and both sides of the handshake between the clocks.
  // The register block has taken a request once its state leaves IDLE, its
  // first state. It is read as 0, because a reference to the name across
  // the hierarchy stopped one Verilator build with an internal error.
  logic core_reset_n;
  logic axi_reset_n;
  logic request;
  logic taken;
  logic acknowledge;

  assign core_reset_n = dut.core_reset_n;
  assign axi_reset_n  = dut.axi_reset_n;
  assign request      = dut.u_axi_slave.request;
  assign taken        = dut.u_config_registers.state != 0;
  assign acknowledge  = dut.u_config_registers.acknowledge;

  // Phase of an access between the clocks
  function automatic int access_phase(input logic requested, input logic started, input logic acknowledged,
                                      input logic response_waiting);
    if (requested && !acknowledged && !started) return 1;
    if (requested && !acknowledged) return 2;
    if (requested) return 3;
    if (acknowledged) return 4;
    if (response_waiting) return 5;
    return BEFORE_TRANSFER;
  endfunction

  // Transfers at aclk edges, and every value before the last clk edge
  int          write_transfer_cycle;
  int          read_transfer_cycle;
  int          transfer_edge;
  int          response_cycle;
  logic [1:0]  response_seen;
  logic [31:0] data_seen;

  logic before_core_reset_n;
  logic before_axi_reset_n;
  logic before_request;
  logic before_taken;
  logic before_acknowledge;
  logic before_readies;
  logic before_response_waiting;

  always @(posedge clk) begin : port_monitor
    if (aclk_rising) begin
      if (axi_awvalid && axi_awready && axi_wvalid && axi_wready) begin
        write_transfer_cycle = cycle;
        transfer_edge = aclk_edges;
      end
      if (axi_arvalid && axi_arready) begin
        read_transfer_cycle = cycle;
        transfer_edge = aclk_edges;
      end
      if (axi_bvalid && axi_bready) begin
        response_cycle = cycle;
        response_seen = axi_bresp;
        data_seen = '0;
      end
      if (axi_rvalid && axi_rready) begin
        response_cycle = cycle;
        response_seen = axi_rresp;
        data_seen = axi_rdata;
      end
    end
    before_core_reset_n = core_reset_n;
    before_axi_reset_n = axi_reset_n;
    before_request = request;
    before_taken = taken;
    before_acknowledge = acknowledge;
    before_readies = axi_awready | axi_wready | axi_arready;
    before_response_waiting = axi_bvalid | axi_rvalid;
  end

  // Reset edges, the phase each reset landed in, and the core's take of
  // a request. A reset clears its own side at the edge where it asserts,
  // so that side is read before the edge and the other side after it.
  int core_assert_cycle;
  int core_release_cycle;
  int core_phase;
  int axi_assert_cycle;
  int axi_phase;
  int take_cycle;

  // Readies withdrawn by a core reset alone, which asserted on an aclk
  // edge or between two
  int withdrawn_on_edge;
  int withdrawn_between;

  always @(negedge clk) begin : reset_monitor
    logic readies;
    readies = axi_awready | axi_wready | axi_arready;

    if (aclk_rising && !before_core_reset_n) begin
      check(!readies, $sformatf("readies AW %b W %b AR %b after an aclk edge in a core reset",
                                axi_awready, axi_wready, axi_arready));
      if (before_readies && axi_reset_n && cycle - core_assert_cycle == 2) withdrawn_on_edge++;
      if (before_readies && axi_reset_n && cycle - core_assert_cycle == 1) withdrawn_between++;
    end

    if (!axi_reset_n) begin
      check(!readies && !axi_bvalid && !axi_rvalid,
            $sformatf("AW %b W %b AR %b B %b R %b in an AXI reset", axi_awready, axi_wready, axi_arready,
                      axi_bvalid, axi_rvalid));
    end

    if (before_core_reset_n && !core_reset_n) begin
      core_assert_cycle = cycle;
      core_phase = access_phase(request, before_taken, before_acknowledge, axi_bvalid | axi_rvalid);
    end
    if (!before_core_reset_n && core_reset_n) core_release_cycle = cycle;

    if (before_axi_reset_n && !axi_reset_n) begin
      axi_assert_cycle = cycle;
      axi_phase = access_phase(before_request, taken, acknowledge, before_response_waiting);
    end

    if (before_core_reset_n && core_reset_n && before_request && !before_taken && !before_acknowledge
        && (taken || acknowledge)) begin
      take_cycle = cycle;
    end
  end

  task automatic clear_records();
    core_assert_cycle = -1;
    core_release_cycle = -1;
    core_phase = BEFORE_TRANSFER;
    axi_assert_cycle = -1;
    axi_phase = BEFORE_TRANSFER;
    take_cycle = -1;
  endtask

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  // The access is offered at once, and the response is taken from
  // `response_delay` clk cycles after the transfer. The access is dropped
  // when an AXI reset asserts inside the block after the offer, because
  // its response can no longer come. One still in force at the offer only
  // delays it.
  task automatic axi_access(input logic write, input logic [15:0] address, input logic [31:0] data,
                            output outcome_t outcome, input int response_delay = 0);
    int   limit;
    logic reset_at_offer;
    outcome = '0;
    reset_at_offer = !axi_reset_n;
    outcome.accept_cycle = -1;
    outcome.answer_cycle = -1;
    write_transfer_cycle = -1;
    read_transfer_cycle = -1;
    response_cycle = -1;
    limit = cycle + ACCESS_LIMIT;

    if (write) begin
      axi_awvalid = 1'b1;
      axi_awaddr  = address;
      axi_wvalid  = 1'b1;
      axi_wdata   = data;
      axi_wstrb   = 4'hF;
    end else begin
      axi_arvalid = 1'b1;
      axi_araddr  = address;
    end

    // Transfer
    forever begin
      @(negedge clk);
      if ((write ? write_transfer_cycle : read_transfer_cycle) >= 0) break;
      if (axi_reset_n) reset_at_offer = 1'b0;
      if ((!axi_reset_n && !reset_at_offer) || cycle >= limit) begin
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        axi_arvalid = 1'b0;
        return;
      end
    end
    outcome.accepted = 1'b1;
    outcome.accept_cycle = write ? write_transfer_cycle : read_transfer_cycle;
    outcome.accept_edge = transfer_edge;
    check(!axi_bvalid && !axi_rvalid, $sformatf("a response waits at the transfer of %h", address));
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    wait_clk(response_delay);
    axi_bready  = write;
    axi_rready  = !write;

    // Response
    forever begin
      @(negedge clk);
      if (response_cycle >= 0) begin
        outcome.answered = 1'b1;
        outcome.answer_cycle = response_cycle;
        outcome.response = response_seen;
        outcome.data = data_seen;
        break;
      end
      if (!axi_reset_n || cycle >= limit) break;
    end
    axi_bready = 1'b0;
    axi_rready = 1'b0;
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected, input string what);
    outcome_t outcome;
    axi_access(1'b0, address, '0, outcome);
    check(outcome.answered && outcome.response === OKAY && outcome.data === expected,
          $sformatf("%s: %s, expected response 0 data %h", what, outcome_text(outcome), expected));
  endtask

  task automatic expect_write(input logic [15:0] address, input logic [31:0] data, input string what);
    outcome_t outcome;
    axi_access(1'b1, address, data, outcome);
    check(outcome.answered && outcome.response === OKAY,
          $sformatf("%s: %s, expected response 0", what, outcome_text(outcome)));
  endtask

  // Fresh accesses after the resets get the values of the register map
  task automatic expect_reset_state(input logic [31:0] map_word, input string what);
    expect_read(CONTROL_ADDRESS, CONTROL_RESET, {what, ", CONTROL read afterwards"});
    expect_read(STATUS_ADDRESS, STATUS_RESET, {what, ", STATUS read afterwards"});
    expect_read(MAP_ADDRESS, map_word, {what, ", map entry read afterwards"});
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  int core_pin_rise_edge;
  int axi_pin_rise_edge;

  task automatic core_reset_pulse();
    rst_n = 1'b0;
    wait_clk(CORE_RESET_CYCLES);
    rst_n = 1'b1;
    core_pin_rise_edge = aclk_edges;
  endtask

  // The master lowers its valids with the pin, as AXI requires in reset.
  task automatic axi_reset_pulse();
    aresetn = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    axi_arvalid = 1'b0;
    wait_clk(2 * AXI_RESET_CYCLES);
    aresetn = 1'b1;
    axi_pin_rise_edge = aclk_edges;
  endtask

  // An access taken after a reset pin rose, if offered by then, is taken
  // by the sixth aclk edge after the rise.
  task automatic expect_prompt_transfer(input outcome_t outcome, input int rise_edge, input string what);
    if (outcome.accepted && outcome.accept_edge <= rise_edge) return;
    check(outcome.accepted && outcome.accept_edge - rise_edge <= ACCEPT_EDGES,
          $sformatf("%s: taken at aclk edge %0d after the pin rose, expected by edge %0d", what,
                    outcome.accepted ? outcome.accept_edge - rise_edge : -1, ACCEPT_EDGES));
  endtask

  task automatic start();
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    withdrawn_on_edge = 0;
    withdrawn_between = 0;
    clear_records();
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_clk(2 * AXI_RESET_CYCLES);
    rst_n = 1'b1;
    aresetn = 1'b1;
    wait_clk(8);
    expect_read(STATUS_ADDRESS, STATUS_RESET, "STATUS after power-up");
  endtask

  // ==========================================================================
  // Accesses with a core reset at each offset
  // ==========================================================================

  // The entry is loaded with the old word, then the access is offered just
  // after an aclk edge and rst_n falls `offset` clk cycles after the offer.
  outcome_t point_outcome;
  int       point_landing;
  logic     point_held;
  logic     point_first_cycle;

  task automatic core_reset_point(input access_t kind, input int offset, input logic [31:0] word,
                                  input int response_delay);
    string       what;
    string       held_text;
    logic [15:0] address;
    logic [31:0] expected;

    address = (kind == STATUS_READ) ? STATUS_ADDRESS : MAP_ADDRESS;
    expected = (kind == STATUS_READ) ? STATUS_RESET : ((kind == TABLE_READ) ? OLD_WORD : 32'd0);
    what = $sformatf("%s, rst_n falling %0d cycles after the offer, response taken %0d cycles late",
                     access_name(kind), offset, response_delay);

    expect_write(MAP_ADDRESS, OLD_WORD, {what, ", old word loaded"});
    wait_aclk_edge();
    clear_records();
    fork
      begin
        wait_clk(LEAD + offset);
        core_reset_pulse();
      end
      begin
        wait_clk(LEAD);
        axi_access(kind == TABLE_WRITE, address, word, point_outcome, response_delay);
      end
    join
    wait_clk(2);

    // Landing of the reset, and a request held through it
    point_landing = core_phase;
    if (core_phase == BEFORE_TRANSFER && point_outcome.answered && point_outcome.answer_cycle <= core_assert_cycle) begin
      point_landing = AFTER_RESPONSE;
    end
    point_held = point_outcome.accepted && core_assert_cycle >= 0
                 && point_outcome.accept_cycle > core_assert_cycle
                 && point_outcome.accept_cycle <= core_assert_cycle + 2;
    point_first_cycle = point_held && take_cycle == core_release_cycle + 1;
    held_text = "";
    if (point_held) held_text = ", held";
    if (point_first_cycle) held_text = ", held and performed in the core's first cycle";
    $display("%s: %s: reset landed %s%s, %s", test_name, what, landing_name(point_landing), held_text,
             outcome_text(point_outcome));

    check(point_outcome.answered && point_outcome.response === OKAY && point_outcome.data === expected,
          $sformatf("%s: %s, expected response 0 data %h", what, outcome_text(point_outcome), expected));
    expect_prompt_transfer(point_outcome, core_pin_rise_edge, what);
    expect_reset_state((kind == TABLE_WRITE) ? word : OLD_WORD, what);
  endtask

  // ==========================================================================
  // Test of accesses held through a core reset
  // ==========================================================================

  // Each access is taken on the first aclk edge after the core reset
  // asserts and performed in the core's first cycle after it, with the
  // reset asserted on the edge that raised the readies and one cycle later.
  task automatic test_phase1();
    int held [ACCESSES][2];
    foreach (held[kind, side]) held[kind][side] = 0;
    for (int kind = 0; kind < ACCESSES; kind++) begin
      for (int offset = -3; offset <= 3; offset++) begin
        core_reset_point(access_t'(kind), offset, NEW_WORD ^ 32'(offset + 16 * kind), 0);
        if (point_first_cycle) held[kind][point_outcome.accept_cycle - core_assert_cycle - 1]++;
      end
    end
    for (int kind = 0; kind < ACCESSES; kind++) begin
      $display("reached: %s held and performed in the core's first cycle, with the core reset asserted between aclk edges %0d, on an aclk edge %0d",
               access_name(access_t'(kind)), held[kind][0], held[kind][1]);
      check(held[kind][0] > 0, {access_name(access_t'(kind)), " never held with the reset asserted between aclk edges"});
      check(held[kind][1] > 0, {access_name(access_t'(kind)), " never held with the reset asserted on an aclk edge"});
    end
  endtask

  // ==========================================================================
  // Test of accesses cut by a core reset
  // ==========================================================================

  // The reset start moves over every clk cycle of the access, from before
  // its transfer to after its response, which the master takes at once or
  // late, so that the response also waits on B or R.
  task automatic test_phases();
    int    landed [ACCESSES][LANDINGS];
    int    total [LANDINGS];
    string reached;
    foreach (landed[kind, landing]) landed[kind][landing] = 0;
    foreach (total[landing]) total[landing] = 0;
    for (int kind = 0; kind < ACCESSES; kind++) begin
      for (int response_delay = 0; response_delay <= 8; response_delay += 8) begin
        for (int offset = -4; offset <= 24; offset++) begin
          core_reset_point(access_t'(kind), offset, NEW_WORD ^ 32'(offset + 64 * kind + 32 * response_delay),
                           response_delay);
          landed[kind][point_landing]++;
          total[point_landing]++;
          if (offset == -4) check(point_landing == BEFORE_TRANSFER, {access_name(access_t'(kind)), ": sweep starts after the transfer"});
          if (offset == 24) check(point_landing == AFTER_RESPONSE, {access_name(access_t'(kind)), ": sweep ends before the response"});
        end
      end
    end
    for (int kind = 0; kind < ACCESSES; kind++) begin
      reached = "";
      for (int landing = 0; landing < LANDINGS; landing++) begin
        if (landed[kind][landing] > 0) reached = {reached, $sformatf(" %s (%0d)", landing_name(landing), landed[kind][landing])};
      end
      $display("reached: %s, core reset landed%s", access_name(access_t'(kind)), reached);
      check(landed[kind][1] > 0, {access_name(access_t'(kind)), ": phase 1 never reached"});
    end
    for (int phase = 1; phase <= 3; phase++) check(total[phase] > 0, $sformatf("phase %0d never reached", phase));
  endtask

  // ==========================================================================
  // Test of an AXI reset over a held table read
  // ==========================================================================

  // A map read is held through a core reset, and aresetn falls `delay`
  // cycles after rst_n rises, so that the AXI reset can clear the request
  // while the core performs the read. The response is then lost, and the
  // next accesses, the first offered as aresetn rises, are served.
  task automatic test_axi_reset_read();
    outcome_t outcome;
    outcome_t status_outcome;
    string    what;
    string    held_text;
    int       cut_in_read;

    cut_in_read = 0;
    for (int offset = -2; offset <= 3; offset++) begin
      for (int delay = 0; delay <= 3; delay++) begin
        what = $sformatf("map read, rst_n falling %0d cycles after the offer, aresetn %0d cycles after rst_n rises",
                         offset, delay);
        expect_write(MAP_ADDRESS, OLD_WORD, {what, ", old word loaded"});
        wait_aclk_edge();
        clear_records();
        fork
          begin
            wait_clk(LEAD + offset);
            core_reset_pulse();
            wait_clk(delay);
            axi_reset_pulse();
          end
          begin
            wait_clk(LEAD);
            axi_access(1'b0, MAP_ADDRESS, '0, outcome);
          end
        join
        axi_access(1'b0, STATUS_ADDRESS, '0, status_outcome);

        point_held = outcome.accepted && core_assert_cycle >= 0 && outcome.accept_cycle > core_assert_cycle
                     && outcome.accept_cycle <= core_assert_cycle + 2;
        held_text = "";
        if (point_held) held_text = "held, ";
        $display("%s: %s: core reset landed %s, AXI reset landed %s, %s%s", test_name, what,
                 landing_name(core_phase), landing_name(axi_phase), held_text, outcome_text(outcome));
        if (point_held && axi_phase == 2) cut_in_read++;

        if (outcome.answered) begin
          check(outcome.response === OKAY && outcome.data === OLD_WORD,
                $sformatf("%s: %s, expected response 0 data %h or none", what, outcome_text(outcome), OLD_WORD));
        end
        check(status_outcome.answered && status_outcome.response === OKAY && status_outcome.data === STATUS_RESET,
              $sformatf("%s, STATUS offered as aresetn rose: %s, expected response 0 data %h", what,
                        outcome_text(status_outcome), STATUS_RESET));
        expect_prompt_transfer(status_outcome, axi_pin_rise_edge, {what, ", STATUS offered as aresetn rose"});
        expect_reset_state(OLD_WORD, what);
      end
    end
    $display("reached: AXI reset cleared the request of a held map read while the core performed it, at %0d starts",
             cut_in_read);
    check(cut_in_read > 0, "the AXI reset never cleared a held map read while the core performed it");
  endtask

  // ==========================================================================
  // Test of readies withdrawn in a core reset
  // ==========================================================================

  // The valids of a CONTROL write rise just after aclk edge A - 2, so that
  // the slave raises its readies at A unless the core reset is seen by
  // then. Just after A, or one cycle later, aresetn falls for the minimum
  // length and the master lowers its valids. rst_n falls `offset` cycles
  // after the valids rise. The readies must be 0 from the first aclk edge
  // after the core reset asserts, whatever the AXI reset does.
  task automatic test_ready_withdrawn();
    outcome_t status_outcome;
    string    what;

    expect_write(MAP_ADDRESS, OLD_WORD, "old word loaded");
    for (int offset = -3; offset <= 3; offset++) begin
      for (int delay = 0; delay <= 1; delay++) begin
        what = $sformatf("CONTROL write, rst_n falling %0d cycles after the valids, aresetn %0d cycles after A",
                         offset, delay);
        wait_aclk_edge();
        clear_records();
        fork
          begin
            wait_clk(LEAD + offset);
            core_reset_pulse();
          end
          begin
            wait_clk(LEAD);
            write_transfer_cycle = -1;
            axi_awvalid = 1'b1;
            axi_awaddr  = CONTROL_ADDRESS;
            axi_wvalid  = 1'b1;
            axi_wdata   = 32'd1;
            axi_wstrb   = 4'hF;
            wait_clk(2 + delay);
            axi_reset_pulse();
          end
        join
        check(write_transfer_cycle < 0, {what, ": transferred"});
        axi_access(1'b0, STATUS_ADDRESS, '0, status_outcome);
        $display("%s: %s: core reset landed %s, readies withdrawn so far with the reset asserted on an aclk edge %0d, between %0d",
                 test_name, what, landing_name(core_phase), withdrawn_on_edge, withdrawn_between);
        check(status_outcome.answered && status_outcome.response === OKAY && status_outcome.data === STATUS_RESET,
              $sformatf("%s, STATUS offered as aresetn rose: %s, expected response 0 data %h", what,
                        outcome_text(status_outcome), STATUS_RESET));
        expect_prompt_transfer(status_outcome, axi_pin_rise_edge, {what, ", STATUS offered as aresetn rose"});
        expect_reset_state(OLD_WORD, what);
      end
    end
    $display("reached: readies withdrawn by a core reset alone, with the reset asserted on an aclk edge %0d, between aclk edges %0d",
             withdrawn_on_edge, withdrawn_between);
    check(withdrawn_on_edge > 0, "readies never withdrawn by a core reset asserted on an aclk edge");
    check(withdrawn_between > 0, "readies never withdrawn by a core reset asserted between aclk edges");
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    failures = 0;
    checks = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "phase1";
    start();
    case (test_name)
      "phase1":          test_phase1();
      "phases":          test_phases();
      "axi_reset_read":  test_axi_reset_read();
      "ready_withdrawn": test_ready_withdrawn();
      default: begin
        failures++;
        $display("FAIL unknown test %s", test_name);
      end
    endcase
    wait_clk(20);
    $display("test %s: %0d checks, %0d failures, %0d cycles", test_name, checks, failures, cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
