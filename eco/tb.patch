--- a/tb/fpc_tb.sv
+++ b/tb/fpc_tb.sv
@@ -9,6 +9,9 @@
   localparam int ERROR_PRINTS = 25;
   localparam int LATENCY_LIMIT = 12;
 
+  // Release 1.1 cases sit in the patched copy, and every run starts at the repository root.
+  localparam string CASE_FOLDER = "build/eco/src/tests/cases";
+
   // Cycles counted from the first edge that sees rst_n low, which is cycle 1.
   // The result register is cleared from the second cycle and ready falls one cycle earlier.
   localparam int VALID_LOW_CYCLE = 4;
@@ -288,11 +291,11 @@
       case_name = $sformatf("%s_%0d", test_name, seed);
     else
       case_name = test_name;
-    $readmemh($sformatf("tests/cases/%s.stim.hex", case_name), stim);
-    $readmemh($sformatf("tests/cases/%s.expect.hex", case_name), expect_mem);
+    $readmemh($sformatf("%s/%s.stim.hex", CASE_FOLDER, case_name), stim);
+    $readmemh($sformatf("%s/%s.expect.hex", CASE_FOLDER, case_name), expect_mem);
     header = stim[0];
     if (header[559:552] !== 8'h0F) begin
-      $display("ERROR no case %s in tests/cases", case_name);
+      $display("ERROR no case %s in %s", case_name, CASE_FOLDER);
       finish_run(1'b0);
     end
     header_flags = int'(header[535:528]);
@@ -538,7 +541,7 @@
     logic [8:0] tuser;
     logic [511:0] data;
     bit read;
-    bit clear;
+    logic [7:0] clear;
     int records;
     tuser = line[520:512];
     data = line[511:0];
@@ -550,12 +553,14 @@
     end
     if (tuser[8]) begin
       read = 1'b0;
-      clear = 1'b0;
+      clear = '0;
       for (int j = 0; j < 8; j++) begin
         if (tuser[j] && data[64 * j + 60 +: 4] == 4'd3)
           read = 1'b1;
         if (tuser[j] && data[64 * j + 60 +: 4] == 4'd4)
-          clear = 1'b1;
+          clear = 8'hFF;
+        if (tuser[j] && data[64 * j + 60 +: 4] == 4'd5)
+          clear = clear | data[64 * j +: 8];
         if (tuser[j] && (data[64 * j + 60 +: 4] == 4'd1 || data[64 * j + 60 +: 4] == 4'd2))
           config_last[j] = at;
       end
@@ -570,8 +575,11 @@
           signal_checks = signal_checks + 1;
         reads_waiting = reads_waiting + 1;
       end
-      if (clear)
-        for (int k = 0; k < 8; k++)
+      // clear the named counters after any read of the same beat
+      if (clear != '0)
+        $display("cycle %0d: counter clear, mask %02h", at, clear);
+      for (int k = 0; k < 8; k++)
+        if (clear[k])
           counters[k] = '0;
     end else if (measuring) begin
       records = 0;
@@ -931,6 +939,42 @@
     $display("test_mode low at cycle %0d", cycle);
   endtask
 
+  // Entry ends at the third scan_clk pulse, which raises scan_slot. No tap pulses in the idle
+  // cycles after it, so a core reset held through them must leave s_fail_tready high.
+  task automatic idle_test_reset(input int idle_cycles);
+    int held;
+
+    // check the entry pulses
+    repeat (2) @(posedge scan_clk);
+    @(negedge scan_clk);
+    if (scan_slot !== 1'b0)
+      fail("scan_slot rose before the third scan_clk pulse of test mode");
+    @(negedge scan_clk);
+    if (scan_slot !== 1'b1)
+      fail("scan_slot did not rise at the third scan_clk pulse of test mode");
+    else if (s_fail_tready !== 1'b1)
+      fail("s_fail_tready low in test mode with the block idle");
+
+    // hold rst_n low with scan_en low
+    rst_n = 1'b0;
+    held = 0;
+    for (int n = 0; n < 2 * idle_cycles; n++) begin
+      @(negedge scan_clk);
+      if (s_fail_tready !== 1'b1) begin
+        fail($sformatf("rst_n reached s_fail_tready %0d scan_clk cycles into idle test cycles", n + 1));
+        break;
+      end
+      held = held + 1;
+    end
+    rst_n = 1'b1;
+    signal_checks = signal_checks + held;
+    $display("test mode idle: rst_n low for %0d scan_clk cycles, s_fail_tready high in %0d", 2 * idle_cycles, held);
+
+    // wait for slot 1 before scan_en changes
+    if (scan_slot === 1'b1)
+      @(negedge scan_clk);
+  endtask
+
   // scan_slot as a 10 ns square wave on scan_clk, sampled a quarter cycle after each edge
   task automatic scan_phase(input int shift_cycles);
     bit slot [$];
@@ -942,7 +986,7 @@
     test_mode = 1'b1;
     bus_clocked = 0;
     scan_clk_run = 1'b1;
-    repeat (2) @(posedge scan_clk);
+    idle_test_reset(4);
     scan_en = 1'b1;
     repeat (4) @(posedge scan_clk);
     for (int n = 0; n < 4 * shift_cycles; n++) begin
