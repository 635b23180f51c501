diff -ruN a/tb/zaratite_tb.sv b/tb/zaratite_tb.sv
--- a/tb/zaratite_tb.sv
+++ b/tb/zaratite_tb.sv
@@ -21,6 +21,8 @@
   localparam logic [15:0] TRACK_COUNT_ADDRESS  = 16'h0010;
   localparam logic [15:0] EVENT_COUNT_ADDRESS  = 16'h0014;
   localparam logic [15:0] WINDOW_ADDRESS       = 16'h0018;
+  localparam logic [15:0] IDENTITY_ADDRESS     = 16'h001C;
+  localparam logic [15:0] UNMAPPED_ADDRESS     = 16'h0020;
   localparam logic [15:0] MAP_BASE             = 16'h1000;
   localparam logic [15:0] CONST_A_BASE         = 16'h2000;
   localparam logic [15:0] CONST_B_BASE         = 16'h3000;
@@ -29,6 +31,9 @@
   localparam logic [1:0] SLVERR = 2'd2;
   localparam logic [1:0] DECERR = 2'd3;
 
+  // Block code 0x5A53, variant 0x00, revision 0x11
+  localparam logic [31:0] IDENTITY_VALUE = 32'h5A530011;
+
   localparam int MAP_TABLE     = 0;
   localparam int CONST_A_TABLE = 1;
   localparam int CONST_B_TABLE = 2;
@@ -1569,6 +1574,10 @@
   task automatic test_directed();
     logic [31:0] value;
 
+    // IDENTITY from reset, written while idle
+    identity_access();
+    registers_after_reset();
+
     // Repeated road in events N and N + 2 with the flush stalled
     set_stalls(0, 0);
     track_mode = TRACK_FLUSH;
@@ -1595,6 +1604,7 @@
     end
     set_run(1'b1);
     begin_session(0);
+    read_expect(IDENTITY_ADDRESS, IDENTITY_VALUE, 32'hFFFFFFFF, OKAY);
     finish_case(4000);
     check(model_road_parity && model_hit_parity, "ties: parity errors were not planted");
     clear_errors();
@@ -1619,6 +1629,11 @@
     track_mode = TRACK_RANDOM;
     run_case("overflow", 4000);
     check(model_overflow && model_hit_parity, "overflow: case has no drop or parity error");
+
+    // IDENTITY written with the run bit and error bits set
+    identity_access();
+    check_counters("overflow, IDENTITY written");
+
     write_expect(STATUS_ADDRESS, 32'hE, 4'h0, OKAY);
     check_status("overflow, STATUS written with no strobe");
     write_expect(STATUS_ADDRESS, 32'h8, 4'hF, OKAY);
@@ -1643,10 +1658,93 @@
     read_expect(TRACK_COUNT_ADDRESS, 32'h0, 32'hFFFFFFFF, OKAY);
     read_expect(EVENT_COUNT_ADDRESS, 32'h0, 32'hFFFFFFFF, OKAY);
     read_expect(WINDOW_ADDRESS, window_depth, 32'hFFFFFFFF, OKAY);
+    read_expect(IDENTITY_ADDRESS, IDENTITY_VALUE, 32'hFFFFFFFF, OKAY);
+  endtask
+
+  // A write and a read of one address presented on the same aclk edge. The
+  // write must be accepted at an earlier edge than the read, and the read
+  // must return the expected data.
+  task automatic write_read_together(input logic [15:0] address, input logic [31:0] data,
+                                     input logic [31:0] expected);
+    int          edges;
+    int          write_edge;
+    int          read_edge;
+    logic        write_answered;
+    logic        read_answered;
+    logic [1:0]  write_response;
+    logic [1:0]  read_response;
+    logic [31:0] read_data;
+
+    wait (!axi_busy);
+    align_aclk();
+    axi_busy = 1'b1;
+    axi_awaddr = address;
+    axi_wdata = data;
+    axi_wstrb = 4'hF;
+    axi_araddr = address;
+    axi_awvalid = 1'b1;
+    axi_wvalid = 1'b1;
+    axi_arvalid = 1'b1;
+    axi_bready = 1'b1;
+    axi_rready = 1'b1;
+    edges = 0;
+    write_edge = -1;
+    read_edge = -1;
+    write_answered = 1'b0;
+    read_answered = 1'b0;
+    while (!(write_answered && read_answered) && edges < 400) begin
+      if (axi_awvalid && axi_awready === 1'b1 && axi_wready === 1'b1) write_edge = edges;
+      if (axi_arvalid && axi_arready === 1'b1) read_edge = edges;
+      if (axi_bvalid === 1'b1 && !write_answered) begin
+        write_response = axi_bresp;
+        write_answered = 1'b1;
+      end
+      if (axi_rvalid === 1'b1 && !read_answered) begin
+        read_response = axi_rresp;
+        read_data = axi_rdata;
+        read_answered = 1'b1;
+      end
+      wait_aclk(1);
+      edges++;
+      if (write_edge >= 0) begin
+        axi_awvalid = 1'b0;
+        axi_wvalid = 1'b0;
+      end
+      if (read_edge >= 0) axi_arvalid = 1'b0;
+    end
+    axi_awvalid = 1'b0;
+    axi_wvalid = 1'b0;
+    axi_arvalid = 1'b0;
+    axi_bready = 1'b0;
+    axi_rready = 1'b0;
+    axi_busy = 1'b0;
+
+    check(write_answered && read_answered, $sformatf("write and read of %h together: no response", address));
+    check(write_edge >= 0 && read_edge > write_edge,
+          $sformatf("write and read of %h together: write accepted at edge %0d, read at %0d",
+                    address, write_edge, read_edge));
+    check(write_response === OKAY, $sformatf("write and read of %h together: write response %0d",
+                                             address, write_response));
+    check(read_response === OKAY && read_data === expected,
+          $sformatf("write and read of %h together: read %h response %0d, expected %h",
+                    address, read_data, read_response, expected));
+  endtask
+
+  // IDENTITY between its two neighbours, before and after a write to it
+  task automatic identity_access();
+    read_expect(WINDOW_ADDRESS, window_depth, 32'hFFFFFFFF, OKAY);
+    read_expect(UNMAPPED_ADDRESS, 32'h0, 32'hFFFFFFFF, DECERR);
+    read_expect(IDENTITY_ADDRESS, IDENTITY_VALUE, 32'hFFFFFFFF, OKAY);
+    write_expect(IDENTITY_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
+    read_expect(IDENTITY_ADDRESS, IDENTITY_VALUE, 32'hFFFFFFFF, OKAY);
+    read_expect(WINDOW_ADDRESS, window_depth, 32'hFFFFFFFF, OKAY);
+    read_expect(UNMAPPED_ADDRESS, 32'h0, 32'hFFFFFFFF, DECERR);
+    write_read_together(IDENTITY_ADDRESS, 32'hFFFFFFFF, IDENTITY_VALUE);
+    read_expect(IDENTITY_ADDRESS, IDENTITY_VALUE, 32'hFFFFFFFF, OKAY);
   endtask
 
   task automatic register_access();
-    logic [15:0] decode_errors [10];
+    logic [15:0] decode_errors [9];
 
     registers_after_reset();
 
@@ -1669,21 +1767,21 @@
     write_expect(TRACK_COUNT_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
     write_expect(EVENT_COUNT_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
     write_expect(WINDOW_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
+    write_expect(IDENTITY_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
     write_expect(STATUS_ADDRESS, 32'h0, 4'hF, OKAY);
     write_expect(STATUS_ADDRESS, 32'hFFFFFFFF, 4'hF, OKAY);
     registers_after_reset();
 
     // Addresses outside the map
-    decode_errors[0] = 16'h001C;
-    decode_errors[1] = 16'h0020;
-    decode_errors[2] = 16'h0FFC;
-    decode_errors[3] = 16'h1800;
-    decode_errors[4] = 16'h1FFC;
-    decode_errors[5] = 16'h4000;
-    decode_errors[6] = 16'h8000;
-    decode_errors[7] = 16'h9000;
-    decode_errors[8] = 16'hC018;
-    decode_errors[9] = 16'hFFFC;
+    decode_errors[0] = 16'h0020;
+    decode_errors[1] = 16'h0FFC;
+    decode_errors[2] = 16'h1800;
+    decode_errors[3] = 16'h1FFC;
+    decode_errors[4] = 16'h4000;
+    decode_errors[5] = 16'h8000;
+    decode_errors[6] = 16'h9000;
+    decode_errors[7] = 16'hC018;
+    decode_errors[8] = 16'hFFFC;
     foreach (decode_errors[index]) begin
       write_expect(decode_errors[index], 32'hFFFFFFFF, 4'hF, DECERR);
       read_expect(decode_errors[index], 32'h0, 32'hFFFFFFFF, DECERR);
