// ============================================================================
// reset_xcheck.sv  Unknown control outputs of a netlist after reset
// ============================================================================

module reset_xcheck;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real CLK_PERIOD   = 8.317;
  localparam int  RESET_CYCLES = 4;
  localparam int  CHECK_CYCLES = 64;

  logic        clk = 1'b0;
  logic        aclk = 1'b0;
  logic        rst_n = 1'b0;
  logic        aresetn = 1'b0;
  logic [7:0]  scan_out;
  logic [4:0]  hit_ready;
  logic        road_ready;
  logic        track_valid;
  logic [63:0] track_data;
  logic        axi_awready;
  logic        axi_wready;
  logic        axi_bvalid;
  logic [1:0]  axi_bresp;
  logic        axi_arready;
  logic        axi_rvalid;
  logic [31:0] axi_rdata;
  logic [1:0]  axi_rresp;

  // --------------------------------------------------------------------------
  // Design, every input idle
  // --------------------------------------------------------------------------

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
    .track_ready (1'b0),
    .track_data  (track_data),
    .axi_awvalid (1'b0),
    .axi_awready (axi_awready),
    .axi_awaddr  (16'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (axi_wready),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (1'b0),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (1'b0),
    .axi_arready (axi_arready),
    .axi_araddr  (16'd0),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (1'b0),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp)
  );

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // aclk turns on every rising clk edge, so both rise together at t = 0
  always begin
    #(CLK_PERIOD / 2);
    clk = 1'b1;
    aclk = ~aclk;
    #(CLK_PERIOD / 2);
    clk = 1'b0;
  end

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  int unknown_samples = 0;
  int unknown_count [string];

  task automatic check(input string name, input logic value);
    if ($isunknown(value)) begin
      if (!unknown_count.exists(name)) begin
        unknown_count[name] = 0;
        $display("%10.3f ns  %s is unknown", $realtime, name);
      end
      unknown_count[name]++;
      unknown_samples++;
    end
  endtask

  task automatic check_controls();
    for (int layer = 0; layer < 5; layer++) check($sformatf("hit%0d_ready", layer), hit_ready[layer]);
    check("road_ready", road_ready);
    check("track_valid", track_valid);
    check("axi_awready", axi_awready);
    check("axi_wready", axi_wready);
    check("axi_bvalid", axi_bvalid);
    check("axi_arready", axi_arready);
    check("axi_rvalid", axi_rvalid);
    for (int chain = 0; chain < 8; chain++) check($sformatf("scan_out[%0d]", chain), scan_out[chain]);
  endtask

  // --------------------------------------------------------------------------
  // Both resets at their minimum length, then idle
  // --------------------------------------------------------------------------

  // The design starts from unknown state. Each reset is held low for its
  // minimum of four cycles of its own clock, and the outputs are sampled at
  // every falling clk edge once both pins are high again.
  initial begin
    fork
      begin
        repeat (RESET_CYCLES) @(posedge clk);
        rst_n <= 1'b1;
      end
      begin
        repeat (RESET_CYCLES) @(posedge aclk);
        aresetn <= 1'b1;
      end
    join

    repeat (CHECK_CYCLES) begin
      @(negedge clk);
      check_controls();
    end

    foreach (unknown_count[name]) begin
      $display("%-14s unknown in %0d of %0d samples", name, unknown_count[name], CHECK_CYCLES);
    end
    if (unknown_samples != 0) begin
      $display("RESET XCHECK FAIL: %0d control outputs unknown after reset", unknown_count.num());
      $error("unknown control outputs after reset");
    end else begin
      $display("RESET XCHECK PASS: every control output known for %0d cycles after reset", CHECK_CYCLES);
    end
    $finish;
  end

endmodule
