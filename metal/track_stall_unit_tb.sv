// ============================================================================
// track_stall_unit_tb.sv  Cycle-exact test of STATUS bit 4 in the register unit
// ============================================================================

// The block's bench reaches the register unit through the AXI4-Lite slave
// and its crossing, so it places a write's clear against a stall by the
// response timing that it measures. This bench drives config_registers of
// release 1.4 directly, cycle by cycle, so the clear and the set meet at a
// clk edge that it chooses. It checks the rules of the interface
// specification, sections 5 to 7: bit 4 is set at each edge with a stall,
// held, kept by a write of 0 or a write without strobe bit 0, cleared by a
// write of 1 to bit 4 with strobe bit 0 and by no other bit, cleared by the
// core reset, and kept set where a set and a clear meet in one cycle. Bit 3,
// set by a dropped hit at the same edges, gives the same outcome wherever
// both bits are written alike. Inputs change at the falling edge; the bench
// ends with "UNIT PASS" and the number of checks, or with "UNIT FAIL" at the
// first mismatch.
module track_stall_unit_tb;

  localparam logic [15:0] STATUS_ADDRESS = 16'h0004;

  logic        clk = 1'b0;
  logic        reset_n = 1'b0;
  logic        request = 1'b0;
  logic        request_write = 1'b0;
  logic [15:0] request_address = '0;
  logic [31:0] request_data = '0;
  logic [3:0]  request_strobe = '0;
  logic        acknowledge;
  logic [1:0]  response;
  logic [31:0] response_data;
  logic        track_stalled = 1'b0;
  logic [4:0]  hit_dropped = '0;
  int          checks = 0;

  always #5 clk = ~clk;

  config_registers dut (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_enable       (1'b0),
    .request           (request),
    .request_write     (request_write),
    .request_address   (request_address),
    .request_data      (request_data),
    .request_strobe    (request_strobe),
    .acknowledge       (acknowledge),
    .response          (response),
    .response_data     (response_data),
    .run               (),
    .idle              (1'b0),
    .hit_parity_error  (5'd0),
    .road_parity_error (1'b0),
    .hit_dropped       (hit_dropped),
    .fit_issued        (1'b0),
    .track_sent        (1'b0),
    .event_sent        (1'b0),
    .track_stalled     (track_stalled),
    .table_active      (),
    .table_enable      (),
    .table_write       (),
    .table_target      (),
    .table_address     (),
    .table_write_data  (),
    .table_write_mask  (),
    .map_read_data     (32'd0),
    .const_a_read_data (64'd0),
    .const_b_read_data (64'd0)
  );

  task automatic fail(input string what);
    $display("UNIT FAIL %s", what);
    $fatal(1, "UNIT FAIL");
  endtask

  task automatic cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic core_reset();
    @(negedge clk);
    reset_n = 1'b0;
    cycles(2);
    reset_n = 1'b1;
    cycles(2);
  endtask

  // One STATUS read; the unit samples the register at the edge that takes
  // the request, which is the edge after this call's first falling edge.
  task automatic read_status(output logic [31:0] value);
    request = 1'b1;
    request_write = 1'b0;
    request_address = STATUS_ADDRESS;
    do @(negedge clk); while (!acknowledge);
    if (response != 2'b00) fail($sformatf("STATUS read response %b", response));
    value = response_data;
    request = 1'b0;
    do @(negedge clk); while (acknowledge);
    cycles(1);
  endtask

  task automatic expect_bits(input string what, input logic bit4, input logic bit3);
    logic [31:0] value;
    read_status(value);
    checks++;
    if (value[4] !== bit4 || value[3] !== bit3)
      fail($sformatf("%s: STATUS %08h, bit 4 %b and bit 3 %b expected", what, value, bit4, bit3));
  endtask

  // Drives, from the falling edge before edge 1, a STATUS write at edge
  // `write_edge` (data, strobe) and a stall and a dropped hit at edge
  // `set_edge` (none where it is 0), for `length` edges.
  task automatic drive(input int write_edge, input logic [31:0] data, input logic [3:0] strobe,
                       input int set_edge, input int length);
    for (int edge_index = 1; edge_index <= length; edge_index++) begin
      request        = (edge_index == write_edge);
      request_write  = (edge_index == write_edge);
      request_address = STATUS_ADDRESS;
      request_data   = data;
      request_strobe = strobe;
      track_stalled  = (edge_index == set_edge);
      hit_dropped    = {4'd0, edge_index == set_edge};
      @(negedge clk);
    end
    request = 1'b0;
    request_write = 1'b0;
    track_stalled = 1'b0;
    hit_dropped = '0;
    cycles(2);
  endtask

  initial begin
    core_reset();
    expect_bits("after the core reset", 1'b0, 1'b0);

    // Set by one stalled edge, and held
    drive(0, '0, '0, 2, 4);
    expect_bits("after one stalled edge", 1'b1, 1'b1);
    cycles(20);
    expect_bits("held for 20 cycles", 1'b1, 1'b1);

    // A write of 0, and a write of 1 without strobe bit 0, keep it
    drive(2, 32'h0000_0000, 4'b1111, 0, 4);
    expect_bits("after a write of 0", 1'b1, 1'b1);
    drive(2, 32'h0000_001E, 4'b1110, 0, 4);
    expect_bits("after a write of 1 without strobe bit 0", 1'b1, 1'b1);

    // A write of 1 with strobe bit 0 clears it, and only the bits written 1:
    // bit 3 alone, then bit 4 alone, then bit 4 alone with bit 3 set
    drive(2, 32'h0000_0008, 4'b0001, 0, 4);
    expect_bits("after a write of 1 to bit 3 alone", 1'b1, 1'b0);
    drive(2, 32'h0000_0010, 4'b0001, 0, 4);
    expect_bits("after a write of 1 to bit 4 alone", 1'b0, 1'b0);
    drive(0, '0, '0, 2, 3);
    drive(2, 32'h0000_0010, 4'b0001, 0, 4);
    expect_bits("after a write of 1 to bit 4 with bit 3 set", 1'b0, 1'b1);
    drive(2, 32'h0000_001E, 4'b0001, 0, 4);
    expect_bits("after a write of 1 to bits 4 to 1", 1'b0, 1'b0);

    // A set at each edge from two before to two after the clear: set before
    // the clear is cleared, set at or after it stays
    for (int offset = -2; offset <= 2; offset++) begin
      drive(0, '0, '0, 2, 3);
      expect_bits($sformatf("set before the offset %0d case", offset), 1'b1, 1'b1);
      drive(4, 32'h0000_001E, 4'b0001, 4 + offset, 8);
      expect_bits($sformatf("set %0d edges from the clear", offset), offset >= 0, offset >= 0);
    end

    // A clear when the bit is already clear, meeting a set in one cycle
    drive(4, 32'h0000_001E, 4'b0001, 0, 6);
    expect_bits("cleared before the meeting", 1'b0, 1'b0);
    drive(4, 32'h0000_001E, 4'b0001, 4, 6);
    expect_bits("set and clear in one cycle from clear", 1'b1, 1'b1);

    // The core reset clears it
    core_reset();
    expect_bits("after the second core reset", 1'b0, 1'b0);

    $display("UNIT PASS %0d checks", checks);
    $finish;
  end

  initial begin
    #100000;
    fail("time-out");
  end

endmodule
