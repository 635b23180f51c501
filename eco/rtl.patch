diff -ruN a/rtl/config_registers.sv b/rtl/config_registers.sv
--- a/rtl/config_registers.sv
+++ b/rtl/config_registers.sv
@@ -51,6 +51,12 @@
   localparam logic [2:0] INDEX_TRACK_COUNT  = 3'd4;
   localparam logic [2:0] INDEX_EVENT_COUNT  = 3'd5;
   localparam logic [2:0] INDEX_WINDOW       = 3'd6;
+  localparam logic [2:0] INDEX_IDENTITY     = 3'd7;
+
+  // Identity fields
+  localparam logic [15:0] BLOCK_CODE = 16'h5A53;
+  localparam logic [7:0]  VARIANT    = 8'h00;
+  localparam logic [7:0]  REVISION   = 8'h11;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -74,7 +80,7 @@
   logic [31:0] byte_mask;
 
   assign register_index = request_address[4:2];
-  assign register_hit   = (request_address[15:5] == '0) && (register_index != 3'd7);
+  assign register_hit   = request_address[15:5] == '0;
   assign map_hit        = request_address[15:11] == 5'b00010;
   assign const_a_hit    = request_address[15:12] == 4'h2;
   assign const_b_hit    = request_address[15:12] == 4'h3;
@@ -196,6 +202,17 @@
     end
   end
 
+  // Revision bits
+  logic [7:0] revision;
+
+  for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : revision_bits
+    revision_tie #(
+      .VALUE (REVISION[bit_index])
+    ) u_tie (
+      .value (revision[bit_index])
+    );
+  end
+
   always_comb begin
     case (register_index)
       INDEX_CONTROL:      register_value = {31'd0, run};
@@ -205,6 +222,7 @@
       INDEX_TRACK_COUNT:  register_value = track_count;
       INDEX_EVENT_COUNT:  register_value = event_count;
       INDEX_WINDOW:       register_value = 32'(WINDOW_DEPTH);
+      INDEX_IDENTITY:     register_value = {BLOCK_CODE, VARIANT, revision};
       default:            register_value = '0;
     endcase
   end
diff -ruN a/rtl/revision_tie.sv b/rtl/revision_tie.sv
--- a/rtl/revision_tie.sv
+++ b/rtl/revision_tie.sv
@@ -0,0 +1,26 @@
+// ============================================================================
+// revision_tie.sv  One revision bit from a tie-high and tie-low pair
+// ============================================================================
+
+module revision_tie #(
+  parameter logic VALUE = 1'b0
+) (
+  output logic value
+);
+
+  logic high;
+  logic low;
+
+  // Both cells are kept and placed side by side, so that a revision change
+  // moves this output from one cell to the other in metal only.
+  (* keep *) sg13g2_tiehi u_high (
+    .L_HI (high)
+  );
+
+  (* keep *) sg13g2_tielo u_low (
+    .L_LO (low)
+  );
+
+  assign value = VALUE ? high : low;
+
+endmodule
