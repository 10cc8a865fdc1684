--- a/tb/dsfec_tb.sv
+++ b/tb/dsfec_tb.sv
@@ -936,6 +936,7 @@
   int losses_rule = 0;
   int losses_other = 0;
   int sfc_mismatch_count = 0;
+  bit sfc_run = 1'b0;
 
   // status events, applied two edges after fs_status
   longint unsigned event_cycle [64];
@@ -1218,6 +1219,7 @@
         end
         // codeword 0's record was opened before the lock was known
         m_state = M_PRESYNC;
+        sfc_run = 1'b0;
         rec_frame[burst_record] = model_frame;
         rec_seg[burst_record] = model_seg;
       end
@@ -1336,9 +1338,13 @@
     errors = popcount64(psync_field ^ PSYNC);
     local_sfc = local_sfc + 51'd1;
     model_frame++;
-    if (sfc_valid(structure) && structure[63:13] != local_sfc) begin
-      sfc_mismatch_count++;
-      history_add();
+    // a run of differing counters counts once
+    if (sfc_valid(structure)) begin
+      if (structure[63:13] != local_sfc && !sfc_run) begin
+        sfc_mismatch_count++;
+        history_add();
+      end
+      sfc_run = (structure[63:13] != local_sfc);
     end
     m_scrambler = scrambler_preset(local_sfc);
     next_part = 0;
@@ -2181,8 +2187,9 @@
     if (slow) begin
       seg_length[s] = words_through(s, 0, 420) + 3;
     end else begin
+      // frames 1 and 2 both carry a counter 5 ahead, a run that counts once
       frame_psync_errors[frame_key(s, 1)] = 1;
-      frame_sfc_mode[frame_key(s, 1)] = 1;
+      frame_sfc_mode[frame_key(s, 1)] = 2;
       frame_psync_errors[frame_key(s, 2)] = 2;
       frame_sfc_mode[frame_key(s, 2)] = 2;
       seg_length[s] = words_through(s, 2, 39) + 3;
