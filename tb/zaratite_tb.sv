// ============================================================================
// zaratite_tb.sv  Self-checking top-level testbench of zaratite
// ============================================================================

module zaratite_tb;

  // ==========================================================================
  // Limits and constants
  // ==========================================================================

  localparam int HIT_WORDS   = 8192;
  localparam int ROAD_WORDS  = 4096;
  localparam int TRACK_WORDS = 16384;
  localparam int EVENTS      = 1024;
  localparam int ENTRIES     = 512;

  localparam logic [15:0] CONTROL_ADDRESS      = 16'h0000;
  localparam logic [15:0] STATUS_ADDRESS       = 16'h0004;
  localparam logic [15:0] DROPPED_HITS_ADDRESS = 16'h0008;
  localparam logic [15:0] FIT_COUNT_ADDRESS    = 16'h000C;
  localparam logic [15:0] TRACK_COUNT_ADDRESS  = 16'h0010;
  localparam logic [15:0] EVENT_COUNT_ADDRESS  = 16'h0014;
  localparam logic [15:0] WINDOW_ADDRESS       = 16'h0018;
  localparam logic [15:0] MAP_BASE             = 16'h1000;
  localparam logic [15:0] CONST_A_BASE         = 16'h2000;
  localparam logic [15:0] CONST_B_BASE         = 16'h3000;

  localparam logic [1:0] OKAY   = 2'd0;
  localparam logic [1:0] SLVERR = 2'd2;
  localparam logic [1:0] DECERR = 2'd3;

  localparam int MAP_TABLE     = 0;
  localparam int CONST_A_TABLE = 1;
  localparam int CONST_B_TABLE = 2;

  localparam int TRACK_ALWAYS = 0;
  localparam int TRACK_RANDOM = 1;
  localparam int TRACK_LONG   = 2;
  localparam int TRACK_FLUSH  = 3;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        aclk;
  logic        rst_n;
  logic        aresetn;
  logic        test_mode;
  logic        scan_en;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  logic        hit_valid [5];
  logic        hit_ready [5];
  logic [22:0] hit_word  [5];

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
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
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

  real     period_ns;
  realtime fall_time;
  int      cycle;

  // aclk toggles on every rising edge of clk, so both rise together at half rate
  initial begin : clock_generator
    real high_ns;
    real low_ns;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.317;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    low_ns = period_ns - high_ns;
    clk = 1'b0;
    aclk = 1'b0;
    cycle = 0;
    fall_time = -1.0;
    forever begin
      #(low_ns);
      cycle = cycle + 1;
      clk = 1'b1;
      aclk = ~aclk;
      #(high_ns);
      clk = 1'b0;
      fall_time = $realtime;
    end
  end

  // Procedural code runs on falling clk edges. A value written there is
  // stable at the next rising edge in every simulator, where a write made at
  // the rising edge itself can reach the design in the same edge. An aclk
  // tick is the falling clk edge before a rising aclk edge.

  function automatic logic at_aclk_tick();
    return clk === 1'b0 && aclk === 1'b0 && $realtime == fall_time;
  endfunction

  task automatic wait_clk(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_aclk(input int count);
    repeat (count) begin
      @(negedge clk);
      if (aclk !== 1'b0) @(negedge clk);
    end
  endtask

  task automatic align_aclk();
    if (!at_aclk_tick()) wait_aclk(1);
  endtask

  // ==========================================================================
  // Results
  // ==========================================================================

  int failures;
  int checks;

  task automatic fail(input string reason);
    failures++;
    $display("BENCH FAIL %s (cycle %0d, %0t)", reason, cycle, $realtime);
    $error("%s", reason);
  endtask

  task automatic check(input logic condition, input string reason);
    checks++;
    if (condition !== 1'b1) fail(reason);
  endtask

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  function automatic logic [31:0] xorshift(input logic [31:0] value);
    logic [31:0] next;
    next = value;
    next = next ^ (next << 13);
    next = next ^ (next >> 17);
    next = next ^ (next << 5);
    return next;
  endfunction

  logic [31:0] main_random;

  function automatic int random_below(input int limit);
    main_random = xorshift(main_random);
    return (limit <= 1) ? 0 : int'(main_random % limit);
  endfunction

  // ==========================================================================
  // Case files
  // ==========================================================================

  logic [23:0] hit_file0 [HIT_WORDS];
  logic [23:0] hit_file1 [HIT_WORDS];
  logic [23:0] hit_file2 [HIT_WORDS];
  logic [23:0] hit_file3 [HIT_WORDS];
  logic [23:0] hit_file4 [HIT_WORDS];
  logic [11:0] road_file [ROAD_WORDS];
  logic [64:0] expected_file [TRACK_WORDS];
  logic [64:0] second_expected_file [TRACK_WORDS];
  logic [32:0] fit_file [EVENTS + 1];
  logic [32:0] second_fit_file [EVENTS + 1];
  logic [31:0] map_file [ENTRIES];
  logic [63:0] const_a_file [ENTRIES];
  logic [63:0] const_b_file [ENTRIES];

  string case_name;
  int    case_events;
  int    window_depth;
  int    hit_start [5][EVENTS + 1];
  int    road_start [EVENTS + 1];
  int    expected_start [2][EVENTS + 1];
  int    event_fits [EVENTS];
  int    event_second_fits [EVENTS];
  int    second_tables_from;
  int    event_drops [EVENTS];
  logic  event_hit_parity [EVENTS];
  logic  event_end_parity [EVENTS];
  logic  event_road_parity [EVENTS];

  function automatic logic [23:0] hit_file_word(input int layer, input int index);
    case (layer)
      0:       return hit_file0[index];
      1:       return hit_file1[index];
      2:       return hit_file2[index];
      3:       return hit_file3[index];
      default: return hit_file4[index];
    endcase
  endfunction

  function automatic logic file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic require_file(input string path);
    if (!file_exists(path)) begin
      fail($sformatf("missing case file %s", path));
      $finish;
    end
  endtask

  function automatic string expected_name(input string stem);
    return (window_depth == 16) ? {stem, "_d16.hex"} : {stem, ".hex"};
  endfunction

  task automatic analyze_expected(input int table_number);
    int          index;
    int          events;
    logic [64:0] word;
    index = 0;
    events = 0;
    expected_start[table_number][0] = 0;
    forever begin
      if (index >= TRACK_WORDS) begin
        fail($sformatf("case %s: expected words have no end mark", case_name));
        return;
      end
      word = (table_number == 0) ? expected_file[index] : second_expected_file[index];
      if (word[64]) break;
      if (word[59]) begin
        events++;
        expected_start[table_number][events] = index + 1;
      end
      index++;
    end
    if (events != case_events)
      fail($sformatf("case %s: expected words hold %0d events, roads %0d", case_name, events, case_events));
  endtask

  task automatic analyze_case();
    int          index;
    int          events;
    int          counts [32];
    logic [23:0] word;

    for (int number = 0; number < EVENTS; number++) begin
      event_fits[number] = 0;
      event_drops[number] = 0;
      event_hit_parity[number] = 1'b0;
      event_end_parity[number] = 1'b0;
      event_road_parity[number] = 1'b0;
    end

    // Road stream
    index = 0;
    events = 0;
    road_start[0] = 0;
    while (index < ROAD_WORDS && road_file[index][11] !== 1'b1) begin
      if (road_file[index][9]) begin
        event_road_parity[events] = road_file[index][0] != events[0];
        events++;
        road_start[events] = index + 1;
      end
      index++;
    end
    if (index >= ROAD_WORDS || events >= EVENTS) begin
      fail($sformatf("case %s: road words too long", case_name));
      $finish;
    end
    case_events = events;

    // Hit streams, with the drops and parity errors they cause
    for (int layer = 0; layer < 5; layer++) begin
      index = 0;
      events = 0;
      hit_start[layer][0] = 0;
      foreach (counts[strip]) counts[strip] = 0;
      forever begin
        if (index >= HIT_WORDS - 1 || events >= EVENTS) begin
          fail($sformatf("case %s: layer %0d words too long", case_name, layer));
          $finish;
        end
        word = hit_file_word(layer, index);
        if (word[23]) break;
        if (word[22]) begin
          if (word[21] != events[0]) event_end_parity[events] = 1'b1;
          events++;
          hit_start[layer][events] = index + 1;
          foreach (counts[strip]) counts[strip] = 0;
        end else begin
          if (word[21] != events[0]) event_hit_parity[events] = 1'b1;
          if (counts[word[20:16]] >= 8) event_drops[events]++;
          else counts[word[20:16]]++;
        end
        index++;
      end
      if (events != case_events)
        fail($sformatf("case %s: layer %0d holds %0d events, roads %0d", case_name, layer, events, case_events));
    end

    // Fits per event, with the first and the second tables
    for (int number = 0; number < case_events; number++) begin
      if (fit_file[number][32] || second_fit_file[number][32]) fail($sformatf("case %s: fits too short", case_name));
      event_fits[number] = int'(fit_file[number][31:0]);
      event_second_fits[number] = int'(second_fit_file[number][31:0]);
    end
    if (fit_file[case_events] !== 33'h100000000 || second_fit_file[case_events] !== 33'h100000000)
      fail($sformatf("case %s: fits too long", case_name));

    analyze_expected(0);
  endtask

  // The drivers stop first, or they would send the new files' words from
  // the old positions
  task automatic load_case(input string name);
    string folder;
    stream_go = 1'b0;
    case_name = name;
    folder = {"tests/cases/", name, "/"};
    foreach (fit_file[index]) begin
      fit_file[index] = 33'h100000000;
      second_fit_file[index] = 33'h100000000;
    end
    for (int layer = 0; layer < 5; layer++) require_file($sformatf("%shits%0d.hex", folder, layer));
    require_file({folder, "roads.hex"});
    require_file({folder, "fits.hex"});
    require_file({folder, expected_name("expected")});
    $readmemh({folder, "hits0.hex"}, hit_file0);
    $readmemh({folder, "hits1.hex"}, hit_file1);
    $readmemh({folder, "hits2.hex"}, hit_file2);
    $readmemh({folder, "hits3.hex"}, hit_file3);
    $readmemh({folder, "hits4.hex"}, hit_file4);
    $readmemh({folder, "roads.hex"}, road_file);
    $readmemh({folder, "fits.hex"}, fit_file);
    if (file_exists({folder, "fits2.hex"})) $readmemh({folder, "fits2.hex"}, second_fit_file);
    else $readmemh({folder, "fits.hex"}, second_fit_file);
    second_tables_from = EVENTS;
    $readmemh({folder, expected_name("expected")}, expected_file);
    analyze_case();
    if (file_exists({folder, expected_name("expected2")})) begin
      $readmemh({folder, expected_name("expected2")}, second_expected_file);
      analyze_expected(1);
    end
    play_in_order();
    second_tables_from = EVENTS;
    $display("case %s: %0d events", name, case_events);
  endtask

  task automatic load_table_files(input logic second);
    string folder;
    string suffix;
    folder = {"tests/cases/", case_name, "/"};
    suffix = second ? "2.hex" : ".hex";
    require_file({folder, "map", suffix});
    require_file({folder, "const_a", suffix});
    require_file({folder, "const_b", suffix});
    $readmemh({folder, "map", suffix}, map_file);
    $readmemh({folder, "const_a", suffix}, const_a_file);
    $readmemh({folder, "const_b", suffix}, const_b_file);
  endtask

  // ==========================================================================
  // Input stream drivers
  // ==========================================================================
  // Streams 0 to 4 are the hit layers and stream 5 the road port. They play
  // the case's events in playlist order, and a valid word is held until it is
  // taken. Slot s is event session_base + s - session_first of the design, so
  // the parity bit is inverted where that number and the file event differ.

  localparam int NEVER = 1 << 30;

  int          playlist [EVENTS];
  int          playlist_length;
  int          session_first;
  int          session_base;
  int          stream_slot [6];
  int          stream_position [6];
  int          stream_slot_limit [6];
  int          stream_stall [6];
  int          stream_gap [6];
  logic        stream_eager [6];
  logic [31:0] stream_random [6];
  int          flip_index [6];
  logic        stream_hold;
  logic        stream_go;
  int          stream_end_gap;
  int          road_end_cycle [EVENTS];
  int          hit_end_cycle [5][EVENTS];

  function automatic logic slot_flip(input int slot);
    return 1'((session_base + slot - session_first + playlist[slot]) & 1);
  endfunction

  function automatic logic [22:0] hit_stream_word(input int layer, input int slot, input int index);
    logic [23:0] word;
    word = hit_file_word(layer, index);
    word[21] = word[21] ^ slot_flip(slot) ^ (index == flip_index[layer]);
    return word[22:0];
  endfunction

  function automatic logic [9:0] road_stream_word(input int slot, input int index);
    logic [9:0] word;
    word = road_file[index][9:0];
    if (word[9]) word[0] = word[0] ^ slot_flip(slot) ^ (index == flip_index[5]);
    return word;
  endfunction

  task automatic set_stalls(input int hits, input int roads);
    for (int layer = 0; layer < 5; layer++) stream_stall[layer] = hits;
    stream_stall[5] = roads;
  endtask

  // A half can only be cleared after the release of its older event, which
  // needs that event's road_end screened and every layer's end word taken. A
  // word of the event two slots on is therefore refused until the road_end
  // was taken at least four cycles and each end word two cycles before.
  task automatic check_half_free(input int layer, input int slot);
    int older;
    older = slot - 2;
    if (older < session_first) return;
    checks++;
    if (road_end_cycle[older] + 4 > cycle)
      fail($sformatf("hit%0d word of slot %0d taken in cycle %0d, the road_end of slot %0d in cycle %0d",
                     layer, slot, cycle, older, road_end_cycle[older]));
    for (int other = 0; other < 5; other++)
      if (hit_end_cycle[other][older] + 2 > cycle)
        fail($sformatf("hit%0d word of slot %0d taken in cycle %0d, the end word of hit%0d slot %0d in cycle %0d",
                       layer, slot, cycle, other, older, hit_end_cycle[other][older]));
  endtask

  for (genvar layer = 0; layer < 5; layer++) begin : hit_driver
    always @(posedge clk) begin
      int          position;
      int          slot;
      logic        taken;
      logic        stall;
      logic [23:0] word;
      taken = hit_valid[layer] === 1'b1 && hit_ready[layer] === 1'b1;
      position = stream_position[layer];
      slot = stream_slot[layer];
      if (taken && !stream_hold) begin
        check_half_free(layer, slot);
        word = hit_file_word(layer, position);
        if (word[22]) begin
          hit_end_cycle[layer][slot] = cycle;
          slot++;
          if (slot < playlist_length) position = hit_start[layer][playlist[slot]];
          stream_gap[layer] = stream_end_gap;
        end else begin
          position++;
        end
        stream_eager[layer] <= 1'b0;
      end
      stream_random[layer] = xorshift(stream_random[layer]);
      stall = !stream_eager[layer] && int'(stream_random[layer] % 100) < stream_stall[layer];
      if (stream_hold || !stream_go) begin
        hit_valid[layer] <= 1'b0;
      end else if (hit_valid[layer] && !taken) begin
        hit_valid[layer] <= 1'b1;
      end else if (stream_gap[layer] > 0) begin
        hit_valid[layer] <= 1'b0;
        stream_gap[layer]--;
      end else begin
        hit_valid[layer] <= !stall && slot < playlist_length && slot < stream_slot_limit[layer];
        hit_word[layer] <= hit_stream_word(layer, (slot < playlist_length) ? slot : 0, position);
      end
      if (!stream_hold) begin
        stream_position[layer] <= position;
        stream_slot[layer] <= slot;
      end
    end
  end

  always @(posedge clk) begin : road_driver
    int         position;
    int         slot;
    logic       taken;
    logic       stall;
    logic [9:0] word;
    taken = road_valid === 1'b1 && road_ready === 1'b1;
    position = stream_position[5];
    slot = stream_slot[5];
    if (taken && !stream_hold) begin
      if (road_file[position][9]) begin
        road_end_cycle[slot] = cycle;
        slot++;
        if (slot < playlist_length) position = road_start[playlist[slot]];
      end else begin
        position++;
      end
      stream_eager[5] <= 1'b0;
    end
    stream_random[5] = xorshift(stream_random[5]);
    stall = !stream_eager[5] && int'(stream_random[5] % 100) < stream_stall[5];
    if (stream_hold || !stream_go) begin
      road_valid <= 1'b0;
    end else if (!(road_valid && !taken)) begin
      word = road_stream_word((slot < playlist_length) ? slot : 0, position);
      road_valid <= !stall && slot < playlist_length && slot < stream_slot_limit[5];
      road_end <= word[9];
      road_id <= word[8:0];
    end
    if (!stream_hold) begin
      stream_position[5] <= position;
      stream_slot[5] <= slot;
    end
  end

  // Called while stream_hold is set, so the drivers leave the positions alone
  task automatic restart_streams(input int first_slot);
    int source;
    source = playlist[(first_slot < playlist_length) ? first_slot : 0];
    for (int layer = 0; layer < 5; layer++) begin
      stream_position[layer] = hit_start[layer][source];
      stream_slot[layer] = first_slot;
      stream_eager[layer] = 1'b1;
      stream_gap[layer] = 0;
    end
    stream_position[5] = road_start[source];
    stream_slot[5] = first_slot;
    stream_eager[5] = 1'b1;
    for (int slot = first_slot; slot < EVENTS; slot++) begin
      road_end_cycle[slot] = NEVER;
      for (int layer = 0; layer < 5; layer++) hit_end_cycle[layer][slot] = NEVER;
    end
    stream_hold = 1'b0;
    stream_go = 1'b1;
  endtask

  task automatic play_in_order();
    stream_go = 1'b0;
    for (int slot = 0; slot < case_events; slot++) playlist[slot] = slot;
    playlist_length = case_events;
  endtask

  // ==========================================================================
  // Track port
  // ==========================================================================

  int          track_mode;
  int          track_hold_cycles;
  logic        track_go;
  logic [31:0] track_random;

  always @(posedge clk) begin : track_driver
    track_random = xorshift(track_random);
    if (!track_go) begin
      track_ready <= 1'b0;
    end else begin
      case (track_mode)
        TRACK_RANDOM: begin
          track_ready <= (track_random % 100) >= 35;
        end
        TRACK_LONG: begin
          if (track_hold_cycles > 0) begin
            track_hold_cycles--;
          end else if (track_ready) begin
            track_ready <= 1'b0;
            track_hold_cycles = 40 + int'(track_random % 360);
          end else begin
            track_ready <= 1'b1;
            track_hold_cycles = int'(track_random % 24);
          end
        end
        TRACK_FLUSH: begin
          if (track_hold_cycles > 0) begin
            track_hold_cycles--;
            if (track_hold_cycles == 0) track_ready <= 1'b1;
          end else if (track_valid && track_ready && track_random[0]) begin
            track_ready <= 1'b0;
            track_hold_cycles = 3 + int'(track_random[7:1] % 6);
          end else begin
            track_ready <= 1'b1;
          end
        end
        default: begin
          track_ready <= 1'b1;
        end
      endcase
    end
  end

  // ==========================================================================
  // Track checker
  // ==========================================================================
  // Events are compared slot by slot against the model's words of the event
  // played there, with parity bit 58 relabelled as for the inputs.

  int          check_slot;
  int          check_index;
  int          check_switch_slot;
  logic        check_go;
  int          check_tracks;
  int          check_ends;
  int          check_last_cycle;
  int          end_cycle [EVENTS];
  logic        check_stalled;
  logic [63:0] check_stalled_data;

  int          realign_serial;
  int          realign_applied;
  int          realign_slot;
  int          realign_switch;
  logic        realign_zero;

  task automatic realign_checker(input int first_slot, input int switch_slot, input logic zero_counts);
    realign_slot = first_slot;
    realign_switch = switch_slot;
    realign_zero = zero_counts;
    realign_serial = realign_serial + 1;
  endtask

  always @(posedge clk) begin : track_checker
    logic [64:0] expected;
    int          row;
    int          source;
    logic        second;
    if (realign_serial != realign_applied) begin
      if (track_valid === 1'b1 && track_ready === 1'b1 && check_go)
        fail($sformatf("track word %h while no word was due", track_data));
      check_slot <= realign_slot;
      check_index <= 0;
      check_switch_slot <= realign_switch;
      if (realign_zero) begin
        check_tracks <= 0;
        check_ends <= 0;
      end
      check_stalled <= 1'b0;
      check_last_cycle <= cycle;
      realign_applied <= realign_serial;
    end else if (check_go) begin
      if (check_stalled && rst_n) begin
        checks++;
        if (track_valid !== 1'b1 || track_data !== check_stalled_data)
          fail($sformatf("track word %h withdrawn or changed while track_ready was low", check_stalled_data));
      end
      if (track_valid === 1'b1 && track_ready === 1'b1) begin
        if (check_slot >= playlist_length) begin
          fail($sformatf("case %s: track word %h after the last event", case_name, track_data));
        end else begin
          source = playlist[check_slot];
          second = check_slot >= check_switch_slot;
          row = expected_start[second][source] + check_index;
          expected = second ? second_expected_file[row] : expected_file[row];
          expected[58] = expected[58] ^ slot_flip(check_slot);
          checks++;
          if (expected[64] || track_data !== expected[63:0]) begin
            fail($sformatf("case %s event %0d (slot %0d) word %0d: track word %h, expected %h",
                           case_name, source, check_slot, check_index, track_data, expected[63:0]));
          end
          if (expected[59]) begin
            end_cycle[check_slot] <= cycle;
            check_slot <= check_slot + 1;
            check_index <= 0;
            check_ends <= check_ends + 1;
          end else begin
            check_index <= check_index + 1;
            check_tracks <= check_tracks + 1;
          end
          check_last_cycle <= cycle;
        end
      end
      check_stalled <= track_valid === 1'b1 && track_ready !== 1'b1 && rst_n;
      check_stalled_data <= track_data;
    end
  end

  // ==========================================================================
  // Reset monitor
  // ==========================================================================
  // Each reset passes a two-stage synchronizer, so the logic behind it is in
  // reset from the second edge that samples the pin low until the second edge
  // that samples it high again. Ready flops are therefore checked from the
  // third low edge to the second high edge. The core reset reaches the AXI
  // readies through one more clk flop, an aclk register and the ready flop,
  // so they are checked at aclk edges from 8 to L + 5 clk edges after the
  // fall, where L is the number of low edges.

  int   core_low_edges;
  int   core_high_edges;
  int   core_last_low;
  int   core_fall_edges;
  int   axi_low_edges;
  int   axi_high_edges;
  int   axi_last_low;
  logic reset_checked;

  always @(posedge clk) begin : reset_monitor
    logic core_window;
    logic axi_window;
    logic crossing_window;
    logic aclk_edge;
    aclk_edge = aclk === 1'b1;

    if (rst_n === 1'b0) begin
      if (core_low_edges == 0) core_fall_edges = 0;
      core_low_edges++;
      core_high_edges = 0;
    end else begin
      if (core_low_edges > 0) core_last_low = core_low_edges;
      core_low_edges = 0;
      core_high_edges++;
    end
    core_fall_edges++;
    core_window = core_low_edges >= 3 || (core_high_edges >= 1 && core_high_edges <= 2 && core_last_low >= 2);
    crossing_window = aclk_edge && core_fall_edges >= 8 &&
                      (core_low_edges > 0 || core_fall_edges <= core_last_low + 5);

    // In test mode the pins reach the registers directly
    if (test_mode === 1'b1) begin
      core_window = core_low_edges >= 1 || (core_high_edges == 1 && core_last_low >= 1);
      crossing_window = 1'b0;
    end

    if (aclk_edge) begin
      if (aresetn === 1'b0) begin
        axi_low_edges++;
        axi_high_edges = 0;
      end else begin
        if (axi_low_edges > 0) axi_last_low = axi_low_edges;
        axi_low_edges = 0;
        axi_high_edges++;
      end
    end
    axi_window = aclk_edge && (axi_low_edges >= 3 || (axi_high_edges >= 1 && axi_high_edges <= 2 && axi_last_low >= 2));
    if (test_mode === 1'b1)
      axi_window = aclk_edge && (axi_low_edges >= 1 || (axi_high_edges == 1 && axi_last_low >= 1));

    if (core_window) begin
      checks++;
      for (int layer = 0; layer < 5; layer++)
        if (hit_ready[layer] !== 1'b0) fail($sformatf("hit%0d_ready not low during the core reset", layer));
      if (road_ready !== 1'b0) fail("road_ready not low during the core reset");
      if (track_valid !== 1'b0) fail("track_valid not low during the core reset");
    end
    if (axi_window) begin
      checks++;
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail("AXI ready not low during the AXI reset");
      if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0)
        fail("AXI response valid during the AXI reset");
    end
    if (crossing_window) begin
      checks++;
      if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)
        fail("AXI ready not low during the core reset");
    end

    // No unknown control output once both resets have acted
    if (reset_checked && !core_window && core_low_edges == 0 && axi_low_edges == 0) begin
      for (int layer = 0; layer < 5; layer++)
        if ($isunknown(hit_ready[layer])) fail($sformatf("hit%0d_ready unknown", layer));
      if ($isunknown({road_ready, track_valid, axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid}))
        fail("control output unknown after reset");
    end
  end

  // ==========================================================================
  // AXI4-Lite master
  // ==========================================================================

  int          axi_stall_percent;
  logic        axi_busy;
  int          axi_accept_edge;
  int          axi_response_edge;

  function automatic int axi_delay();
    if (axi_stall_percent == 0) return 0;
    if (random_below(100) >= axi_stall_percent) return 0;
    return 1 + random_below(4);
  endfunction

  // Accesses are served by one master process, so the access sequence is
  // compiled once and not inlined at every call. With reset_at > 0 the master
  // pulls aresetn (and rst_n with reset_core) low at that aclk edge after
  // raising its valids, holds each for its minimum length, and returns at the
  // edge that releases aresetn, so the caller's next access starts in the
  // first cycle after the reset.

  logic        request_write;
  logic [15:0] request_address;
  logic [31:0] request_data;
  logic [3:0]  request_strobe;
  int          request_reset_at;
  logic        request_reset_core;
  logic [1:0]  result_response;
  logic [31:0] result_data;
  logic        result_lost;
  int          request_serial;
  int          done_serial;

  task automatic axi_access(
      input  logic        write,
      input  logic [15:0] address,
      input  logic [31:0] data,
      input  logic [3:0]  strobe,
      input  int          reset_at,
      input  logic        reset_core,
      output logic [1:0]  response,
      output logic [31:0] read_data,
      output logic        lost);
    align_aclk();
    request_write = write;
    request_address = address;
    request_data = data;
    request_strobe = strobe;
    request_reset_at = reset_at;
    request_reset_core = reset_core;
    request_serial = request_serial + 1;
    wait (done_serial == request_serial);
    response = result_response;
    read_data = result_data;
    lost = result_lost;
  endtask

  initial begin : axi_master
    logic        write;
    logic [15:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    int          reset_at;
    logic        reset_core;
    logic [1:0]  response;
    logic [31:0] read_data;
    logic        lost;
    int          edges;
    int          address_wait;
    int          data_wait;
    int          response_wait;
    int          pulse_edges;
    logic        address_done;
    logic        data_done;
    logic        response_done;
    logic        answered;
    logic        pulse;
    logic        held;
    logic [33:0] held_response;

    request_serial = 0;
    done_serial = 0;
    forever begin
      wait (request_serial != done_serial);
      write = request_write;
      address = request_address;
      data = request_data;
      strobe = request_strobe;
      reset_at = request_reset_at;
      reset_core = request_reset_core;
      address_wait = axi_delay();
      data_wait = write ? axi_delay() : 0;
      response_wait = axi_delay();
      address_done = 1'b0;
      data_done = !write;
      response_done = 1'b0;
      pulse = 1'b0;
      pulse_edges = 0;
      held = 1'b0;
      held_response = '0;
      lost = 1'b0;
      response = 2'b00;
      read_data = '0;
      edges = 0;
      axi_accept_edge = -1;
      axi_response_edge = -1;
      axi_busy = 1'b1;

      forever begin
        // Reset pulse
        if (pulse) begin
          pulse_edges++;
          if (pulse_edges == 2) rst_n = 1'b1;
          if (pulse_edges == 4) begin
            aresetn = 1'b1;
            break;
          end
        end else if (reset_at > 0 && edges == reset_at) begin
          aresetn = 1'b0;
          if (reset_core) rst_n = 1'b0;
          pulse = 1'b1;
          lost = !response_done;
          held = 1'b0;
        end else if (response_done && reset_at <= 0) begin
          break;
        end

        // Values for the coming aclk edge
        if (write) begin
          axi_awvalid = !pulse && !address_done && address_wait == 0;
          axi_awaddr = address;
          axi_wvalid = !pulse && !data_done && data_wait == 0;
          axi_wdata = data;
          axi_wstrb = strobe;
          axi_bready = !pulse && address_done && data_done && !response_done && response_wait == 0;
        end else begin
          axi_arvalid = !pulse && !address_done && address_wait == 0;
          axi_araddr = address;
          axi_rready = !pulse && address_done && !response_done && response_wait == 0;
        end

        // Responses, and the handshakes of the coming edge
        answered = response_done;
        if (write) begin
          if (held) begin
            checks++;
            if (axi_bvalid !== 1'b1 || axi_bresp !== held_response[1:0]) fail("bvalid or bresp changed before bready");
          end
          if (!pulse && axi_bvalid === 1'b1) begin
            if (answered) fail("second write response");
            else if (!(address_done && data_done)) fail("bvalid before the write was accepted");
            else if (axi_bready) begin
              response = axi_bresp;
              response_done = 1'b1;
              axi_response_edge = edges;
            end
          end
          held = axi_bvalid === 1'b1 && !axi_bready && !pulse && !answered;
          held_response = {32'b0, axi_bresp};
          if (axi_awvalid && axi_awready === 1'b1) address_done = 1'b1;
          if (axi_wvalid && axi_wready === 1'b1) data_done = 1'b1;
        end else begin
          if (held) begin
            checks++;
            if (axi_rvalid !== 1'b1 || {axi_rdata, axi_rresp} !== held_response)
              fail("rvalid, rdata or rresp changed before rready");
          end
          if (!pulse && axi_rvalid === 1'b1) begin
            if (answered) fail("second read response");
            else if (!address_done) fail("rvalid before the read was accepted");
            else if (axi_rready) begin
              response = axi_rresp;
              read_data = axi_rdata;
              response_done = 1'b1;
              axi_response_edge = edges;
            end
          end
          held = axi_rvalid === 1'b1 && !axi_rready && !pulse && !answered;
          held_response = {axi_rdata, axi_rresp};
          if (axi_arvalid && axi_arready === 1'b1) address_done = 1'b1;
        end
        if (address_done && data_done && axi_accept_edge < 0) axi_accept_edge = edges;
        if (address_wait > 0) address_wait--;
        if (data_wait > 0) data_wait--;
        if (response_wait > 0 && (write ? axi_bvalid : axi_rvalid) === 1'b1) response_wait--;

        if (edges > 4000) begin
          fail($sformatf("AXI %s of %h got no response", write ? "write" : "read", address));
          $finish;
        end
        wait_aclk(1);
        edges++;
      end

      axi_awvalid = 1'b0;
      axi_wvalid = 1'b0;
      axi_bready = 1'b0;
      axi_arvalid = 1'b0;
      axi_rready = 1'b0;
      axi_busy = 1'b0;
      result_response = response;
      result_data = read_data;
      result_lost = lost;
      done_serial = request_serial;
    end
  end

  // No response may appear while no access is outstanding
  always @(posedge aclk) begin : axi_idle_monitor
    if (reset_checked && !axi_busy && aresetn === 1'b1) begin
      if (axi_bvalid === 1'b1 || axi_rvalid === 1'b1) fail("AXI response without an access");
    end
  end

  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    logic [31:0] unused;
    logic        lost;
    axi_access(1'b1, address, data, strobe, 0, 1'b0, response, unused, lost);
  endtask

  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] response);
    logic lost;
    axi_access(1'b0, address, 32'b0, 4'b0, 0, 1'b0, response, data, lost);
  endtask

  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] response;
    axi_write(address, data, strobe, response);
    check(response === expected, $sformatf("write %h: response %0d, expected %0d", address, response, expected));
  endtask

  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_response);
    logic [31:0] data;
    logic [1:0]  response;
    axi_read(address, data, response);
    check(response === expected_response,
          $sformatf("read %h: response %0d, expected %0d", address, response, expected_response));
    check((data & mask) === (expected & mask), $sformatf("read %h: data %h, expected %h", address, data, expected));
  endtask

  task automatic read_register(input logic [15:0] address, output logic [31:0] data);
    logic [1:0] response;
    axi_read(address, data, response);
    check(response === OKAY, $sformatf("read %h: response %0d", address, response));
  endtask

  // ==========================================================================
  // Register model
  // ==========================================================================

  logic        model_run;
  longint      model_fits;
  int          model_drops;
  logic        model_hit_parity;
  logic        model_hit_parity_may;
  logic        model_hit_parity_unknown;
  logic        model_road_parity;
  logic        model_overflow;
  int          design_events;

  task automatic clear_model();
    model_run = 1'b0;
    model_fits = 0;
    model_drops = 0;
    model_hit_parity = 1'b0;
    model_hit_parity_may = 1'b0;
    model_hit_parity_unknown = 1'b0;
    model_road_parity = 1'b0;
    model_overflow = 1'b0;
    design_events = 0;
  endtask

  task automatic set_run(input logic value);
    write_expect(CONTROL_ADDRESS, {31'b0, value}, 4'hF, OKAY);
    model_run = value;
  endtask

  task automatic wait_idle();
    logic [31:0] status;
    for (int attempt = 0; attempt < 2000; attempt++) begin
      read_register(STATUS_ADDRESS, status);
      if (status[0]) return;
    end
    fail("STATUS.idle never set after the run bit was cleared");
    $finish;
  endtask

  task automatic check_status(input string what);
    logic [31:0] status;
    read_register(STATUS_ADDRESS, status);
    if (model_run) check(status[0] === 1'b0, $sformatf("%s: STATUS.idle set while running", what));
    if (!model_hit_parity_unknown && !model_hit_parity_may)
      check(status[1] === model_hit_parity, $sformatf("%s: STATUS.hit_parity_error %b, expected %b", what,
                                                      status[1], model_hit_parity));
    else if (!model_hit_parity_unknown && model_hit_parity)
      check(status[1] === 1'b1, $sformatf("%s: STATUS.hit_parity_error not set", what));
    check(status[2] === model_road_parity, $sformatf("%s: STATUS.road_parity_error %b, expected %b", what,
                                                     status[2], model_road_parity));
    check(status[3] === model_overflow, $sformatf("%s: STATUS.hit_overflow %b, expected %b", what,
                                                  status[3], model_overflow));
  endtask

  task automatic check_counters_body(input string what);
    logic [31:0] value;
    int          drops;
    drops = (model_drops > 65535) ? 65535 : model_drops;
    read_register(FIT_COUNT_ADDRESS, value);
    check(value === 32'(model_fits), $sformatf("%s: FIT_COUNT %0d, expected %0d", what, value, model_fits));
    read_register(TRACK_COUNT_ADDRESS, value);
    check(value === 32'(check_tracks), $sformatf("%s: TRACK_COUNT %0d, expected %0d", what, value, check_tracks));
    read_register(EVENT_COUNT_ADDRESS, value);
    check(value === 32'(check_ends), $sformatf("%s: EVENT_COUNT %0d, expected %0d", what, value, check_ends));
    read_register(DROPPED_HITS_ADDRESS, value);
    check(value[15:0] === 16'(drops), $sformatf("%s: DROPPED_HITS %0d, expected %0d", what, value[15:0], drops));
    check_status(what);
  endtask

  task automatic clear_errors();
    write_expect(STATUS_ADDRESS, 32'hE, 4'hF, OKAY);
    model_hit_parity = 1'b0;
    model_hit_parity_may = 1'b0;
    model_hit_parity_unknown = 1'b0;
    model_road_parity = 1'b0;
    model_overflow = 1'b0;
    check_status("after clearing the error bits");
  endtask

  // ==========================================================================
  // Tables
  // ==========================================================================

  logic [31:0] map_shadow [ENTRIES];
  logic [63:0] const_a_shadow [ENTRIES];
  logic [63:0] const_b_shadow [ENTRIES];
  logic        shadow_known;

  function automatic logic [15:0] table_address(input int kind, input int entry, input int half);
    case (kind)
      MAP_TABLE:     return MAP_BASE + 16'(entry * 4);
      CONST_A_TABLE: return CONST_A_BASE + 16'(entry * 8 + half * 4);
      default:       return CONST_B_BASE + 16'(entry * 8 + half * 4);
    endcase
  endfunction

  function automatic logic [31:0] shadow_word(input int kind, input int entry, input int half);
    case (kind)
      MAP_TABLE:     return map_shadow[entry];
      CONST_A_TABLE: return half ? const_a_shadow[entry][63:32] : const_a_shadow[entry][31:0];
      default:       return half ? const_b_shadow[entry][63:32] : const_b_shadow[entry][31:0];
    endcase
  endfunction

  function automatic logic [31:0] file_table_word(input int kind, input int entry, input int half);
    case (kind)
      MAP_TABLE:     return map_file[entry];
      CONST_A_TABLE: return half ? const_a_file[entry][63:32] : const_a_file[entry][31:0];
      default:       return half ? const_b_file[entry][63:32] : const_b_file[entry][31:0];
    endcase
  endfunction

  task automatic store_shadow(input int kind, input int entry, input int half, input logic [31:0] value);
    case (kind)
      MAP_TABLE: map_shadow[entry] = value;
      CONST_A_TABLE: begin
        if (half) const_a_shadow[entry][63:32] = value;
        else const_a_shadow[entry][31:0] = value;
      end
      default: begin
        if (half) const_b_shadow[entry][63:32] = value;
        else const_b_shadow[entry][31:0] = value;
      end
    endcase
  endtask

  function automatic logic [31:0] merge_strobe(input logic [31:0] old, input logic [31:0] data,
                                               input logic [3:0] strobe);
    logic [31:0] merged;
    merged = old;
    for (int lane = 0; lane < 4; lane++)
      if (strobe[lane]) merged[lane * 8 +: 8] = data[lane * 8 +: 8];
    return merged;
  endfunction

  // Writes every word that differs from what the tables are known to hold
  task automatic load_tables_body(input logic second);
    int writes;
    load_table_files(second);
    writes = 0;
    for (int kind = 0; kind < 3; kind++) begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        for (int half = 0; half < ((kind == MAP_TABLE) ? 1 : 2); half++) begin
          if (!shadow_known || shadow_word(kind, entry, half) !== file_table_word(kind, entry, half)) begin
            write_expect(table_address(kind, entry, half), file_table_word(kind, entry, half), 4'hF, OKAY);
            store_shadow(kind, entry, half, file_table_word(kind, entry, half));
            writes++;
          end
        end
      end
    end
    shadow_known = 1'b1;
    $display("tables of %s loaded with %0d writes%s", case_name, writes, second ? string'(", second set") : string'(""));
  endtask

  task automatic read_back_samples_body(input int count);
    int kind;
    int entry;
    int half;
    for (int sample = 0; sample < count; sample++) begin
      kind = sample % 3;
      entry = (sample < 3) ? 0 : (sample < 6) ? ENTRIES - 1 : random_below(ENTRIES);
      half = (kind == MAP_TABLE) ? 0 : random_below(2);
      read_expect(table_address(kind, entry, half), shadow_word(kind, entry, half), 32'hFFFFFFFF, OKAY);
    end
  endtask

  // ==========================================================================
  // Case runs
  // ==========================================================================

  task automatic begin_session(input int first_slot);
    stream_hold = 1'b1;
    wait_clk(1);
    session_first = first_slot;
    session_base = design_events;
    realign_checker(first_slot, EVENTS, 1'b0);
    restart_streams(first_slot);
    for (int stream = 0; stream < 6; stream++) stream_eager[stream] = 1'b0;
    wait_clk(2);
  endtask

  task automatic wait_case_done(input int quiet_limit);
    while (check_slot < playlist_length || realign_serial != realign_applied) begin
      @(negedge clk);
      if (cycle - check_last_cycle > quiet_limit) begin
        fail($sformatf("case %s: no track word for %0d cycles, slot %0d of %0d", case_name, quiet_limit,
                       check_slot, playlist_length));
        $finish;
      end
    end
    wait_clk(40);
  endtask

  task automatic account_session();
    int source;
    for (int slot = session_first; slot < playlist_length; slot++) begin
      source = playlist[slot];
      model_fits += (slot >= second_tables_from) ? event_second_fits[source] : event_fits[source];
      model_drops += event_drops[source];
      if (event_hit_parity[source]) model_hit_parity = 1'b1;
      if (event_end_parity[source]) model_hit_parity_may = 1'b1;
      if (event_road_parity[source]) model_road_parity = 1'b1;
      if (event_drops[source] > 0) model_overflow = 1'b1;
    end
    design_events = session_base + playlist_length - session_first;
  endtask

  task automatic finish_case_body(input int quiet_limit);
    wait_case_done(quiet_limit);
    align_aclk();
    account_session();
    check_counters_body($sformatf("case %s", case_name));
  endtask

  // Starts the loaded case again once every event of it has been checked
  task automatic renew_traffic();
    if (check_slot >= playlist_length && realign_serial == realign_applied) begin
      wait_case_done(4000);
      account_session();
      begin_session(0);
    end
  endtask

  task automatic prepare_case_body(input string name);
    if (model_run) begin
      set_run(1'b0);
      wait_idle();
    end
    load_case(name);
    load_tables_body(1'b0);
    for (int stream = 0; stream < 6; stream++) flip_index[stream] = -1;
  endtask

  // Runs a whole case with the current stall settings
  task automatic run_case_body(input string name, input int quiet_limit);
    prepare_case_body(name);
    set_run(1'b1);
    begin_session(0);
    finish_case_body(quiet_limit);
  endtask

  // ==========================================================================
  // Case service
  // ==========================================================================
  // Case-level steps run in one process, so their code is compiled once and
  // not inlined at every call.

  localparam int SERVE_RUN_CASE       = 0;
  localparam int SERVE_PREPARE_CASE   = 1;
  localparam int SERVE_FINISH_CASE    = 2;
  localparam int SERVE_LOAD_TABLES    = 3;
  localparam int SERVE_CHECK_COUNTERS = 4;
  localparam int SERVE_READ_BACK      = 5;

  int    serve_command;
  string serve_text;
  int    serve_number;
  int    serve_serial;
  int    serve_done;

  task automatic serve(input int command, input string text, input int number);
    serve_command = command;
    serve_text = text;
    serve_number = number;
    serve_serial = serve_serial + 1;
    wait (serve_done == serve_serial);
  endtask

  initial begin : case_service
    serve_serial = 0;
    serve_done = 0;
    forever begin
      wait (serve_serial != serve_done);
      case (serve_command)
        SERVE_RUN_CASE:       run_case_body(serve_text, serve_number);
        SERVE_PREPARE_CASE:   prepare_case_body(serve_text);
        SERVE_FINISH_CASE:    finish_case_body(serve_number);
        SERVE_LOAD_TABLES:    load_tables_body(serve_number[0]);
        SERVE_CHECK_COUNTERS: check_counters_body(serve_text);
        default:              read_back_samples_body(serve_number);
      endcase
      serve_done = serve_serial;
    end
  end

  task automatic run_case(input string name, input int quiet_limit);
    serve(SERVE_RUN_CASE, name, quiet_limit);
  endtask

  task automatic prepare_case(input string name);
    serve(SERVE_PREPARE_CASE, name, 0);
  endtask

  task automatic finish_case(input int quiet_limit);
    serve(SERVE_FINISH_CASE, "", quiet_limit);
  endtask

  task automatic load_tables(input logic second);
    serve(SERVE_LOAD_TABLES, "", int'(second));
  endtask

  task automatic check_counters(input string what);
    serve(SERVE_CHECK_COUNTERS, what, 0);
  endtask

  task automatic read_back_samples(input int count);
    serve(SERVE_READ_BACK, "", count);
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================
  // rst_n is pulled low for length clk edges, the first an aclk edge. The
  // streams are held while the old logic may still take words, then restart
  // at first_slot with parity 0 and stay valid until the reset ends.

  task automatic core_reset(input int length, input logic with_axi, input int first_slot);
    align_aclk();
    rst_n = 1'b0;
    if (with_axi) aresetn = 1'b0;
    stream_hold = 1'b1;
    wait_clk(2);
    clear_model();
    session_first = first_slot;
    session_base = 0;
    realign_checker(first_slot, EVENTS, 1'b1);
    restart_streams(first_slot);
    wait_clk(length - 2);
    rst_n = 1'b1;
    if (with_axi) begin
      wait_clk(8 - length);
      aresetn = 1'b1;
    end
  endtask

  // ==========================================================================
  // Background register traffic
  // ==========================================================================

  logic background_stop;

  task automatic background_axi();
    logic [31:0] value;
    logic [1:0]  response;
    logic [31:0] last_fits;
    logic [31:0] last_tracks;
    logic [31:0] last_ends;
    longint      fit_limit;
    int          earlier;
    int          kind;
    int          entry;
    last_fits = 0;
    last_tracks = 0;
    last_ends = 0;
    fit_limit = model_fits;
    for (int slot = session_first; slot < playlist_length; slot++) fit_limit += event_fits[playlist[slot]];
    while (!background_stop) begin
      case (random_below(9))
        0: begin
          read_register(STATUS_ADDRESS, value);
          check(value[0] === 1'b0, "STATUS.idle set while running");
        end
        1: begin
          read_register(FIT_COUNT_ADDRESS, value);
          check(value >= last_fits && longint'(value) <= fit_limit,
                $sformatf("FIT_COUNT %0d out of order (last %0d, limit %0d)", value, last_fits, fit_limit));
          last_fits = value;
        end
        2: begin
          earlier = check_tracks;
          read_register(TRACK_COUNT_ADDRESS, value);
          check(value >= last_tracks && int'(value) <= check_tracks && int'(value) + 2 >= earlier,
                $sformatf("TRACK_COUNT %0d, tracks seen %0d to %0d", value, earlier, check_tracks));
          last_tracks = value;
        end
        3: begin
          earlier = check_ends;
          read_register(EVENT_COUNT_ADDRESS, value);
          check(value >= last_ends && int'(value) <= check_ends && int'(value) + 2 >= earlier,
                $sformatf("EVENT_COUNT %0d, end words seen %0d to %0d", value, earlier, check_ends));
          last_ends = value;
        end
        4: read_expect(WINDOW_ADDRESS, window_depth, 32'hFFFFFFFF, OKAY);
        5: read_expect(CONTROL_ADDRESS, 32'h1, 32'h1, OKAY);
        6: read_expect(DROPPED_HITS_ADDRESS, 32'h0, 32'h0, OKAY);
        7: begin
          kind = random_below(3);
          entry = random_below(ENTRIES);
          read_expect(table_address(kind, entry, entry & 1), 32'h0, 32'hFFFFFFFF, SLVERR);
        end
        default: begin
          kind = random_below(3);
          entry = random_below(ENTRIES);
          axi_write(table_address(kind, entry, entry & 1), ~shadow_word(kind, entry, entry & 1), 4'hF, response);
          check(response === SLVERR, $sformatf("table write while running: response %0d", response));
        end
      endcase
      wait_aclk(random_below(16));
    end
  endtask

  task automatic run_case_with_background(input string name, input int quiet_limit, input int shuffled);
    prepare_case(name);
    read_back_samples(24);
    if (shuffled > 0) begin
      play_clear();
      for (int slot = 0; slot < shuffled; slot++) play_add(random_below(case_events));
    end
    set_run(1'b1);
    begin_session(0);
    background_stop = 1'b0;
    fork
      begin
        wait_case_done(quiet_limit);
        background_stop = 1'b1;
      end
      background_axi();
    join
    align_aclk();
    account_session();
    check_counters($sformatf("case %s", case_name));
  endtask

  // ==========================================================================
  // Test: workload
  // ==========================================================================

  task automatic test_workload();
    longint fits;
    int     cycles;
    prepare_case("workload");
    set_stalls(0, 0);
    track_mode = TRACK_ALWAYS;
    set_run(1'b1);
    begin_session(0);
    finish_case(2000);
    if (case_events < 3) begin
      fail("workload needs three events");
      return;
    end
    fits = 0;
    for (int number = 2; number < case_events; number++) fits += event_fits[number];
    cycles = end_cycle[playlist_length - 1] - end_cycle[1];
    $display("workload: %0d cycles from the end of event 1 to the end of event %0d, %0d fits",
             cycles, case_events - 1, fits);
    $display("FIGURE cycles_per_fit %0.3f", real'(cycles) / real'(fits));
  endtask

  // ==========================================================================
  // Test: random stalls
  // ==========================================================================

  // Seeds 1 and 2 play random1 and random2 in order, higher seeds play their
  // events in a random order with repeats
  task automatic test_random(input int seed);
    int shuffled;
    shuffled = (seed > 2) ? 48 : 0;
    axi_stall_percent = 30;
    set_stalls(30, 30);
    track_mode = TRACK_RANDOM;
    run_case_with_background((seed % 2) ? "random1" : "random2", 4000, shuffled);
    set_stalls(60, 20);
    track_mode = TRACK_FLUSH;
    run_case_with_background((seed % 2) ? "random2" : "random1", 4000, shuffled);
    set_run(1'b0);
    wait_idle();
    read_back_samples(60);
  endtask

  // ==========================================================================
  // Test: track port stalled across event ends
  // ==========================================================================

  task automatic test_stall_end();
    set_stalls(5, 5);
    track_mode = TRACK_LONG;
    run_case("stall_end", 4000);
    track_mode = TRACK_FLUSH;
    set_stalls(0, 0);
    run_case("stall_end", 4000);
  endtask

  // ==========================================================================
  // Test: directed cases
  // ==========================================================================

  task automatic test_directed();
    logic [31:0] value;

    // Repeated road in events N and N + 2 with the flush stalled
    set_stalls(0, 0);
    track_mode = TRACK_FLUSH;
    run_case("repeat_road", 4000);
    track_mode = TRACK_ALWAYS;
    run_case("repeat_road", 4000);

    // Arrival orders of a duplicate triple
    set_stalls(20, 20);
    track_mode = TRACK_RANDOM;
    run_case("triple", 4000);

    // Equal chi-square, with a road_end of event 1 and a hit of event 2 sent
    // with the wrong parity
    prepare_case("ties");
    flip_index[5] = road_start[2] - 1;
    event_road_parity[1] = 1'b1;
    for (int index = hit_start[2][2]; index < hit_start[2][3]; index++) begin
      if (!hit_file2[index][22]) begin
        flip_index[2] = index;
        event_hit_parity[2] = 1'b1;
        break;
      end
    end
    set_run(1'b1);
    begin_session(0);
    finish_case(4000);
    check(model_road_parity && model_hit_parity, "ties: parity errors were not planted");
    clear_errors();

    // Window depth
    track_mode = TRACK_ALWAYS;
    set_stalls(0, 0);
    run_case("depth", 4000);

    // Every superstrip in both halves, with chi-squares kept off saturation
    set_stalls(20, 20);
    track_mode = TRACK_RANDOM;
    run_case("sweep", 4000);

    // Every occupancy counter counted to eight while its quarter is written
    set_stalls(0, 0);
    track_mode = TRACK_ALWAYS;
    run_case("occupancy", 4000);

    // Drops and parity errors, each error bit cleared on its own
    set_stalls(10, 10);
    track_mode = TRACK_RANDOM;
    run_case("overflow", 4000);
    check(model_overflow && model_hit_parity, "overflow: case has no drop or parity error");
    write_expect(STATUS_ADDRESS, 32'hE, 4'h0, OKAY);
    check_status("overflow, STATUS written with no strobe");
    write_expect(STATUS_ADDRESS, 32'h8, 4'hF, OKAY);
    model_overflow = 1'b0;
    check_status("overflow, hit_overflow cleared");
    write_expect(STATUS_ADDRESS, 32'h2, 4'hF, OKAY);
    model_hit_parity = 1'b0;
    check_status("overflow, hit_parity_error cleared");
    read_register(DROPPED_HITS_ADDRESS, value);
    check(value[15:0] === 16'(model_drops), "DROPPED_HITS changed by STATUS writes");
  endtask

  // ==========================================================================
  // Test: registers and table access
  // ==========================================================================

  task automatic registers_after_reset();
    read_expect(CONTROL_ADDRESS, 32'h0, 32'h1, OKAY);
    read_expect(STATUS_ADDRESS, 32'h1, 32'hF, OKAY);
    read_expect(DROPPED_HITS_ADDRESS, 32'h0, 32'hFFFF, OKAY);
    read_expect(FIT_COUNT_ADDRESS, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(TRACK_COUNT_ADDRESS, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(EVENT_COUNT_ADDRESS, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(WINDOW_ADDRESS, window_depth, 32'hFFFFFFFF, OKAY);
  endtask

  task automatic register_access();
    logic [15:0] decode_errors [10];

    registers_after_reset();

    // CONTROL byte strobes
    write_expect(CONTROL_ADDRESS, 32'h1, 4'h0, OKAY);
    read_expect(CONTROL_ADDRESS, 32'h0, 32'h1, OKAY);
    write_expect(CONTROL_ADDRESS, 32'hFFFFFFFF, 4'hE, OKAY);
    read_expect(CONTROL_ADDRESS, 32'h0, 32'h1, OKAY);
    set_run(1'b1);
    read_expect(CONTROL_ADDRESS, 32'h1, 32'h1, OKAY);
    read_expect(STATUS_ADDRESS, 32'h0, 32'h1, OKAY);
    write_expect(CONTROL_ADDRESS, 32'h0, 4'hE, OKAY);
    read_expect(CONTROL_ADDRESS, 32'h1, 32'h1, OKAY);
    set_run(1'b0);
    wait_idle();

    // Read-only registers ignore writes
    write_expect(DROPPED_HITS_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
    write_expect(FIT_COUNT_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
    write_expect(TRACK_COUNT_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
    write_expect(EVENT_COUNT_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
    write_expect(WINDOW_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
    write_expect(STATUS_ADDRESS, 32'h0, 4'hF, OKAY);
    write_expect(STATUS_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
    registers_after_reset();

    // Addresses outside the map
    decode_errors[0] = 16'h001C;
    decode_errors[1] = 16'h0020;
    decode_errors[2] = 16'h0FFC;
    decode_errors[3] = 16'h1800;
    decode_errors[4] = 16'h1FFC;
    decode_errors[5] = 16'h4000;
    decode_errors[6] = 16'h8000;
    decode_errors[7] = 16'h9000;
    decode_errors[8] = 16'hC018;
    decode_errors[9] = 16'hFFFC;
    foreach (decode_errors[index]) begin
      write_expect(decode_errors[index], 32'hFFFFFFFF, 4'hF, DECERR);
      read_expect(decode_errors[index], 32'h0, 32'hFFFFFFFF, DECERR);
    end
    registers_after_reset();
    read_back_samples(9);
    read_expect(MAP_BASE, map_shadow[0], 32'hFFFFFFFF, OKAY);
    read_expect(CONST_A_BASE, const_a_shadow[0][31:0], 32'hFFFFFFFF, OKAY);
    read_expect(CONST_B_BASE + 16'h0004, const_b_shadow[0][63:32], 32'hFFFFFFFF, OKAY);

    // Table byte strobes, each half of a constant word on its own
    for (int kind = 0; kind < 3; kind++) begin
      for (int half = 0; half < ((kind == MAP_TABLE) ? 1 : 2); half++) begin
        for (int strobe = 0; strobe < 16; strobe += 5) begin
          int          entry;
          logic [31:0] data;
          logic [31:0] merged;
          entry = 3 + random_below(ENTRIES - 3);
          data = {16'(random_below(65536)), 16'(random_below(65536))};
          merged = merge_strobe(shadow_word(kind, entry, half), data, 4'(strobe));
          write_expect(table_address(kind, entry, half), data, 4'(strobe), OKAY);
          store_shadow(kind, entry, half, merged);
          read_expect(table_address(kind, entry, half), merged, 32'hFFFFFFFF, OKAY);
          read_expect(table_address(kind, entry, 1 - half), shadow_word(kind, entry, 1 - half), 32'hFFFFFFFF, OKAY);
        end
      end
    end

    // Table accesses while running
    set_run(1'b1);
    for (int kind = 0; kind < 3; kind++) begin
      write_expect(table_address(kind, 7, 0), ~shadow_word(kind, 7, 0), 4'hF, SLVERR);
      read_expect(table_address(kind, 7, 0), 32'h0, 32'hFFFFFFFF, SLVERR);
    end
    set_run(1'b0);
    wait_idle();
    for (int kind = 0; kind < 3; kind++)
      read_expect(table_address(kind, 7, 0), shadow_word(kind, 7, 0), 32'hFFFFFFFF, OKAY);
  endtask

  // A map or constant access in use by the event the checker waits for. A
  // write carries the inverted word, and is undone at once if it was served.
  task automatic table_probe(input logic write, input int kind, output logic [1:0] response);
    int          first;
    int          roads;
    int          road;
    int          entry;
    int          half;
    int          number;
    logic [31:0] current;
    logic [31:0] data;
    number = playlist[(check_slot < playlist_length) ? check_slot : playlist_length - 1];
    first = road_start[number];
    roads = road_start[number + 1] - 1 - first;
    road = (roads > 0) ? int'(road_file[first + random_below(roads)][8:0]) : random_below(ENTRIES);
    if (kind == MAP_TABLE) begin
      entry = road;
      half = 0;
    end else begin
      entry = {map_file[road][30:25], 3'(random_below(7))};
      half = random_below(2);
    end
    current = shadow_word(kind, entry, half);
    if (write) begin
      axi_write(table_address(kind, entry, half), ~current, 4'hF, response);
      if (response === OKAY) write_expect(table_address(kind, entry, half), current, 4'hF, OKAY);
      else check(response === SLVERR, $sformatf("table write: response %0d", response));
    end else begin
      axi_read(table_address(kind, entry, half), data, response);
      if (response === OKAY) check(data === current, $sformatf("table read of %h: %h, expected %h",
                                                              table_address(kind, entry, half), data, current));
      else check(response === SLVERR && data === 32'h0, $sformatf("table read: response %0d data %h",
                                                                  response, data));
    end
  endtask

  // Accesses right before and in each cycle after the clearing of the run bit
  task automatic run_clear_sweep(input int rounds);
    logic [1:0]  response;
    logic [31:0] status;
    int          tries;
    int          refused;
    refused = 0;
    for (int round = 0; round < rounds && check_slot < playlist_length - 1; round++) begin
      wait_clk(20 + random_below(200));
      align_aclk();
      table_probe(round[0], round % 3, response);
      check(response === SLVERR, "table access served while running");
      set_run(1'b0);
      wait_aclk(round % 8);
      tries = 0;
      do begin
        table_probe((round + tries) % 2 == 1, (round + tries) % 3, response);
        if (response !== OKAY) refused++;
        tries++;
        if (tries > 2000) begin
          fail("table accesses refused long after the run bit was cleared");
          $finish;
        end
      end while (response !== OKAY);
      read_register(STATUS_ADDRESS, status);
      check(status[0] === 1'b1, "table access served without STATUS.idle");
      table_probe(1'b1, (round + 1) % 3, response);
      check(response === OKAY, "table access refused after one was served while idle");
      set_run(1'b1);
    end
    $display("run clear sweep: %0d accesses refused before idle", refused);
  endtask

  task automatic test_axi();
    logic [31:0] count;
    int          earlier;
    int          ends_before;

    // Registers, strobes, decode and slave errors
    load_case("random1");
    load_tables(1'b0);
    register_access();

    // Accesses around the clearing of the run bit while fits run
    set_stalls(0, 0);
    track_mode = TRACK_ALWAYS;
    load_case("random1");
    load_tables(1'b0);
    set_run(1'b1);
    begin_session(0);
    run_clear_sweep(16);
    finish_case(4000);

    // Run bit cleared mid-event, tables reloaded, the rest fitted with the second set
    prepare_case("run_reload");
    ends_before = check_ends;
    set_run(1'b1);
    begin_session(0);
    while (check_slot < 2) @(negedge clk);
    wait_clk(5 + random_below(60));
    align_aclk();
    set_run(1'b0);
    earlier = check_slot;
    wait_idle();
    wait_clk(64);
    align_aclk();
    read_register(EVENT_COUNT_ADDRESS, count);
    check(int'(count) == check_ends, $sformatf("EVENT_COUNT %0d after the run bit was cleared, %0d end words seen",
                                             count, check_ends));
    check(check_slot >= earlier && check_slot < playlist_length,
          $sformatf("run_reload: %0d events done at idle", check_slot));
    $display("run_reload: run bit cleared after event %0d, idle after event %0d", earlier, check_slot);
    load_tables(1'b1);
    second_tables_from = check_slot;
    realign_checker(check_slot, check_slot, 1'b0);
    wait_clk(2);
    set_run(1'b1);
    finish_case(4000);
    check(check_ends - ends_before == case_events, "run_reload: event count");
  endtask

  // ==========================================================================
  // Test: core reset
  // ==========================================================================

  task automatic counters_after_reset();
    read_expect(CONTROL_ADDRESS, 32'h0, 32'h1, OKAY);
    read_expect(FIT_COUNT_ADDRESS, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(TRACK_COUNT_ADDRESS, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(EVENT_COUNT_ADDRESS, 32'h0, 32'hFFFFFFFF, OKAY);
    read_expect(WINDOW_ADDRESS, window_depth, 32'hFFFFFFFF, OKAY);
  endtask

  task automatic test_core_reset();
    logic [31:0] value;
    logic [1:0]  response;
    int          offset;
    int          restart;
    int          resets;

    prepare_case("random2");
    set_stalls(10, 10);
    track_mode = TRACK_RANDOM;
    set_run(1'b1);
    begin_session(0);
    resets = 0;

    for (int round = 0; round < 32; round++) begin
      renew_traffic();

      // Mostly while the road list of an event is half sent
      if (round % 4 == 1) begin
        wait_clk(random_below(200));
      end else if (round % 4 != 3) begin
        while (!(stream_slot[5] < playlist_length && stream_position[5] > road_start[playlist[stream_slot[5]]] &&
                 stream_position[5] < road_start[playlist[stream_slot[5]] + 1] - 1) && check_slot < playlist_length - 1)
          @(negedge clk);
      end
      wait_clk(random_below(4));
      restart = check_slot;
      offset = round % 7 - 3;

      // An access that crosses the reset or starts in the first cycle after it
      fork
        begin
          align_aclk();
          if (offset < 0) wait_aclk(-offset);
          core_reset(4, 1'b0, restart);
        end
        begin
          align_aclk();
          if (offset > 0) wait_aclk(offset);
          case (round % 4)
            0: begin
              axi_write(CONTROL_ADDRESS, 32'h1, 4'hF, response);
              check(response === OKAY, "CONTROL write across a core reset refused");
            end
            1: read_expect(WINDOW_ADDRESS, window_depth, 32'hFFFFFFFF, OKAY);
            2: table_probe(1'b0, round % 3, response);
            default: read_register(FIT_COUNT_ADDRESS, value);
          endcase
        end
      join
      resets++;
      align_aclk();
      read_expect(WINDOW_ADDRESS, window_depth, 32'hFFFFFFFF, OKAY);

      // A CONTROL write that crossed the reset may have set the run bit again
      read_register(CONTROL_ADDRESS, value);
      if (!value[0]) begin
        read_expect(FIT_COUNT_ADDRESS, 32'h0, 32'hFFFFFFFF, OKAY);
        read_expect(EVENT_COUNT_ADDRESS, 32'h0, 32'hFFFFFFFF, OKAY);
      end
      set_run(1'b1);
      if (round % 4 == 3) wait_clk(random_below(300));
    end

    // A core reset in the first cycles after a core reset
    renew_traffic();
    core_reset(4, 1'b0, check_slot);
    wait_clk(1);
    core_reset(4, 1'b0, check_slot);
    counters_after_reset();
    set_run(1'b1);
    resets += 2;
    finish_case(4000);
    $display("core reset: %0d resets", resets);

    // A whole case after the resets
    set_stalls(0, 0);
    track_mode = TRACK_ALWAYS;
    run_case("triple", 4000);
  endtask

  // ==========================================================================
  // Test: AXI reset
  // ==========================================================================

  // A register or table access cut by a reset reset_at aclk edges after its
  // valids rose, then an access in the first cycle after the reset
  task automatic cut_access(input int reset_at, input int kind, input logic both, input logic running);
    logic [31:0] data;
    logic [1:0]  response;
    logic        lost;
    case (kind)
      0: axi_access(1'b0, WINDOW_ADDRESS, 32'h0, 4'h0, reset_at, both, response, data, lost);
      1: axi_access(1'b1, CONTROL_ADDRESS, 32'h1, 4'hF, reset_at, both, response, data, lost);
      2: axi_access(1'b1, STATUS_ADDRESS, 32'h2, 4'hF, reset_at, both, response, data, lost);
      3: axi_access(1'b0, table_address(MAP_TABLE, 5, 0), 32'h0, 4'h0, reset_at, both, response, data, lost);
      default: axi_access(1'b1, table_address(CONST_A_TABLE, 9, 1), 32'h0, 4'hF, reset_at, both, response, data,
                          lost);
    endcase
    if (!lost) begin
      case (kind)
        0: check(response === OKAY && data === window_depth, "WINDOW read before a reset");
        1, 2: check(response === OKAY, "register write before a reset");
        3: begin
          if (running) check(response === SLVERR && data === 0, "table read while running, before a reset");
          else check(response === OKAY && data === map_shadow[5], "table read before a reset");
        end
        default: check(response === SLVERR, "table write while running, before a reset");
      endcase
    end
    if (kind == 2) model_hit_parity_unknown = 1'b1;
    if (reset_at[0]) read_expect(WINDOW_ADDRESS, window_depth, 32'hFFFFFFFF, OKAY);
    else read_expect(CONTROL_ADDRESS, {31'b0, running}, 32'h1, OKAY);
  endtask

  // A table write cut by a reset leaves the old or the new word
  task automatic cut_table_write(input int reset_at, input int kind, input logic both);
    int          entry;
    int          half;
    logic [31:0] old;
    logic [31:0] data;
    logic [31:0] value;
    logic [31:0] other;
    logic [1:0]  response;
    logic        lost;
    entry = random_below(ENTRIES);
    half = (kind == MAP_TABLE) ? 0 : reset_at & 1;
    old = shadow_word(kind, entry, half);
    data = ~old ^ (32'h01010101 << (reset_at % 8));
    axi_access(1'b1, table_address(kind, entry, half), data, 4'hF, reset_at, both, response, value, lost);
    if (!lost) check(response === OKAY, "table write before a reset");

    // First cycle after the reset: a write elsewhere that must land whole
    other = {16'(random_below(65536)), 16'(random_below(65536))};
    write_expect(table_address(kind, (entry + 1) % ENTRIES, half), other, 4'hF, OKAY);
    store_shadow(kind, (entry + 1) % ENTRIES, half, other);

    axi_read(table_address(kind, entry, half), value, response);
    check(response === OKAY && (value === old || value === data),
          $sformatf("entry %h after a cut write: %h, old %h, new %h", table_address(kind, entry, half), value, old,
                    data));
    if (!lost) check(value === data, "acknowledged table write lost");
    store_shadow(kind, entry, half, value);
    read_expect(table_address(kind, (entry + 1) % ENTRIES, half), other, 32'hFFFFFFFF, OKAY);
    read_expect(table_address(kind, (entry + 2) % ENTRIES, half), shadow_word(kind, (entry + 2) % ENTRIES, half),
                32'hFFFFFFFF, OKAY);
  endtask

  task automatic test_axi_reset();
    logic [1:0] response;
    prepare_case("random2");
    axi_write(CONTROL_ADDRESS, 32'h0, 4'hF, response);
    check(response === OKAY, "CONTROL write refused");
    $display("AXI write without stalls: accepted at aclk edge %0d, response at edge %0d, resets cut edges 1 to 14",
             axi_accept_edge, axi_response_edge);
    set_stalls(10, 10);
    track_mode = TRACK_RANDOM;
    set_run(1'b1);
    begin_session(0);

    // Mid-traffic, in every aclk cycle from the valids to the acknowledge fall
    for (int reset_at = 1; reset_at <= 14; reset_at++) begin
      for (int kind = 0; kind < 5; kind++) begin
        renew_traffic();
        wait_aclk(random_below(20));
        cut_access(reset_at, kind, 1'b0, 1'b1);
      end
    end
    finish_case(4000);

    // Idle, with table writes and reads cut in each cycle
    set_run(1'b0);
    wait_idle();
    for (int reset_at = 1; reset_at <= 14; reset_at++) begin
      cut_table_write(reset_at, reset_at % 3, 1'b0);
      cut_access(reset_at, 3 * (reset_at % 2), 1'b0, 1'b0);
    end
    check_counters("after the AXI resets");
    read_back_samples(30);
  endtask

  // ==========================================================================
  // Test: both resets
  // ==========================================================================

  task automatic test_both_resets();
    axi_stall_percent = 20;
    set_stalls(20, 20);
    track_mode = TRACK_RANDOM;
    prepare_case("random1");
    set_run(1'b1);
    begin_session(0);

    // From the state left by random traffic
    wait_clk(1500 + random_below(500));
    core_reset(4, 1'b1, check_slot);
    read_expect(WINDOW_ADDRESS, window_depth, 32'hFFFFFFFF, OKAY);
    counters_after_reset();
    set_run(1'b1);
    finish_case(4000);

    // In each cycle of a transfer
    axi_stall_percent = 0;
    set_run(1'b0);
    wait_idle();
    for (int reset_at = 1; reset_at <= 14; reset_at++) begin
      if (reset_at % 4 == 3) cut_access(reset_at, 0, 1'b1, 1'b0);
      else cut_table_write(reset_at, reset_at % 3, 1'b1);
      clear_model();
      realign_checker(playlist_length, EVENTS, 1'b1);
      wait_clk(2);
      registers_after_reset();
    end
    read_back_samples(30);

    // A whole case afterwards
    set_stalls(0, 0);
    track_mode = TRACK_ALWAYS;
    run_case("random2", 4000);

    // Test mode: both resets act without the synchronizer delay, and the
    // block runs as before once they end
    test_mode = 1'b1;
    wait_clk(4);
    core_reset(4, 1'b1, playlist_length);
    read_expect(WINDOW_ADDRESS, window_depth, 32'hFFFFFFFF, OKAY);
    registers_after_reset();
    run_case("triple", 4000);
    test_mode = 1'b0;
    wait_clk(4);
  endtask

  // ==========================================================================
  // Test: half ownership
  // ==========================================================================
  // Event orders and port timing of the protocol model's counterexamples,
  // played from the events of one case.

  // The drivers stop first, because they follow the playlist as it grows
  task automatic play_clear();
    stream_go = 1'b0;
    playlist_length = 0;
  endtask

  task automatic play_add(input int source);
    playlist[playlist_length] = source;
    playlist_length++;
  endtask

  // The hit streams hold back the third event of each triple until the end
  // word of its first event has left, while the roads run ahead
  task automatic play_triples(input int triples);
    for (int triple = 0; triple < triples; triple++) begin
      for (int layer = 0; layer < 5; layer++) stream_slot_limit[layer] = 3 * triple + 2;
      while (check_slot <= 3 * triple) @(negedge clk);
      wait_clk(30);
      for (int layer = 0; layer < 5; layer++) stream_slot_limit[layer] = 3 * triple + 5;
    end
  endtask

  task automatic test_protocol();
    int busy [5];
    int empty_events [3];
    int screened_events [5];
    int third_events [5];
    int filled_events [5];

    // Roads ahead of slow hits from the first cycle after a core reset, with
    // events that have no roads at all
    prepare_case("random1");
    set_stalls(85, 0);
    track_mode = TRACK_ALWAYS;
    core_reset(4, 1'b0, 0);
    set_run(1'b1);
    finish_case(6000);

    // Events of random1: many fits, empty on every layer, roads that are all
    // screened out, another with fits, hits on every layer
    busy = '{2, 4, 7, 22, 10};
    empty_events = '{12, 13, 19};
    screened_events = '{14, 16, 17, 8, 21};
    third_events = '{23, 9, 15, 2, 4};
    filled_events = '{1, 9, 23, 0, 5};

    // A busy event, then one or two events with only end words, then hits
    // at once or 1 to 3 cycles after the last end word
    for (int pass = 0; pass < 4; pass++) begin
      play_clear();
      for (int group = 0; group < 5; group++) begin
        play_add(busy[group]);
        play_add(empty_events[group % 3]);
        play_add(filled_events[group]);
        play_add(busy[(group + 2) % 5]);
        play_add(empty_events[(group + 1) % 3]);
        play_add(empty_events[(group + 2) % 3]);
        play_add(filled_events[(group + 3) % 5]);
      end
      stream_end_gap = pass % 3;
      set_stalls(0, (pass == 3) ? 60 : 0);
      track_mode = (pass == 0) ? TRACK_LONG : TRACK_RANDOM;
      set_run(1'b1);
      begin_session(0);
      finish_case(6000);
    end
    stream_end_gap = 0;

    // Both halves closed early, then the roads of the third event screened_events
    // while the first is fitted, its hits sent slowly after that
    play_clear();
    for (int triple = 0; triple < 8; triple++) begin
      play_add(busy[triple % 5]);
      play_add((triple % 2) ? empty_events[triple % 3] : screened_events[triple % 5]);
      play_add(third_events[triple % 5]);
    end
    set_stalls(60, 0);
    track_mode = TRACK_RANDOM;
    for (int layer = 0; layer < 5; layer++) stream_slot_limit[layer] = 2;
    set_run(1'b1);
    begin_session(0);
    play_triples(8);
    for (int layer = 0; layer < 5; layer++) stream_slot_limit[layer] = EVENTS;
    finish_case(6000);
  endtask

  // ==========================================================================
  // Main
  // ==========================================================================

  string test_name;
  int    seed;
  int    depth;

  initial begin : watchdog
    longint limit;
    if (!$value$plusargs("watchdog_cycles=%d", limit)) limit = 3000000;
    wait (cycle >= limit);
    fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, limit));
    $finish;
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("depth=%d", depth)) depth = 0;
    main_random = 32'h9E3779B9 ^ (seed * 32'h01000193);
    if (main_random == 0) main_random = 1;
    for (int stream = 0; stream < 6; stream++) begin
      stream_random[stream] = xorshift(main_random + 32'(stream + 1) * 32'h85EBCA6B);
      stream_position[stream] = 0;
      stream_slot[stream] = 0;
      stream_slot_limit[stream] = EVENTS;
      stream_gap[stream] = 0;
      stream_eager[stream] = 1'b0;
      flip_index[stream] = -1;
    end
    track_random = xorshift(main_random ^ 32'hC2B2AE35);
    failures = 0;
    checks = 0;
    stream_hold = 1'b0;
    stream_go = 1'b0;
    set_stalls(0, 0);
    stream_end_gap = 0;
    playlist_length = 0;
    session_first = 0;
    session_base = 0;
    second_tables_from = EVENTS;
    track_mode = TRACK_ALWAYS;
    track_hold_cycles = 0;
    track_go = 1'b0;
    check_go = 1'b0;
    check_slot = 0;
    check_index = 0;
    check_switch_slot = EVENTS;
    check_tracks = 0;
    check_ends = 0;
    check_last_cycle = 0;
    check_stalled = 1'b0;
    realign_serial = 0;
    realign_applied = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_last_low = 0;
    core_fall_edges = 1000;
    axi_low_edges = 0;
    axi_high_edges = 0;
    axi_last_low = 0;
    reset_checked = 1'b0;
    axi_stall_percent = 0;
    axi_busy = 1'b0;
    shadow_known = 1'b0;
    background_stop = 1'b0;
    for (int layer = 0; layer < 5; layer++) begin
      hit_valid[layer] = 1'b0;
      hit_word[layer] = '0;
    end
    road_valid = 1'b0;
    road_id = '0;
    road_end = 1'b0;
    track_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clear_model();

    // Both resets from the start, each at its minimum length
    rst_n = 1'b0;
    aresetn = 1'b0;
    wait_clk(4);
    rst_n = 1'b1;
    wait_clk(4);
    aresetn = 1'b1;
    track_go = 1'b1;
    check_go = 1'b1;
    read_register(WINDOW_ADDRESS, window_depth);
    reset_checked = 1'b1;
    $display("test %s, seed %0d, WINDOW_DEPTH %0d, clk period %0.3f ns", test_name, seed, window_depth, period_ns);
    if (depth != 0 && depth != window_depth) fail($sformatf("+depth=%0d but WINDOW reads %0d", depth, window_depth));
    if (window_depth != 8 && window_depth != 16) begin
      fail($sformatf("no expected words for WINDOW_DEPTH %0d", window_depth));
      $finish;
    end

    case (test_name)
      "workload":     test_workload();
      "random":       test_random(seed);
      "stall_end":    test_stall_end();
      "directed":     test_directed();
      "axi":          test_axi();
      "core_reset":   test_core_reset();
      "axi_reset":    test_axi_reset();
      "both_resets":  test_both_resets();
      "protocol":     test_protocol();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    wait_clk(20);
    $display("test %s: %0d checks, %0d failures, %0d cycles", test_name, checks, failures, cycle);
    if (failures == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d failures", failures);
    $finish;
  end

endmodule
