// ============================================================================
// held_set_tb.sv  Directed test of constant sets reused across rewrites and resets
// ============================================================================

module held_set_tb;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam logic [15:0] CONTROL_ADDRESS = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS  = 16'h0004;
  localparam logic [15:0] MAP_BASE        = 16'h1000;
  localparam logic [15:0] CONST_A_BASE    = 16'h2000;
  localparam logic [15:0] CONST_B_BASE    = 16'h3000;

  localparam logic [1:0] OKAY = 2'd0;

  localparam int ROADS = 8;
  localparam int SETS  = 64;

  // Roads, each on superstrips of its own so that no two tracks match
  localparam int ROAD_OTHER         = 1;
  localparam int ROAD_ZERO          = 2;
  localparam int ROAD_ZERO_TOO      = 3;
  localparam int ROAD_FIVE          = 4;
  localparam int ROAD_FIVE_TOO      = 5;
  localparam int ROAD_ZERO_AS_OTHER = 6;
  localparam int ROAD_FIVE_AS_OTHER = 7;

  localparam logic [5:0] SET_OTHER = 6'd9;
  localparam logic [5:0] SET_ZERO  = 6'd0;
  localparam logic [5:0] SET_FIVE  = 6'd5;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic [7:0]  scan_out;

  logic [4:0]        hit_valid;
  logic [4:0]        hit_ready;
  logic [4:0][22:0]  hit_word;

  logic        road_valid;
  logic        road_ready;
  logic [8:0]  road_id;
  logic        road_end;

  logic        track_valid;
  logic        track_ready;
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
    .hit0_valid  (hit_valid[0]),
    .hit0_ready  (hit_ready[0]),
    .hit0_word   (hit_word[0]),
    .hit1_valid  (hit_valid[1]),
    .hit1_ready  (hit_ready[1]),
    .hit1_word   (hit_word[1]),
    .hit2_valid  (hit_valid[2]),
    .hit2_ready  (hit_ready[2]),
    .hit2_word   (hit_word[2]),
    .hit3_valid  (hit_valid[3]),
    .hit3_ready  (hit_ready[3]),
    .hit3_word   (hit_word[3]),
    .hit4_valid  (hit_valid[4]),
    .hit4_ready  (hit_ready[4]),
    .hit4_word   (hit_word[4]),
    .road_valid  (road_valid),
    .road_ready  (road_ready),
    .road_id     (road_id),
    .road_end    (road_end),
    .track_valid (track_valid),
    .track_ready (track_ready),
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

  // aclk toggles on every rising edge of clk. Stimulus changes at falling
  // clk edges, as in the block's bench.
  real period_ns;
  int  cycle;

  initial begin
    real high_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.317;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    forever begin
      #(period_ns - high_ns);
      cycle++;
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
    end
  end

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  // A falling clk edge with aclk low comes just before an aclk edge
  task automatic wait_aclk_tick();
    do @(negedge clk); while (aclk !== 1'b0);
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
    wait (cycle >= 400000);
    $display("FAIL watchdog: test %s still running at cycle %0d", test_name, cycle);
    $display("BENCH FAIL");
    $finish;
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe);
    wait_aclk_tick();
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = strobe;
    do wait_aclk_tick(); while (!(axi_awready === 1'b1 && axi_wready === 1'b1));
    wait_aclk_tick();
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_bready  = 1'b1;
    while (axi_bvalid !== 1'b1) wait_aclk_tick();
    check(axi_bresp === OKAY, $sformatf("write %h: response %0d", address, axi_bresp));
    wait_aclk_tick();
    axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data);
    wait_aclk_tick();
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    do wait_aclk_tick(); while (axi_arready !== 1'b1);
    wait_aclk_tick();
    axi_arvalid = 1'b0;
    axi_rready  = 1'b1;
    while (axi_rvalid !== 1'b1) wait_aclk_tick();
    check(axi_rresp === OKAY, $sformatf("read %h: response %0d", address, axi_rresp));
    data = axi_rdata;
    wait_aclk_tick();
    axi_rready = 1'b0;
  endtask

  task automatic set_run(input logic value);
    axi_write(CONTROL_ADDRESS, {31'd0, value}, 4'hF);
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 200; attempt++) begin
      axi_read(STATUS_ADDRESS, status);
      if (status[0]) return;
    end
    check(1'b0, "STATUS.idle never set after the run bit was cleared");
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================

  // Bank A constants start within +-2,000 and bank B's within +-20, and stay
  // within +-2,500 and +-50 when moved, so that no result or chi-square
  // saturates and every word of a set moves the track.
  logic [15:0] bank_constant [2][SETS][7][3];
  logic [5:0]  road_set [ROADS];
  logic [4:0]  road_superstrip [ROADS];
  logic [31:0] random_state;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic logic [15:0] draw(input int magnitude);
    int value;
    value = int'(next_random() % (2 * magnitude + 1)) - magnitude;
    return 16'(value);
  endfunction

  // A moved constant is far from its old value, so that an old word left in
  // use changes the track.
  function automatic logic [15:0] moved(input logic [15:0] value, input int distance);
    return ($signed(value) >= 0) ? value - 16'(distance) : value + 16'(distance);
  endfunction

  task automatic write_constant(input int bank, input logic [5:0] set, input int step);
    logic [15:0] base;
    logic [15:0] address;
    base = (bank == 0) ? CONST_A_BASE : CONST_B_BASE;
    address = base + 16'({set, 3'(step)}) * 16'd8;
    axi_write(address, {bank_constant[bank][set][step][1], bank_constant[bank][set][step][0]}, 4'hF);
    axi_write(address + 16'd4, {16'd0, bank_constant[bank][set][step][2]}, 4'hF);
  endtask

  task automatic write_set(input int bank, input logic [5:0] set);
    for (int step = 0; step < 7; step++) write_constant(bank, set, step);
  endtask

  task automatic load_tables();
    random_state = 32'h1F2E3D4C;
    for (int step = 0; step < 7; step++) begin
      for (int lane = 0; lane < 3; lane++) begin
        bank_constant[0][SET_ZERO][step][lane] = draw(2000);
        bank_constant[1][SET_ZERO][step][lane] = draw(20);
        bank_constant[0][SET_FIVE][step][lane] = draw(2000);
        bank_constant[1][SET_FIVE][step][lane] = draw(20);
        bank_constant[0][SET_OTHER][step][lane] = moved(bank_constant[0][SET_ZERO][step][lane], 2500);
        bank_constant[1][SET_OTHER][step][lane] = moved(bank_constant[1][SET_ZERO][step][lane], 30);
      end
    end
    foreach (road_set[road]) begin
      road_superstrip[road] = 5'(3 * road + 2);
    end
    road_set[0] = SET_OTHER;
    road_set[ROAD_OTHER] = SET_OTHER;
    road_set[ROAD_ZERO] = SET_ZERO;
    road_set[ROAD_ZERO_TOO] = SET_ZERO;
    road_set[ROAD_FIVE] = SET_FIVE;
    road_set[ROAD_FIVE_TOO] = SET_FIVE;
    road_set[ROAD_ZERO_AS_OTHER] = SET_OTHER;
    road_set[ROAD_FIVE_AS_OTHER] = SET_OTHER;

    // Roads that fit a set's hits with the other set's constants
    road_superstrip[ROAD_ZERO_AS_OTHER] = road_superstrip[ROAD_ZERO];
    road_superstrip[ROAD_FIVE_AS_OTHER] = road_superstrip[ROAD_FIVE];

    for (int road = 0; road < ROADS; road++) begin
      axi_write(MAP_BASE + 16'(4 * road), {1'b1, road_set[road], {5{road_superstrip[road]}}}, 4'hF);
    end
    foreach (bank_constant[bank]) begin
      write_set(bank, SET_ZERO);
      write_set(bank, SET_FIVE);
      write_set(bank, SET_OTHER);
    end
  endtask

  // ==========================================================================
  // Hits, roads and tracks
  // ==========================================================================

  // Every coordinate is at least 400 in magnitude, so that a changed
  // constant of any step changes the result.
  function automatic logic [15:0] hit_value(input int layer, input logic [4:0] superstrip);
    int magnitude;
    int value;
    if (layer < 4) begin
      magnitude = 400 + (int'(superstrip) * 193 + layer * 71) % 400;
      value = ((int'(superstrip) + layer) % 2 == 0) ? magnitude : -magnitude;
      return {4'd0, 12'(value)};
    end
    magnitude = 40 + (int'(superstrip) * 29) % 60;
    value = (int'(superstrip) % 2 == 0) ? -(magnitude + 7) : magnitude + 7;
    return {8'(value), 8'(-magnitude)};
  endfunction

  logic event_parity;

  task automatic send_hit(input int layer, input logic [22:0] word);
    hit_valid[layer] = 1'b1;
    hit_word[layer] = word;
    while (hit_ready[layer] !== 1'b1) @(negedge clk);
    @(negedge clk);
    hit_valid[layer] = 1'b0;
  endtask

  task automatic send_road(input logic last, input logic [8:0] value);
    road_valid = 1'b1;
    road_end = last;
    road_id = value;
    while (road_ready !== 1'b1) @(negedge clk);
    @(negedge clk);
    road_valid = 1'b0;
  endtask

  // One hit a layer on each road's superstrips, then the end words
  task automatic send_hits(input int roads [$]);
    for (int layer = 0; layer < 5; layer++) begin
      foreach (roads[index]) begin
        logic [4:0] superstrip;
        superstrip = road_superstrip[roads[index]];
        send_hit(layer, {1'b0, event_parity, superstrip, hit_value(layer, superstrip)});
      end
      send_hit(layer, {1'b1, event_parity, 21'd0});
    end
  endtask

  task automatic send_roads(input int roads [$]);
    foreach (roads[index]) send_road(1'b0, 9'(roads[index]));
    send_road(1'b1, {8'd0, event_parity});
  endtask

  logic [63:0] received [$];
  logic        collecting;

  always @(negedge clk) begin : track_collector
    if (collecting && track_valid === 1'b1 && track_ready === 1'b1) received.push_back(track_data);
  end

  // An event of the given roads, one track each, returned in road order
  task automatic run_event(input int roads [$], output logic [63:0] tracks [$]);
    int start;
    received.delete();
    send_hits(roads);
    send_roads(roads);
    start = cycle;
    while (!(received.size() > 0 && received[$][59]) && cycle < start + 2000) @(negedge clk);
    check(received.size() == roads.size() + 1,
          $sformatf("event of %0d roads: %0d words", roads.size(), received.size()));
    tracks = received;
    tracks.pop_back();
    event_parity = ~event_parity;
  endtask

  function automatic string fields(input logic [63:0] word);
    return $sformatf("d0 %0d phi %0d curvature %0d chi-square %0d", $signed(word[13:0]), $signed(word[27:14]),
                     $signed(word[41:28]), word[57:42]);
  endfunction

  task automatic expect_same(input string what, input logic [63:0] seen, input logic [63:0] expected);
    check(seen[57:0] === expected[57:0], $sformatf("%s: %s, expected %s", what, fields(seen), fields(expected)));
  endtask

  // The fields in `changed` must differ, the others must not
  task automatic expect_change(input string what, input logic [63:0] seen, input logic [63:0] previous,
                               input logic [3:0] changed);
    logic [3:0] differ;
    differ[0] = seen[13:0] !== previous[13:0];
    differ[1] = seen[27:14] !== previous[27:14];
    differ[2] = seen[41:28] !== previous[41:28];
    differ[3] = seen[57:42] !== previous[57:42];
    check(differ === changed, $sformatf("%s: %s against %s before, fields changed %b, expected %b", what,
                                        fields(seen), fields(previous), differ, changed));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  // A core reset of the specification's minimum length of 4 clk cycles
  task automatic core_reset();
    rst_n = 1'b0;
    wait_clk(4);
    rst_n = 1'b1;
    event_parity = 1'b0;
  endtask

  task automatic start();
    hit_valid = '0;
    hit_word = '0;
    road_valid = 1'b0;
    road_id = '0;
    road_end = 1'b0;
    track_ready = 1'b1;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    collecting = 1'b1;
    event_parity = 1'b0;
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_clk(4);
    rst_n = 1'b1;
    wait_clk(4);
    aresetn = 1'b1;
    wait_clk(4);
    load_tables();
    set_run(1'b1);
  endtask

  // ==========================================================================
  // Test of a set rewritten while idle
  // ==========================================================================

  task automatic rewrite_bank(input int bank, input logic [5:0] set, input int distance);
    set_run(1'b0);
    wait_idle();
    for (int step = 0; step < 7; step++) begin
      for (int lane = 0; lane < 3; lane++) begin
        bank_constant[bank][set][step][lane] = moved(bank_constant[bank][set][step][lane], distance);
      end
    end
    write_set(bank, set);
    set_run(1'b1);
  endtask

  task automatic test_rewrite();
    logic [63:0] first [$];
    logic [63:0] reused [$];
    logic [63:0] fresh [$];
    logic [63:0] previous;

    // Sets 0 and 5 each read once and reused by the next road, and set 5
    // held at the end
    run_event('{ROAD_OTHER, ROAD_ZERO, ROAD_ZERO_TOO, ROAD_FIVE, ROAD_FIVE_TOO}, first);
    run_event('{ROAD_OTHER, ROAD_ZERO_TOO, ROAD_FIVE}, fresh);
    if (first.size() == 5 && fresh.size() == 3) begin
      expect_same("set 0 reused in one event", first[2], fresh[1]);
      expect_same("set 5 read after set 0", first[3], fresh[2]);
    end
    previous = (first.size() == 5) ? first[4] : '0;

    // Set 5, still held, rewritten in bank A
    rewrite_bank(0, SET_FIVE, 2500);
    run_event('{ROAD_FIVE_TOO}, reused);
    run_event('{ROAD_OTHER, ROAD_FIVE_TOO}, fresh);
    if (reused.size() == 1 && fresh.size() == 2) begin
      expect_change("bank A rewritten", reused[0], previous, 4'b0111);
      expect_same("bank A rewritten, first road of set 5", reused[0], fresh[1]);
      previous = fresh[1];
    end

    // Set 5 rewritten in bank B alone
    rewrite_bank(1, SET_FIVE, 30);
    run_event('{ROAD_FIVE_TOO}, reused);
    run_event('{ROAD_OTHER, ROAD_FIVE_TOO}, fresh);
    if (reused.size() == 1 && fresh.size() == 2) begin
      expect_change("bank B rewritten", reused[0], previous, 4'b1000);
      expect_same("bank B rewritten, first road of set 5", reused[0], fresh[1]);
      previous = fresh[1];
    end

    // One 16-bit half of one word, the curvature offset of bank A
    set_run(1'b0);
    wait_idle();
    bank_constant[0][SET_FIVE][6][2] = moved(bank_constant[0][SET_FIVE][6][2], 2500);
    axi_write(CONST_A_BASE + 16'({SET_FIVE, 3'd6}) * 16'd8 + 16'd4, {16'hFFFF, bank_constant[0][SET_FIVE][6][2]}, 4'h3);
    set_run(1'b1);
    run_event('{ROAD_FIVE_TOO}, reused);
    run_event('{ROAD_OTHER, ROAD_FIVE_TOO}, fresh);
    if (reused.size() == 1 && fresh.size() == 2) begin
      expect_change("curvature offset rewritten", reused[0], previous, 4'b0100);
      expect_same("curvature offset rewritten, first road of set 5", reused[0], fresh[1]);
    end

    // The rewritten set held across events
    run_event('{ROAD_FIVE, ROAD_FIVE_TOO}, reused);
    if (reused.size() == 2 && fresh.size() == 2) expect_same("set 5 held across events", reused[1], fresh[1]);
    run_event('{ROAD_OTHER, ROAD_FIVE}, fresh);
    if (reused.size() == 2 && fresh.size() == 2) expect_same("set 5 held across events, first road", reused[0], fresh[1]);
  endtask

  // ==========================================================================
  // Test of a core reset in the middle of a road
  // ==========================================================================

  // The reset is placed a number of cycles after the road end word is
  // taken, so the sweep crosses every cycle of the fit that reads the set
  // (the fitter's held set monitor reports the cycle of each reset).
  task automatic reset_sweep(input int road, input logic [63:0] expected, input int last_delay);
    logic [63:0] tracks [$];
    for (int delay = 0; delay <= last_delay; delay++) begin
      collecting = 1'b0;
      send_hits('{ROAD_OTHER, road});
      send_roads('{ROAD_OTHER, road});
      wait_clk(delay);
      core_reset();
      wait_clk(2);
      collecting = 1'b1;
      set_run(1'b1);
      run_event('{road}, tracks);
      if (tracks.size() == 1)
        expect_same($sformatf("road %0d after a reset %0d cycles after the road end", road, delay), tracks[0], expected);
    end
  endtask

  task automatic test_reset();
    logic [63:0] zero [$];
    logic [63:0] five [$];
    logic [63:0] other [$];
    int          last_delay;

    if (!$value$plusargs("last_delay=%d", last_delay)) last_delay = 32;

    // Tracks of each set's road, read fresh, and with the other set's constants
    run_event('{ROAD_OTHER, ROAD_ZERO}, zero);
    run_event('{ROAD_OTHER, ROAD_FIVE}, five);
    run_event('{ROAD_ZERO_AS_OTHER, ROAD_FIVE_AS_OTHER}, other);
    if (zero.size() != 2 || five.size() != 2 || other.size() != 2) return;
    expect_change("set 0 against set 9", zero[1], other[0], 4'b1111);
    expect_change("set 5 against set 9", five[1], other[1], 4'b1111);

    reset_sweep(ROAD_ZERO, zero[1], last_delay);
    reset_sweep(ROAD_FIVE, five[1], last_delay);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  initial begin : main
    failures = 0;
    checks = 0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "rewrite";
    start();
    case (test_name)
      "rewrite": test_rewrite();
      "reset":   test_reset();
      default:   check(1'b0, $sformatf("unknown test %s", test_name));
    endcase
    wait_clk(20);
    $display("test %s: %0d checks, %0d failures, %0d cycles", test_name, checks, failures, cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
