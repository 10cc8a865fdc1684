diff -ruN orig/tests/unit/back_tb.sv new/tests/unit/back_tb.sv
--- orig/tests/unit/back_tb.sv
+++ new/tests/unit/back_tb.sv
@@ -5,7 +5,7 @@
 
   localparam int CORE_PERIOD = 1169;
   localparam int RING_PERIOD = 10000;
-  localparam logic [15:0] THRESHOLD_DEFAULTS = 16'h2088;
+  localparam logic [15:0] THRESHOLD_DEFAULTS = 16'h2089;
 
   int errors = 0;
 
@@ -434,7 +434,7 @@
 
   assign thresholds = {thr_uncorr, thr_miss, thr_enter, thr_erase};
 
-  // Reference counters, kept like the core's own
+  // Reference counters: the 8-bit ones stop at 255, the others wrap
   logic [23:0] ref_codewords = '0;
   logic [15:0] ref_uncorrectable = '0;
   logic [23:0] ref_corrected = '0;
@@ -452,8 +452,12 @@
       ref_codewords <= ref_codewords + 24'(event_status_valid);
       ref_uncorrectable <= ref_uncorrectable + 16'(event_status_valid && event_status[11]);
       ref_corrected <= ref_corrected + 24'(event_fixed_count);
-      ref_sync_losses <= ref_sync_losses + 8'(sync_loss);
-      ref_mismatches <= ref_mismatches + 8'(sfc_mismatch);
+      if (sync_loss && ref_sync_losses != 8'd255) begin
+        ref_sync_losses <= ref_sync_losses + 8'd1;
+      end
+      if (sfc_mismatch && ref_mismatches != 8'd255) begin
+        ref_mismatches <= ref_mismatches + 8'd1;
+      end
     end
   end
 
@@ -611,7 +615,7 @@
         ring_shift = 1'b1;
         ring_in = 1'b1;
         repeat (3) @(negedge clk_ring);
-        if (ring_out !== 1'b0) begin
+        if (ring_out !== THRESHOLD_DEFAULTS[0]) begin
           fail({label, ": ring_out not at its default in ring reset"});
         end
         ring_rst = 1'b0;
@@ -634,6 +638,84 @@
     check_segment({label, ", capture after refresh"}, word, {ref_counters(), THRESHOLD_DEFAULTS});
   endtask
 
+  // Saturation of sync_losses (mismatch 0) or sfc_mismatches (mismatch 1).
+  // Uncorrectable codeword statuses run alongside, so the codeword and
+  // uncorrectable counts pass 255 and must keep counting.
+  function automatic logic [7:0] ref_count(bit mismatch);
+    return mismatch ? ref_mismatches : ref_sync_losses;
+  endfunction
+
+  function automatic logic [7:0] segment_count(logic [95:0] word, bit mismatch);
+    return mismatch ? word[95:88] : word[87:80];
+  endfunction
+
+  task automatic drive_events(bit status, bit event_on, bit mismatch);
+    event_status_valid = status;
+    event_status = 12'h800;
+    sync_loss = event_on && !mismatch;
+    sfc_mismatch = event_on && mismatch;
+  endtask
+
+  task automatic check_count(string label, logic [95:0] word, bit mismatch, logic [7:0] expected);
+    check_segment(label, word, {ref_counters(), THRESHOLD_DEFAULTS});
+    if (segment_count(word, mismatch) !== expected) begin
+      fail($sformatf("%s: count %0d, expected %0d", label, segment_count(word, mismatch), expected));
+    end
+  endtask
+
+  task automatic saturate(string label, bit mismatch);
+    logic [95:0] word;
+
+    // Up to 254
+    forever begin
+      @(negedge clk_core);
+      if (ref_count(mismatch) >= 8'd254) break;
+      drive_events(1'b1, 1'b1, mismatch);
+    end
+    drive_events(1'b0, 1'b0, mismatch);
+    #200000;
+    ring_read(word);
+    check_count({label, " at 254"}, word, mismatch, 8'd254);
+
+    // Step to 255 in the cycle that takes a copy
+    // That copy still holds 254. The event's own copy follows once the first
+    // is acknowledged, and lands at most six ring cycles after the step, so
+    // the capture waits 70 ns.
+    @(negedge clk_core);
+    drive_events(1'b1, 1'b0, mismatch);
+    @(negedge clk_core);
+    drive_events(1'b0, 1'b1, mismatch);
+    if (u_reg_ring.count_take !== 1'b1) begin
+      fail({label, ": no copy in the cycle of the step to 255"});
+    end
+    @(negedge clk_core);
+    drive_events(1'b0, 1'b0, mismatch);
+    #70000;
+    ring_read(word);
+    check_count({label, ", step to 255 with a copy"}, word, mismatch, 8'd255);
+
+    // Event at 255 with a codeword, so that a new copy is taken
+    @(negedge clk_core);
+    drive_events(1'b1, 1'b1, mismatch);
+    @(negedge clk_core);
+    drive_events(1'b0, 1'b0, mismatch);
+    #70000;
+    ring_read(word);
+    check_count({label, ", event at 255"}, word, mismatch, 8'd255);
+
+    // Core reset at 255, events in it and in the first cycle after it
+    @(negedge clk_core);
+    core_rst = 1'b1;
+    drive_events(1'b1, 1'b1, mismatch);
+    repeat (4) @(negedge clk_core);
+    core_rst = 1'b0;
+    @(negedge clk_core);
+    drive_events(1'b0, 1'b0, mismatch);
+    #200000;
+    ring_read(word);
+    check_count({label, ", core reset at 255"}, word, mismatch, 8'd1);
+  endtask
+
   logic [95:0] segment_word;
   logic [95:0] pattern;
   logic ring_done = 1'b0;
@@ -649,18 +731,26 @@
     ring_read(segment_word);
     check_segment("defaults", segment_word, {80'd0, THRESHOLD_DEFAULTS});
 
-    // Counters reach the ring copy, and the 8-bit ones wrap
+    // Counters reach the ring copy
     core_events(200);
-    @(negedge clk_core);
-    sync_loss = 1'b1;
-    sfc_mismatch = 1'b1;
-    repeat (260) @(negedge clk_core);
-    sync_loss = 1'b0;
-    sfc_mismatch = 1'b0;
     #200000;
     ring_read(segment_word);
     check_segment("counters", segment_word, {ref_counters(), THRESHOLD_DEFAULTS});
 
+    // The 8-bit counters stop at 255
+    saturate("sync_losses", 1'b0);
+    saturate("sfc_mismatches", 1'b1);
+
+    // The uncorrectable count wraps at 16 bits
+    @(negedge clk_core);
+    event_status_valid = 1'b1;
+    event_status = 12'h800;
+    repeat (65536 + 3) @(negedge clk_core);
+    event_status_valid = 1'b0;
+    #200000;
+    ring_read(segment_word);
+    check_segment("uncorrectable wrap", segment_word, {ref_counters(), THRESHOLD_DEFAULTS});
+
     // A copy falls due in the cycle of a byte-count carry
     event_fixed_count = 3'd1;
     forever begin
@@ -759,7 +849,7 @@
   end
 
   initial begin
-    #100000000;
+    #200000000;
     $fatal(1, "back_tb: time-out");
   end
 
