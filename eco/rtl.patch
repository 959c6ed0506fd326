diff -ru a/rtl/fpc_pkg.sv b/rtl/fpc_pkg.sv
--- a/rtl/fpc_pkg.sv
+++ b/rtl/fpc_pkg.sv
@@ -23,6 +23,8 @@
   localparam logic [3:0] OP_TABLE_CLEAR = 4'd2;
   localparam logic [3:0] OP_STATUS_READ = 4'd3;
   localparam logic [3:0] OP_COUNTER_CLEAR = 4'd4;
+  localparam logic [3:0] OP_COUNTER_CLEAR_MASK = 4'd5;
+  localparam int COUNTERS = 8;
 
   // shape classes
   localparam logic [2:0] CLASS_SINGLE = 3'd0;
diff -ru a/rtl/fpc_status.sv b/rtl/fpc_status.sv
--- a/rtl/fpc_status.sv
+++ b/rtl/fpc_status.sv
@@ -6,7 +6,7 @@
   input  logic shift_enable,
   input  logic reset_n,
   input  logic status_read,
-  input  logic counter_clear,
+  input  logic [COUNTERS-1:0] counter_clear,
   input  logic [2:0] result_kind,
   input  logic [2:0] result_overflow,
   input  logic [6:0] result_classes,
@@ -18,7 +18,6 @@
   output logic [1:0] reads_waiting
 );
 
-  localparam int COUNTERS = 8;
   localparam int MISS_COUNTER = 7;
   localparam int POINTER_W = $clog2(STATUS_READS);
 
@@ -51,13 +50,15 @@
   end
 
   // Step each counter on its own gated clock. A clear restarts the counter
-  // from the word taken in the same cycle, so that no word is missed.
+  // from the word taken in the same cycle, so that no word is missed. Each
+  // counter's own clear opens its gate and selects the restart, so a clear
+  // that names other counters leaves it to its own increment.
   for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
     logic [31:0] value;
 
     fpc_clk_gate u_gate (
       .clk(clk),
-      .enable(!reset_n || counter_clear || increment[index] != 2'd0),
+      .enable(!reset_n || counter_clear[index] || increment[index] != 2'd0),
       .test_enable(shift_enable),
       .gated_clk(counter_clk[index])
     );
@@ -65,7 +66,7 @@
     always_ff @(posedge counter_clk[index]) begin
       if (!reset_n) begin
         value <= '0;
-      end else if (counter_clear) begin
+      end else if (counter_clear[index]) begin
         value <= 32'(increment[index]);
       end else begin
         value <= value + 32'(step[index]);
diff -ru a/rtl/fpc_top.sv b/rtl/fpc_top.sv
--- a/rtl/fpc_top.sv
+++ b/rtl/fpc_top.sv
@@ -46,7 +46,7 @@
   logic beat_config;
   logic [TILES-1:0][63:0] lane_data;
   logic status_read;
-  logic counter_clear;
+  logic [COUNTERS-1:0] counter_clear;
 
   logic [TILES-1:0] rec_valid;
   logic [ROWS-1:0] rec_cfg;
diff -ru a/rtl/fpc_top_ingress.sv b/rtl/fpc_top_ingress.sv
--- a/rtl/fpc_top_ingress.sv
+++ b/rtl/fpc_top_ingress.sv
@@ -17,28 +17,25 @@
   output logic beat_config,
   output logic [TILES-1:0][63:0] lane_data,
   output logic status_read,
-  output logic counter_clear
+  output logic [COUNTERS-1:0] counter_clear
 );
 
   logic handshake;
   logic [TILES-1:0] lane_read;
-  logic [TILES-1:0] lane_clear;
   logic [TILES-1:0] lane_load;
   logic [TILES-1:0] lane_clk;
+  logic [COUNTERS-1:0] lane_clear [TILES];
   logic read_request;
-  logic clear_request;
   logic [2:0] reads_pending;
 
   assign handshake = s_fail_tvalid && s_fail_tready;
 
-  // Decode status reads and counter clears in the valid lanes
+  // Decode status reads in the valid lanes
   for (genvar lane = 0; lane < TILES; lane++) begin : g_decode
     assign lane_read[lane] = s_fail_tuser[lane] && s_fail_tdata[64*lane+60 +: 4] == OP_STATUS_READ;
-    assign lane_clear[lane] = s_fail_tuser[lane] && s_fail_tdata[64*lane+60 +: 4] == OP_COUNTER_CLEAR;
   end
 
   assign read_request = s_fail_tuser[TILES] && |lane_read;
-  assign clear_request = s_fail_tuser[TILES] && |lane_clear;
 
   // Count every read that holds or may take a snapshot buffer, including one
   // in the input register and one passing the port in this cycle, because
@@ -60,18 +57,17 @@
       lane_valid <= '0;
       beat_config <= 1'b0;
       status_read <= 1'b0;
-      counter_clear <= 1'b0;
     end else begin
       lane_valid <= handshake ? s_fail_tuser[TILES-1:0] : '0;
       beat_config <= handshake && s_fail_tuser[TILES];
       status_read <= handshake && read_request;
-      counter_clear <= handshake && clear_request;
     end
   end
 
   // Register lane data on a gated clock for each lane
   for (genvar lane = 0; lane < TILES; lane++) begin : g_lane
     logic [63:0] stored;
+    logic [COUNTERS-1:0] named;
 
     assign lane_load[lane] = handshake && s_fail_tuser[lane];
 
@@ -87,6 +83,32 @@
     end
 
     assign lane_data[lane] = stored;
+
+    // Decode the counters that the lane's word clears. Op 4 names every
+    // counter and op 5 those set in its bits 7:0. Only a flagged lane of a
+    // configuration beat names any, since an unflagged lane still holds an
+    // older word. Every input is a register of the same edge, so the clears
+    // act in the cycle that the beat leaves this register, as op 4 did.
+    always_comb begin
+      named = '0;
+      if (beat_config && lane_valid[lane]) begin
+        if (stored[63:60] == OP_COUNTER_CLEAR) begin
+          named = '1;
+        end else if (stored[63:60] == OP_COUNTER_CLEAR_MASK) begin
+          named = stored[COUNTERS-1:0];
+        end
+      end
+    end
+
+    assign lane_clear[lane] = named;
+  end
+
+  // Join the clears that the lanes name
+  always_comb begin
+    counter_clear = '0;
+    for (int lane = 0; lane < TILES; lane++) begin
+      counter_clear = counter_clear | lane_clear[lane];
+    end
   end
 
 endmodule
