// ============================================================================
// port_trace.sv  Trace of the block's ports in every clk cycle
// ============================================================================

module port_trace (
  input logic        clk,
  input logic        aclk,
  input logic        rst_n,
  input logic        aresetn,
  input logic        test_mode,
  input logic        scan_en,
  input logic [7:0]  scan_in,
  input logic [7:0]  scan_out,
  input logic        hit0_valid,
  input logic        hit0_ready,
  input logic [22:0] hit0_word,
  input logic        hit1_valid,
  input logic        hit1_ready,
  input logic [22:0] hit1_word,
  input logic        hit2_valid,
  input logic        hit2_ready,
  input logic [22:0] hit2_word,
  input logic        hit3_valid,
  input logic        hit3_ready,
  input logic [22:0] hit3_word,
  input logic        hit4_valid,
  input logic        hit4_ready,
  input logic [22:0] hit4_word,
  input logic        road_valid,
  input logic        road_ready,
  input logic [8:0]  road_id,
  input logic        road_end,
  input logic        track_valid,
  input logic        track_ready,
  input logic [63:0] track_data,
  input logic        axi_awvalid,
  input logic        axi_awready,
  input logic [15:0] axi_awaddr,
  input logic        axi_wvalid,
  input logic        axi_wready,
  input logic [31:0] axi_wdata,
  input logic [3:0]  axi_wstrb,
  input logic        axi_bvalid,
  input logic        axi_bready,
  input logic [1:0]  axi_bresp,
  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic [15:0] axi_araddr,
  input logic        axi_rvalid,
  input logic        axi_rready,
  input logic [31:0] axi_rdata,
  input logic [1:0]  axi_rresp
);

  // --------------------------------------------------------------------------
  // Fields
  // --------------------------------------------------------------------------

  // Outputs first, then the inputs that the comparison also holds equal. The
  // aclk level is sampled with them, so the comparison knows which clk edges
  // are aclk edges.
  localparam string HEADER = {
    "# cycle",
    " out:scan_out:8",
    " out:hit0_ready:1 out:hit1_ready:1 out:hit2_ready:1 out:hit3_ready:1 out:hit4_ready:1",
    " out:road_ready:1 out:track_valid:1 out:track_data:64",
    " out:axi_awready:1 out:axi_wready:1 out:axi_bvalid:1 out:axi_bresp:2",
    " out:axi_arready:1 out:axi_rvalid:1 out:axi_rdata:32 out:axi_rresp:2",
    " in:aclk:1 in:rst_n:1 in:aresetn:1 in:test_mode:1 in:scan_en:1 in:scan_in:8",
    " in:hit0_valid:1 in:hit0_word:23 in:hit1_valid:1 in:hit1_word:23 in:hit2_valid:1 in:hit2_word:23",
    " in:hit3_valid:1 in:hit3_word:23 in:hit4_valid:1 in:hit4_word:23",
    " in:road_valid:1 in:road_id:9 in:road_end:1 in:track_ready:1",
    " in:axi_awvalid:1 in:axi_awaddr:16 in:axi_wvalid:1 in:axi_wdata:32 in:axi_wstrb:4 in:axi_bready:1",
    " in:axi_arvalid:1 in:axi_araddr:16 in:axi_rready:1"
  };

  // --------------------------------------------------------------------------
  // Sampling
  // --------------------------------------------------------------------------

  // Each cycle is sampled halfway between the falling and the next rising clk
  // edge. The outputs have settled after the rising edge, and the bench has
  // already driven the inputs that the next rising edge takes, so no sample
  // meets an edge.
  string  trace_name;
  int     trace_file;
  int     cycle;
  real    period_ns;
  real    delay_ns;

  initial begin
    trace_file = 0;
    cycle = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.317;
    delay_ns = period_ns / 4.0;
    if ($value$plusargs("port_trace=%s", trace_name)) begin
      trace_file = $fopen(trace_name, "w");
      if (trace_file == 0) $fatal(1, "port_trace: cannot open %s", trace_name);
      $fdisplay(trace_file, "%s", HEADER);
    end
  end

  always @(negedge clk) begin
    if (trace_file != 0) begin
      #(delay_ns);
      cycle++;
      $fwrite(trace_file, "%0d %h", cycle, scan_out);
      $fwrite(trace_file, " %h %h %h %h %h", hit0_ready, hit1_ready, hit2_ready, hit3_ready, hit4_ready);
      $fwrite(trace_file, " %h %h %h", road_ready, track_valid, track_data);
      $fwrite(trace_file, " %h %h %h %h", axi_awready, axi_wready, axi_bvalid, axi_bresp);
      $fwrite(trace_file, " %h %h %h %h", axi_arready, axi_rvalid, axi_rdata, axi_rresp);
      $fwrite(trace_file, " %h %h %h %h %h %h", aclk, rst_n, aresetn, test_mode, scan_en, scan_in);
      $fwrite(trace_file, " %h %h %h %h %h %h", hit0_valid, hit0_word, hit1_valid, hit1_word, hit2_valid, hit2_word);
      $fwrite(trace_file, " %h %h %h %h", hit3_valid, hit3_word, hit4_valid, hit4_word);
      $fwrite(trace_file, " %h %h %h %h", road_valid, road_id, road_end, track_ready);
      $fwrite(trace_file, " %h %h %h %h %h %h", axi_awvalid, axi_awaddr, axi_wvalid, axi_wdata, axi_wstrb, axi_bready);
      $fwrite(trace_file, " %h %h %h\n", axi_arvalid, axi_araddr, axi_rready);
    end
  end

  final begin
    if (trace_file != 0) $fclose(trace_file);
  end

endmodule

bind zaratite port_trace port_trace_unit (.*);
