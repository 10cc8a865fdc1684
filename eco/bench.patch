diff -ruN orig/tb/dsfec_tb.sv new/tb/dsfec_tb.sv
--- orig/tb/dsfec_tb.sv
+++ new/tb/dsfec_tb.sv
@@ -70,9 +70,9 @@
   localparam int ENTRY_RING = 256;
   localparam int RECORDS = 16;
   localparam int FRAME_SLOTS = 4;
-  localparam int MAX_SEGMENTS = 96;
+  localparam int MAX_SEGMENTS = 320;
   localparam int HISTORY = 256;
-  localparam logic [15:0] DEFAULT_THRESHOLDS = {6'd8, 4'd2, 4'd2, 2'd0};
+  localparam logic [15:0] DEFAULT_THRESHOLDS = {6'd8, 4'd2, 4'd2, 2'd1};
   localparam logic [31:0] DOWNSTREAM_VALUE = 32'h6B1D_39C5;
   localparam real THRESHOLD_DELAY_NS = 40.0;
   // A capture shows the counters as they were up to one codeword and about
@@ -96,6 +96,11 @@
   localparam int CLASS_LIGHT = 0;
   localparam int CLASS_CLEAN = 1;
   localparam int CLASS_UNCORRECTABLE = 2;
+  localparam int CLASS_MARKED = 3;
+
+  // status of a marked codeword, with the marked bytes as erasures or as errors
+  localparam logic [11:0] STATUS_ERASURES = {1'b0, 1'b0, 5'd0, 5'd4};
+  localparam logic [11:0] STATUS_ERRORS = {1'b0, 1'b0, 5'd4, 5'd0};
 
   localparam int BYTE_EXACT = 1;
   localparam int BYTE_CONSISTENT = 2;
@@ -635,6 +640,13 @@
         int kind;
         kind = forced_class.exists(codeword_key(s, m, k)) ? forced_class[codeword_key(s, m, k)] : CLASS_LIGHT;
         if (kind == CLASS_UNCORRECTABLE) add_errors(slot, base, 20, erased, 0, n);
+        if (kind == CLASS_MARKED) begin
+          if (start_bit % 8 != 0) bench_unpredictable("marked codewords are planned for offsets that are a multiple of 8");
+          for (int j = 0; j < 4; j++) begin
+            stream_marks[mark_key(s, (start_bit >> 3) + 7 + 37 * j)] = 2'd0;
+            frame_line[slot][base + 7 + 37 * j] ^= 8'(1 + plan_random(255));
+          end
+        end
         if (kind == CLASS_LIGHT) begin
           mark_random_bytes(s, start_bit, plan_random(4), 0, 3, 0, n);
           add_errors(slot, base, plan_random(5), erased, 0, n);
@@ -1595,8 +1607,13 @@
   logic [79:0] history_value [HISTORY];
   int history_count = 0;
 
+  // sync_losses and sfc_mismatches stop at 255, the other counters wrap
+  function automatic logic [7:0] saturated_count(input int count);
+    return (count > 255) ? 8'd255 : 8'(count);
+  endfunction
+
   function automatic logic [79:0] counter_tuple();
-    return {8'(sfc_mismatch_count), 8'(losses_rule + losses_other), 24'(count_corrected),
+    return {saturated_count(sfc_mismatch_count), saturated_count(losses_rule + losses_other), 24'(count_corrected),
             16'(count_uncorrectable), 24'(count_codewords)};
   endfunction
 
@@ -1975,7 +1992,7 @@
       fail($sformatf("captured counters: codewords %0d uncorrectable %0d corrected_bytes %0d sync_losses %0d sfc_mismatches %0d; expected %0d %0d %0d %0d %0d",
                      got[23:0], got[39:24], got[63:40], got[71:64], got[79:72],
                      count_codewords & 24'hFFFFFF, count_uncorrectable & 16'hFFFF, count_corrected & 24'hFFFFFF,
-                     losses_rule + losses_other, sfc_mismatch_count));
+                     saturated_count(losses_rule + losses_other), saturated_count(sfc_mismatch_count)));
   endfunction
 
   task automatic read_and_check(input bit allow_clear);
@@ -2133,6 +2150,14 @@
     while (rst_word_n !== 1'b1) @(posedge clk_word);
   endtask
 
+  // With the stream idle the driver would start the next segment at once,
+  // inside the reset, so we hold it back until the reset ends.
+  task automatic word_reset_from_idle(input int cycles, input int next_seg);
+    hold_stream = 1'b1;
+    word_reset(cycles, next_seg);
+    hold_stream = 1'b0;
+  endtask
+
   task automatic ring_reset_pulse(input int cycles);
     #(0.53);
     rst_ring_n = 1'b0;
@@ -2390,6 +2415,23 @@
       fail($sformatf("codeword %0d of segment %0d: status %h, expected %h", k, s, status_by_codeword[codeword_key(s, 0, k)], value));
   endtask
 
+  // Codewords 0 to last each get four data bytes marked 0 and corrupted.
+  // They decode as four erasures when erase_threshold is 1 or more, and as
+  // four errors when it is 0. The segment stops inside the next codeword's
+  // burst, which runs dry and sends delineation back to HUNT.
+  function automatic int add_marked_segment(input int offset, input int lead, input int last);
+    int s;
+    s = add_segment(offset, lead, PLAN_SCRIPT);
+    for (int k = 0; k <= last; k++) forced_class[codeword_key(s, 0, k)] = CLASS_MARKED;
+    seg_length[s] = words_through(s, 0, last) + 25;
+    seg_gap[s] = 120;
+    return s;
+  endfunction
+
+  task automatic expect_marked(input int s, input int first, input int last, input logic [11:0] value);
+    for (int k = first; k <= last; k++) expect_status(s, k, value);
+  endtask
+
   task automatic run_dr6();
     int s;
     program_and_check(0, 2, 2, 8);
@@ -2409,6 +2451,8 @@
     int a;
     int b;
     int c;
+    int s;
+    logic [95:0] segment;
     program_and_check(2, 0, 2, 3);
 
     // two PSync misses in a row
@@ -2439,6 +2483,24 @@
     read_and_check(1'b0);
     if (losses_rule != 2) fail($sformatf("model counted %0d losses of sync, expected 2", losses_rule));
     if (frame_complete[a][1] != CODEWORDS) fail($sformatf("frame 1 after one PSync miss delivered %0d codewords", frame_complete[a][1]));
+
+    // Word resets from SYNC take sync_losses past 255, where it must stay.
+    // Each short segment reaches SYNC with codeword 0, since enter_count 0
+    // acts as 1. We capture at 255 and again three losses later.
+    while (losses_rule + losses_other < 258) begin
+      s = add_segment((7 * seg_count) % 32, 0, PLAN_SCRIPT);
+      seg_length[s] = words_through(s, 0, 0) + 3;
+      while (m_state != M_SYNC) @(posedge clk_core);
+      if (losses_rule + losses_other == 255) read_and_check(1'b0);
+      word_reset_from_idle(3, s);
+      while (m_state == M_SYNC) @(posedge clk_core);
+    end
+    while (m_state != M_SYNC) @(posedge clk_core);
+    wait_quiet(300);
+    ring_read(segment, 0, '0);
+    check_capture(segment, held_thresholds, 1'b0);
+    if (segment[87:80] !== 8'd255)
+      fail($sformatf("sync_losses read %0d after %0d losses, expected 255", segment[87:80], losses_rule + losses_other));
   endtask
 
   task automatic run_valid_drop();
@@ -2492,6 +2554,18 @@
     int e;
     int erasures_d;
     int erasures_e;
+    int marked;
+
+    // Defaults through a core reset alone, with no ring write. A capture
+    // straight after the reset shows them, and the bytes marked 0 in the next
+    // segment are erasures.
+    marked = add_marked_segment(24, 80, 2);
+    core_reset(4, marked);
+    read_and_check(1'b1);
+    wait_stream_done();
+    wait_quiet(300);
+    expect_marked(marked, 0, 2, STATUS_ERASURES);
+
     program_and_check(2, 2, 2, 8);
     a = add_segment(10, 40, PLAN_MIXED);
     seg_plan_threshold[a] = 2;
@@ -2585,6 +2659,18 @@
     int c;
     int e;
     int drops;
+    int marked;
+
+    // Defaults after a word reset alone, with no ring write. A capture
+    // straight after the reset shows them, and the bytes marked 0 in the next
+    // segment are erasures.
+    marked = add_marked_segment(8, 40, 2);
+    word_reset_from_idle(4, marked);
+    read_and_check(1'b1);
+    wait_stream_done();
+    wait_quiet(300);
+    expect_marked(marked, 0, 2, STATUS_ERASURES);
+
     program_and_check(2, 2, 2, 8);
     a = add_segment(25, 40, PLAN_MIXED);
     seg_plan_threshold[a] = 2;
@@ -2626,7 +2712,24 @@
 
   task automatic run_ring_reset();
     int a;
+    int marked;
     logic [95:0] segment;
+
+    // A ring reset in mid-traffic turns erasures on from the next codeword
+    // start. Codeword 3 has just started at the reset and keeps
+    // erase_threshold 0.
+    program_and_check(0, 2, 2, 8);
+    marked = add_marked_segment(8, 40, 5);
+    queue_segment(marked);
+    wait_codewords(4);
+    ring_reset_pulse(3);
+    ring_idle();
+    read_and_check(1'b1);
+    wait_stream_done();
+    wait_quiet(300);
+    expect_marked(marked, 0, 3, STATUS_ERRORS);
+    expect_marked(marked, 4, 5, STATUS_ERASURES);
+
     program_and_check(2, 2, 2, 8);
     a = add_segment(17, 40, PLAN_MIXED);
     seg_plan_threshold[a] = 2;
@@ -2696,7 +2799,8 @@
     logic [95:0] segment;
     logic [95:0] value;
 
-    // read-back after reset
+    // defaults, then read-back after reset
+    read_and_check(1'b0);
     write_thresholds(1, 3, 2, 5, 1'b0);
     read_and_check(1'b0);
 
@@ -2759,7 +2863,7 @@
     if (test_name == "word_reset" || test_name == "power_broken") word_clock_delay_ns = 2000.0;
     case (test_name)
       "workload": watchdog_ns = 300000.0;
-      "sync": watchdog_ns = 300000.0;
+      "sync": watchdog_ns = 450000.0;
       "dr6": watchdog_ns = 150000.0;
       default: watchdog_ns = 80000.0;
     endcase
