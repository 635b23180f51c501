// ============================================================================
// scan_shift_tb.sv  Shift test of the eight scan chains
// ============================================================================

module scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real SHIFT_PERIOD = 40.0;
  localparam int  CHAINS       = 8;
  localparam int  EXTRA_SHIFTS = 64;

  logic              clock = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // --------------------------------------------------------------------------
  // Design in shift mode
  // --------------------------------------------------------------------------

  // Both clocks run at the shift period with the same phase. The resets stay
  // high, since test mode takes the pins straight to the registers.
  zaratite dut (
    .clk         (clock),
    .rst_n       (1'b1),
    .aclk        (clock),
    .aresetn     (1'b1),
    .test_mode   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .hit0_valid  (1'b0),
    .hit0_ready  (),
    .hit0_word   (23'd0),
    .hit1_valid  (1'b0),
    .hit1_ready  (),
    .hit1_word   (23'd0),
    .hit2_valid  (1'b0),
    .hit2_ready  (),
    .hit2_word   (23'd0),
    .hit3_valid  (1'b0),
    .hit3_ready  (),
    .hit3_word   (23'd0),
    .hit4_valid  (1'b0),
    .hit4_ready  (),
    .hit4_word   (23'd0),
    .road_valid  (1'b0),
    .road_ready  (),
    .road_id     (9'd0),
    .road_end    (1'b0),
    .track_valid (),
    .track_ready (1'b0),
    .track_data  (),
    .axi_awvalid (1'b0),
    .axi_awready (),
    .axi_awaddr  (16'd0),
    .axi_wvalid  (1'b0),
    .axi_wready  (),
    .axi_wdata   (32'd0),
    .axi_wstrb   (4'd0),
    .axi_bvalid  (),
    .axi_bready  (1'b0),
    .axi_bresp   (),
    .axi_arvalid (1'b0),
    .axi_arready (),
    .axi_araddr  (16'd0),
    .axi_rvalid  (),
    .axi_rready  (1'b0),
    .axi_rdata   (),
    .axi_rresp   ()
  );

  always #(SHIFT_PERIOD / 2) clock = ~clock;

  // --------------------------------------------------------------------------
  // Chain lengths
  // --------------------------------------------------------------------------

  int length [CHAINS];
  int longest = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain]) || length[chain] < 1) begin
        $fatal(1, "no length given for chain %0d", chain);
      end
      if (length[chain] > longest) longest = length[chain];
    end
  end

  // --------------------------------------------------------------------------
  // Shift and compare
  // --------------------------------------------------------------------------

  // The bit driven before rising edge n leaves chain k after edge
  // n + length[k] - 1, and is compared at the falling edge that follows.
  logic sent [CHAINS][$];
  int   compared   [CHAINS];
  int   mismatches [CHAINS];
  int   failed_chains = 0;

  initial begin
    int seed;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    #1;

    for (int edge_count = 1; edge_count <= longest + EXTRA_SHIFTS; edge_count++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = 1'($urandom);
        sent[chain].push_back(scan_in[chain]);
      end
      @(posedge clock);
      @(negedge clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        index = edge_count - length[chain];
        if (index < 0) continue;
        compared[chain]++;
        if (scan_out[chain] !== sent[chain][index]) begin
          if (mismatches[chain] < 4) begin
            $display("chain %0d: bit %0d left as %b, sent %b", chain, index, scan_out[chain], sent[chain][index]);
          end
          mismatches[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d  length %5d  bits compared %5d  mismatches %5d", chain, length[chain],
               compared[chain], mismatches[chain]);
      if (mismatches[chain] != 0) failed_chains++;
    end
    if (failed_chains != 0) begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains broken", failed_chains, CHAINS);
      $error("broken scan chains");
    end else begin
      $display("SCAN SHIFT PASS: %0d chains", CHAINS);
    end
    $finish;
  end

endmodule
